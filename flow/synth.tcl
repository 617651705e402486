source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# The units stay separate modules until their gates are mapped, because ABC
# relaxes every path of a module to that module's slowest one. Mapped as one
# flat module, the moment-store adders came out as ripple chains.
# Carry chains become Kogge-Stone prefix trees, and no full-adder cells are
# extracted.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :coarse {*}$synth_args

# The coarse steps of synth follow without fsm, and memory does not widen.
# A widened register array or a recoded state register keeps the RTL's
# names on other bits (cell_slot[1][0]_reg held cell_slot[8][0]), so the
# check of the netlist against the RTL paired the wrong registers (run R09).
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# CLOCK GATES
# Each register enable shared by four flops or more becomes a kit clock gate.
# Its test enable is tied low here and joined to scan_en when the chains are
# stitched.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLIP-FLOPS
# DFFHQx4 has no scan twin, so it is kept out whatever the platform allows.
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use DFFHQx4_ASAP7_75t_*
opt
setundef -zero

# GATES
# Logic maps onto LVT and RVT. SLVT is capped at 28% of the cells, so it is
# left to timing repair, which swaps it in only on the paths that need it.
# ABC runs its default script with a 600 ps target instead of the flow's
# speed script: on this block that gave 14% fewer cells (99,819 against
# 115,455) and a better worst path after placement (-179 against -201 ps).
# The target sits below the period because each unit is mapped alone, with
# no wires and no clock skew.
set abc_plain [lrange $abc_args 2 end]
set period_at [lsearch -exact $abc_plain -D]
if {$period_at >= 0} {
  set abc_plain [lreplace $abc_plain $period_at [expr {$period_at + 1}]]
}
log_cmd abc {*}$abc_plain -D 600 -dont_use *_ASAP7_75t_SL

# Unit areas, while the hierarchy still stands
tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args

# FLAT NETLIST
flatten
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
