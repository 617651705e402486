FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(CURDIR)
FLOW_WORK := $(PROJECT_DIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bgu/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bgu/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# ORFS
# The platform overwrites DONT_USE_CELLS from the design configuration, so
# the list is given on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: ci test-model function synth floorplan place flow check-floorplan check-floorplan-fail check-flow-logs early image clean-flow \
  signoff final views signoff-run eco own-checks routed-image ci-block-fail

# CI
# The model's tests, the function checks of the sign-off tool (lock, design,
# bench, coverage, mutants), the four-state reset check, then the flow
# through placement with its own checks and the early sign-off run on the
# placed database.
ci: test-model function check-xprop check-xprop-fail flow check-floorplan-fail ci-block-fail early

test-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

function:
	signoff run signoff/bgu.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

# The block check's own failure test, on the placed database.
ci-block-fail:
	$(MAKE) check-block-fail BLOCK_ODB=$(PLACED_ODB)

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Through global and detailed placement, then the floorplan, scan and
# constraint checks that CI holds the placed design to. The placement step
# itself stops on an unconnected supply or an unconstrained endpoint.
flow:
	$(ORFS) place
	$(MAKE) check-flow-logs check-floorplan

# A constraint that matches nothing leaves an STA warning in some stage's log.
# grep exits with 1 when nothing matches, and with 2 when it has no log.
check-flow-logs:
	@status=0; grep -E 'STA-0(349|351|361|363|366|471|472|473)' $(FLOW_LOGS)/*.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-flow-logs: a constraint matches nothing"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "check-flow-logs: no flow logs in $(FLOW_LOGS)"; exit 1; fi; \
	echo "check-flow-logs: pass"

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The check must reject a placed database whose last moment macro has moved
# 2 um off the east edge, and a configuration that lets signals onto M8.
CHECK_BAD := $(FLOW_WORK)/check-floorplan-fail
check-floorplan-fail:
	mkdir -p $(CHECK_BAD)
	printf '%s\n' \
	  'read_db $(PLACED_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram_256x128"} { set moved $$inst } }' \
	  '$$moved setPlacementStatus PLACED' \
	  '$$moved setLocation [expr {[[$$moved getBBox] xMin] - 2000}] [[$$moved getBBox] yMin]' \
	  'write_db $(CHECK_BAD)/moved_macro.odb' > $(CHECK_BAD)/move_macro.tcl
	openroad -no_init -exit $(CHECK_BAD)/move_macro.tcl
	! CHECK_ODB=$(CHECK_BAD)/moved_macro.odb CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' \
	  $(PROJECT_DIR)/flow/config.mk > $(CHECK_BAD)/config.mk
	! CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=$(CHECK_BAD)/config.mk \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
	@echo "check-floorplan-fail: both bad inputs were rejected"

early:
	signoff run signoff/bgu.toml -j 6 --early $(PLACED_ODB) --out build/flow/signoff-early

# Layout picture of the placed design, drawn by KLayout from a DEF.
image:
	printf '%s\n' 'read_db $(PLACED_ODB)' 'write_def $(FLOW_WORK)/placed.def' > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_def.tcl
	IMAGE_DEF=$(FLOW_WORK)/placed.def IMAGE_FILE=$(FLOW_WORK)/placed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/image.py

# SIGN-OFF BUILD
# Every result from a clean checkout: the flow to GDS, the hand-off views,
# the sign-off run in both modes and corners, and the project's own checks.
# It takes hours, so it runs outside CI. make -k runs every check even when
# an earlier one fails.
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff/bgu

signoff: final views
	$(MAKE) -k signoff-run own-checks routed-image

# Placement keeps the config's six threads, at which it repeats exactly. The
# clock tree and routing run at twelve, also fixed, and take most of the time.
ROUTE_CORES := 12

final:
	$(ORFS) place
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish
	$(MAKE) check-flow-logs

# Each corner's timing view is written in a session of its own, because with
# both corners loaded the fast view takes the slow delays.
views:
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	@ls -l $(FLOW_RESULTS)/bgu.lef $(FLOW_RESULTS)/bgu_slow.lib $(FLOW_RESULTS)/bgu_fast.lib \
	  $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.gds

signoff-run:
	signoff run signoff/bgu.toml -j 8 --out $(SIGNOFF_OUT)

# ECO
# Setup and hold repair on the routed database with the sign-off run's
# extracted parasitics, written as the flow variant eco and finished by the
# stock report and GDS steps. The sign-off run then reads it with -D
# variant=eco.
# With the sign-off run's parasitics the flow reads the same hold slack as
# sign-off (-47.97 ps at FF in R07), so the margin is small. At 20 ps, 13,143
# endpoints fell under it and repair stopped at its bound of 2,427 buffers.
ECO_WORK := $(FLOW_WORK)/results/asap7/bgu/eco
ECO_HOLD_MARGIN := 5

eco:
	mkdir -p $(ECO_WORK) $(FLOW_WORK)/logs/asap7/bgu/eco $(FLOW_WORK)/reports/asap7/bgu/eco
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_WORK)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_WORK)/6_0_base.sdc
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) ECO_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_WORK)/6_1_fill.sdc $(ECO_WORK)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) do-6_report do-gds

own-checks: check-scan-shift check-xprop check-block

routed-image:
	IMAGE_WIRES=1 IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/image.py

clean-flow:
	rm -rf $(FLOW_WORK)

include scripts/own_checks.mk
include scripts/block_checks.mk
