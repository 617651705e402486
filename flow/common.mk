# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = bgu
export DESIGN_NICKNAME = bgu

# The source list is read from design.json so that synthesis and simulation
# compile the same files.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/bgu_func.sdc

# Threads are pinned because global placement repeats exactly only at a
# fixed thread count.
export NUM_CORES = 6

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# LIBRARIES AND CORNERS
# The first threshold named gives the flip-flops and clock buffers. SLVT is
# capped at 28% of cells by the specification.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The SRAM views are typical only, so the same view stands in both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# DONT_USE_CELLS is also given on make's command line by the project
# Makefile, because the platform overwrites it here.

# Platform RC, with the clock tree on M5 and resistance for the supply layers.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/setrc.tcl

# SYNTHESIS
# Gates are mapped once, by the project script's ABC run, and no adder cells
# are mapped, because the kit's full and half adders are too slow for the
# core period.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Macros and pins are placed with the floorplan, so the stock macro and pin
# placers find nothing left to do. Rows stop 2.16 um short of every macro
# edge.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Signals on M2 to M7. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Density and padding are set with the outline.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_checks.tcl

# TIMING REPAIR
# After the tree, hold is repaired with 5 ps to spare on placement
# parasitics, and again after global routing with better ones. At 20 ps,
# 12,149 endpoints fell under the margin after R08's balanced tree, most of
# them shift paths within one leaf that meet hold by 5 to 20 ps, and the
# repair spent its bound of 5,625 buffers on them.
export HOLD_SLACK_MARGIN = 5

# CLOCK TREE
# Before the tree is built, every clock gate with more than 64 registers is
# split into clones near its registers, each SRAM clock pin is put behind a
# buffer of its own, a strong buffer is put at the clk pin, and the trunk of
# clk is built by our own script in four levels of strong SLVT buffers down to
# the clock gates, the ungated registers and the SRAM buffers. The tree
# builder builds only the subtrees below the gates (without insertion-delay
# balancing, which misjudged them by up to 300 ps in R06) and the hclk tree.
# After it, each leaf buffer is moved to the centre of its registers, leaves
# that arrive early get delay buffers, and the scan chains are stitched again
# leaf by leaf. Timing is repaired in the hook, once the constraints have been
# read again against the built tree, so the stock repair is skipped. The tree
# is built in SLVT (about 4% of the cells against the cap of 28%).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
# Gate clones and trunk taps, which a configuration may set after this file.
export BGU_CLONE_SINKS = 64
export BGU_TRUNK_TAP_FANOUT = 12
export BGU_TRUNK_TAP_CELL = BUFx12f
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BGU_SDC_FILE = $(SDC_FILE)
# The builder's clock-net repair is off, because it also rebuffered the
# trunk's nets (run R08); its own subtrees span 40 um at most. Its dummy
# loads are left out, since our own balancing follows, and each had kept a
# leaf buffer up to 56 um from its registers (run R12). Its non-default rule
# doubles the spacing on every layer, the pad layer's 2 um too, and global
# routing then counted 200 tracks of use for each such net at a gcell edge,
# so that every overflow left after five iterations lay on one (run R12).
export CTS_ARGS = -sink_clustering_enable -no_insertion_delay \
  -apply_ndr none -dont_use_dummy_load \
  -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL"

# ROUTING
# Clock nets route on M5 to M7, where the tree's wire estimate was made.
# The layers are set again before global routing (flow/grt_layers.tcl).
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
# The stock repair after global routing is skipped. Its hold repair has no
# buffer bound, and in run R06c it took hold TNS from -12.2 to -0.24 ns (20
# ps margin) in 15 minutes, then added buffers for another five without
# moving it. The hook repairs slews, setup and bounded hold instead.
export SKIP_INCREMENTAL_REPAIR = 1
# The router writes its violations after every iteration, so that the places
# of the first iterations' M2 end-of-line keep-outs can be read (run R08).
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
export BGU_GRT_SETUP_ARGS =
# On global-route parasitics R07's worst hold endpoint read 3.7 ps better than
# sign-off's extraction (-44.3 against -48.0 ps at FF), so the repair after
# global routing keeps 10 ps, under three times that gap. At 20 ps, 13,188
# endpoints fell under the margin and the repair spent its bound on them.
export GRT_HOLD_SLACK_MARGIN = 10
