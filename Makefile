FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(CURDIR)

# CONFIGURATIONS
# Release 1.0 (bgu), its compact derivative (bgu_compact) and the 1.15 GHz
# grade (bgu_fast) share the netlist and the scripts. Each has its own
# outline and placement settings, flow and sign-off configuration and build
# folders. The compact and grade targets below run the same recipes with
# CONFIG=bgu_compact or CONFIG=bgu_fast.
CONFIG ?= bgu
ifeq ($(CONFIG),bgu)
FLOW_CONFIG := $(PROJECT_DIR)/flow/config.mk
BUILD_SUFFIX :=
else ifeq ($(CONFIG),bgu_compact)
FLOW_CONFIG := $(PROJECT_DIR)/flow/config_compact.mk
BUILD_SUFFIX := -compact
else ifeq ($(CONFIG),bgu_fast)
FLOW_CONFIG := $(PROJECT_DIR)/flow/config_fast.mk
BUILD_SUFFIX := -fast
else
$(error CONFIG is bgu, bgu_compact or bgu_fast, not $(CONFIG))
endif
# The core period in ns. A speed grade's configuration sets BGU_CLK_PERIOD in
# ps, and release 1.0's period stands in its constraints.
CLK_PERIOD_PS := $(shell sed -nE 's/^export BGU_CLK_PERIOD *= *([0-9]+).*/\1/p' $(FLOW_CONFIG))
CLK_PERIOD_NS := $(shell awk 'BEGIN { print $(or $(CLK_PERIOD_PS),943) / 1000 }')
ifeq ($(CONFIG),bgu_fast)
DESIGN_FILE := $(PROJECT_DIR)/build/fast/design.json
else
DESIGN_FILE := $(PROJECT_DIR)/design.json
endif
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
FLOW_WORK := $(PROJECT_DIR)/build/flow$(BUILD_SUFFIX)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bgu/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bgu/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# ORFS
# The platform overwrites DONT_USE_CELLS from the design configuration, so
# the list is given on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: ci test-model function synth floorplan place flow check-floorplan check-floorplan-fail check-flow-logs early image clean-flow \
  signoff final views signoff-run eco own-checks routed-image ci-block-fail

# CI
# The sign-off tool's function checks and the simulation checks run beside
# the flow, which stops after global placement. The checks on the placed
# database then run together. Output is grouped by target.
CI_JOBS := 6
GLOBAL_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
FUNCTION_OUT := $(PROJECT_DIR)/build/signoff/function
EARLY_OUT := $(FLOW_WORK)/signoff-early

.PHONY: ci-checks ci-placed ci-placed-compact ci-placed-fast check-config-cross shared-synth

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks

ci-checks: test-model function check-xprop check-xprop-fail check-reset-release check-reset-release-fail \
  check-sram-models check-sram-models-fail ci-placed ci-placed-compact ci-placed-fast range-function

ci-placed: synth
	$(MAKE) flow
	$(MAKE) check-floorplan check-floorplan-fail check-config-cross ci-block-fail early

# The derivative and the grade from the same netlist, beside release 1.0's
# flow.
ci-placed-compact: synth
	$(MAKE) CONFIG=bgu_compact flow
	$(MAKE) CONFIG=bgu_compact check-floorplan check-floorplan-fail check-config-cross early

ci-placed-fast: synth
	$(MAKE) CONFIG=bgu_fast flow
	$(MAKE) CONFIG=bgu_fast check-floorplan check-config-cross early

test-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

function:
	signoff run signoff/bgu.toml -j 6 --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

# The block check's own failure test, on the globally placed database.
ci-block-fail:
	$(MAKE) check-block-fail BLOCK_ODB=$(GLOBAL_PLACED_ODB) BLOCK_WORK=$(FLOW_WORK)/check-block

synth:
	$(ORFS) synth

# The derivative and the grade place release 1.0's synthesized netlist. It
# is made in release 1.0's folder and copied with its dates, so that the
# flow takes it as up to date. Synthesis maps to a fixed 600 ps target
# whatever the period, so the grade's netlist would be the same. The grade
# makes its own 1_synth.sdc, at its own period, from the copy of the
# constraints.
SYNTH_SOURCE := $(PROJECT_DIR)/build/flow/results/asap7/bgu/base
ifeq ($(CONFIG),bgu)
shared-synth:
else ifeq ($(CONFIG),bgu_fast)
shared-synth:
	$(MAKE) CONFIG=bgu synth
	mkdir -p $(FLOW_RESULTS)
	cd $(SYNTH_SOURCE) && cp -p 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc \
	  clock_period.txt mem.json $(FLOW_RESULTS)/
else
shared-synth:
	$(MAKE) CONFIG=bgu synth
	mkdir -p $(FLOW_RESULTS)
	cd $(SYNTH_SOURCE) && cp -p 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
	  clock_period.txt mem.json $(FLOW_RESULTS)/
endif

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Through global placement with the scan chains stitched, then the log check.
# The stock timing reports of each stage are skipped, because nothing here
# reads them and they cost about four minutes at this size. A flow folder
# built this way therefore lacks the floorplan and global placement reports.
# ORFS runs with one job, since its rules for the SDC files do not hold
# under make -j.
flow: shared-synth
	$(ORFS) -j 1 SKIP_REPORT_METRICS=1 3_3_place_gp
	$(MAKE) check-flow-logs

# A constraint that matches nothing leaves an STA warning in some stage's log.
# grep exits with 1 when nothing matches, and with 2 when it has no log.
check-flow-logs:
	@status=0; grep -E 'STA-0(349|351|361|363|366|471|472|473)' $(FLOW_LOGS)/*.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-flow-logs: a constraint matches nothing"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "check-flow-logs: no flow logs in $(FLOW_LOGS)"; exit 1; fi; \
	echo "check-flow-logs: pass"

# Cells are not legalized after global placement, so only those on a row site
# are held to the macro halos, and the supply grid is checked without them.
FLOORPLAN_CHECK := CHECK_LEGALIZED=0 openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

check-floorplan:
	CHECK_ODB=$(GLOBAL_PLACED_ODB) CHECK_CONFIG=$(FLOW_CONFIG) $(FLOORPLAN_CHECK)

# Run the check and require it to fail with a message that contains the
# text given.
define expect_floorplan_failure
@status=0; CHECK_ODB=$(1) CHECK_CONFIG=$(2) $(FLOORPLAN_CHECK) > $(CHECK_BAD)/check.log 2>&1 || status=$$?; \
if [ $$status -eq 0 ] || ! grep -m 1 "^FAIL .*$(3)" $(CHECK_BAD)/check.log; then \
  cat $(CHECK_BAD)/check.log; echo "check-floorplan-fail: '$(3)' was not reported"; exit 1; \
fi
endef

# The check must reject a placed database whose last moment macro has moved
# 2 um off the east edge, one in which a cell has lost VDD with the rule that
# would connect it again, and a configuration that lets signals onto M8.
CHECK_BAD := $(FLOW_WORK)/check-floorplan-fail
check-floorplan-fail:
	mkdir -p $(CHECK_BAD)
	printf '%s\n' \
	  'read_db $(GLOBAL_PLACED_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram_256x128"} { set moved $$inst } }' \
	  '$$moved setPlacementStatus PLACED' \
	  '$$moved setLocation [expr {[[$$moved getBBox] xMin] - 2000}] [[$$moved getBBox] yMin]' \
	  'write_db $(CHECK_BAD)/moved_macro.odb' > $(CHECK_BAD)/move_macro.tcl
	printf '%s\n' \
	  'read_db $(GLOBAL_PLACED_ODB)' \
	  'foreach rule [[ord::get_db_block] getGlobalConnects] { if {[[$$rule getNet] getName] eq "VDD"} { odb::dbGlobalConnect_destroy $$rule } }' \
	  'foreach inst [[ord::get_db_block] getInsts] { set pin [$$inst findITerm VDD]; if {$$pin ne "NULL" && [$$pin getNet] ne "NULL"} { $$pin disconnect; break } }' \
	  'write_db $(CHECK_BAD)/lost_supply.odb' > $(CHECK_BAD)/lose_supply.tcl
	openroad -no_init -exit $(CHECK_BAD)/move_macro.tcl
	openroad -no_init -exit $(CHECK_BAD)/lose_supply.tcl
	{ cat $(FLOW_CONFIG); echo 'export MAX_ROUTING_LAYER = M8'; } > $(CHECK_BAD)/config.mk
	$(call expect_floorplan_failure,$(CHECK_BAD)/moved_macro.odb,$(FLOW_CONFIG),is not flush with the east core edge)
	$(call expect_floorplan_failure,$(CHECK_BAD)/lost_supply.odb,$(FLOW_CONFIG),is not on VDD)
	$(call expect_floorplan_failure,$(GLOBAL_PLACED_ODB),$(CHECK_BAD)/config.mk,MAX_ROUTING_LAYER is M8)
	@echo "check-floorplan-fail: the moved macro, the lost supply and the M8 setting were rejected"

# Each configuration's checks must reject the other configuration's placed
# database for its outline and utilization.
ifeq ($(CONFIG),bgu)
OTHER_CONFIG := $(PROJECT_DIR)/flow/config_compact.mk
else ifeq ($(CONFIG),bgu_fast)
OTHER_CONFIG := $(PROJECT_DIR)/flow/config_compact.mk
else
OTHER_CONFIG := $(PROJECT_DIR)/flow/config.mk
endif
CROSS_WORK := $(FLOW_WORK)/check-config-cross
CROSS_ITEMS := 'die outline' 'core outline' 'starting utilization'

check-config-cross:
	mkdir -p $(CROSS_WORK)
	@status=0; CHECK_ODB=$(GLOBAL_PLACED_ODB) CHECK_CONFIG=$(OTHER_CONFIG) $(FLOORPLAN_CHECK) \
	  > $(CROSS_WORK)/floorplan.log 2>&1 || status=$$?; \
	grep '^FAIL' $(CROSS_WORK)/floorplan.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL core area differs' $(CROSS_WORK)/floorplan.log \
	  || ! grep -q '^FAIL utilization .* is outside' $(CROSS_WORK)/floorplan.log; then \
	  echo "check-config-cross: the floorplan check of $(notdir $(OTHER_CONFIG)) took this database"; exit 1; \
	fi
	@status=0; BLOCK_ODB=$(GLOBAL_PLACED_ODB) BLOCK_ROUTED=0 BLOCK_CORNER=SS BLOCK_WORK=$(CROSS_WORK) \
	  FLOW_HOME=$(FLOW_HOME) BLOCK_CONFIG=$(OTHER_CONFIG) openroad -no_init -exit $(PROJECT_DIR)/scripts/check_block.tcl \
	  > $(CROSS_WORK)/block.log 2>&1 || status=$$?; \
	sed -n '/^item /,$$p' $(CROSS_WORK)/block.log | grep -E '^(item|die|core|starting)'; \
	if [ $$status -eq 0 ]; then echo "check-config-cross: check-block of $(notdir $(OTHER_CONFIG)) passed this database"; exit 1; fi; \
	for item in $(CROSS_ITEMS); do \
	  grep -q "^$$item .* FAIL$$" $(CROSS_WORK)/block.log || { echo "check-config-cross: '$$item' was not rejected"; exit 1; }; \
	done; \
	echo "check-config-cross: $(notdir $(OTHER_CONFIG)) rejected the outline and utilization of $(CONFIG)"

early: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) -j 6 --early $(GLOBAL_PLACED_ODB) --out $(EARLY_OUT)

# Layout picture of the placed design, drawn by KLayout from a DEF.
image:
	printf '%s\n' 'read_db $(PLACED_ODB)' 'write_def $(FLOW_WORK)/placed.def' > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_def.tcl
	IMAGE_DEF=$(FLOW_WORK)/placed.def IMAGE_FILE=$(FLOW_WORK)/placed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/image.py

# SIGN-OFF BUILD
# Every result from a clean checkout: the flow to GDS, the timing ECO on the
# routed database, the hand-off views of the ECO database, the sign-off run
# in both modes and corners, and the project's own checks. It takes hours,
# so it runs outside CI. make -k runs every check even when an earlier one
# fails.
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff/$(CONFIG)
SIGNOFF_VARIANT := eco
SIGNOFF_RESULTS := $(FLOW_WORK)/results/asap7/bgu/$(SIGNOFF_VARIANT)

signoff: final
	$(MAKE) eco
	$(MAKE) views VIEW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) -k signoff-run own-checks routed-image \
	  SCAN_ODB=$(SIGNOFF_RESULTS)/6_final.odb BLOCK_ODB=$(SIGNOFF_RESULTS)/6_final.odb

# Placement keeps the config's six threads, at which it repeats exactly. The
# clock tree and routing run at twelve, also fixed, and take most of the time.
ROUTE_CORES := 12

final: shared-synth
	$(ORFS) place
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish
	$(MAKE) check-flow-logs

# Each corner's timing view is written in a session of its own, because with
# both corners loaded the fast view takes the slow delays.
VIEW_VARIANT := base
VIEW_RESULTS := $(FLOW_WORK)/results/asap7/bgu/$(VIEW_VARIANT)
views:
	$(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=slow RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	  RUN_LOG_NAME_STEM=7_views_slow run
	$(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=fast RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	  RUN_LOG_NAME_STEM=7_views_fast run
	@ls -l $(VIEW_RESULTS)/bgu.lef $(VIEW_RESULTS)/bgu_slow.lib $(VIEW_RESULTS)/bgu_fast.lib \
	  $(VIEW_RESULTS)/6_final.v $(VIEW_RESULTS)/6_final.gds

# The signing run writes its main figures to runs/signoff.csv, which is
# committed from it, so that the record check compares later runs with it.
SIGNOFF_FLAGS := --record

signoff-run: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) -D variant=$(SIGNOFF_VARIANT) --out $(SIGNOFF_OUT)

# ECO
# Setup, slew and hold repair on the routed database with parasitics
# extracted by the sign-off tool from the base database, first by threshold
# swaps, which change no wire, then by buffers and sizing for what the swaps
# leave, with detailed routing of the changed nets alone; written as the
# flow variant eco and finished by the stock report and GDS steps. The sign-off run then reads
# it with -D variant=eco. With those parasitics the flow reads the same hold
# slack as sign-off (-47.97 ps at FF in R07), so the margin is small.
# Only the extraction of the sign-off run is made for the base database,
# in about 15 minutes against 51 for the whole run (run R12).
ECO_WORK := $(FLOW_WORK)/results/asap7/bgu/eco
ECO_PARASITICS := $(PROJECT_DIR)/build/signoff/$(CONFIG)-base-parasitics
ECO_HOLD_MARGIN := 5

eco: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) -j 8 --only parasitics -D variant=base --out $(ECO_PARASITICS)
	ls $(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef
	mkdir -p $(ECO_WORK) $(FLOW_WORK)/logs/asap7/bgu/eco $(FLOW_WORK)/reports/asap7/bgu/eco
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_WORK)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_WORK)/6_0_base.sdc
	cp $(FLOW_WORK)/reports/asap7/bgu/base/scan_chains.rpt $(FLOW_WORK)/reports/asap7/bgu/eco/
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route run
	cp $(ECO_WORK)/6_1_fill.sdc $(ECO_WORK)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) do-6_report do-gds

own-checks: check-scan-shift check-xprop check-reset-release check-sram-models check-block

routed-image:
	IMAGE_WIRES=1 IMAGE_DEF=$(SIGNOFF_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/image.py

clean-flow:
	rm -rf $(FLOW_WORK)

include scripts/own_checks.mk
include scripts/block_checks.mk
include scripts/handoff.mk

# COMPACT DERIVATIVE
# Release 1.1's targets, the same recipes with the derivative's configuration.
COMPACT := $(MAKE) CONFIG=bgu_compact

.PHONY: flow-compact final-compact signoff-compact handoff-compact check-block-compact

flow-compact:
	$(COMPACT) flow

final-compact:
	$(COMPACT) final

signoff-compact:
	$(COMPACT) signoff

handoff-compact:
	$(COMPACT) handoff

check-block-compact:
	$(COMPACT) check-block

include eco/range.mk

# SPEED GRADE
# Release 1.3's targets, the same recipes with the grade's configuration.
# The grade's design description is release 1.0's with the core clock at
# the grade's period, which the bench and the power analysis run at.
FAST := $(MAKE) CONFIG=bgu_fast

.PHONY: flow-fast final-fast signoff-fast handoff-fast check-block-fast

$(PROJECT_DIR)/build/fast/design.json: $(PROJECT_DIR)/design.json $(PROJECT_DIR)/flow/config_fast.mk
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  period = float(sys.argv[2]); \
	  design["clocks"][0].update(period_ns=period, target_ns=period); \
	  design["flow"]["config"] = "flow/config_fast.mk"; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(PROJECT_DIR)/design.json $(CLK_PERIOD_NS) $@
	grep -q '"period_ns": $(CLK_PERIOD_NS)' $@

flow-fast:
	$(FAST) flow

final-fast:
	$(FAST) final

signoff-fast:
	$(FAST) signoff

handoff-fast:
	$(FAST) handoff

check-block-fast:
	$(FAST) check-block
