# RELEASE 1.2: OUTPUT RANGE ECO
# Release 1.0's sources stay as they are. The patches in eco/range/ are
# applied, in name order, to a copy under build/range/source, whose design
# description names the copied files. The copy is synthesized by the
# project's synthesis script as the reference for the equivalence check.
RANGE_DIR := $(PROJECT_DIR)/build/range
RANGE_SOURCE := $(RANGE_DIR)/source
RANGE_PATCHES := $(sort $(wildcard $(PROJECT_DIR)/eco/range/*.patch))
RANGE_COPIED := rtl model tb tests design.json

.PHONY: range-source range-synth

# A patch that does not apply exactly stops the build. The patched model then
# writes the copy's test cases.
range-source:
	rm -rf $(RANGE_SOURCE)
	mkdir -p $(RANGE_SOURCE)
	cd $(PROJECT_DIR) && cp -r $(RANGE_COPIED) $(RANGE_SOURCE)/
	@test -n "$(RANGE_PATCHES)" || { echo "range-source: no patch in eco/range"; exit 1; }
	for patch in $(RANGE_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(RANGE_SOURCE) < $$patch || exit 1; \
	done
	@if find $(RANGE_SOURCE) -name '*.rej' | grep -q .; then echo "range-source: rejected hunks"; exit 1; fi
	cd $(RANGE_SOURCE) && python3 model/cases.py

# Synthesis reads the copy's design description for its file list.
RANGE_SYNTH_WORK := $(RANGE_DIR)/synth
RANGE_SYNTH_NETLIST := $(RANGE_SYNTH_WORK)/results/asap7/bgu/base/1_2_yosys.v
RANGE_VERILOG := $(shell test -f $(RANGE_SOURCE)/design.json && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RANGE_SOURCE)/design.json)

range-synth:
	@test -n "$(RANGE_VERILOG)" || { echo "range-synth: run make range-source first"; exit 1; }
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(RANGE_SYNTH_WORK) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(RANGE_VERILOG))" synth
	ls -l $(RANGE_SYNTH_NETLIST)

# FUNCTIONAL ECO
# The start is release 1.0's final database, the ECO variant of make signoff.
RANGE_START := $(FLOW_WORK)/results/asap7/bgu/eco
RANGE_LOGIC := $(FLOW_WORK)/results/asap7/bgu/range_logic
RANGE_LOGIC_REPORTS := $(FLOW_WORK)/reports/asap7/bgu/range_logic

.PHONY: range-logic

range-logic:
	mkdir -p $(RANGE_LOGIC) $(RANGE_LOGIC_REPORTS) $(FLOW_WORK)/logs/asap7/bgu/range_logic
	cp $(RANGE_START)/6_final.odb $(RANGE_LOGIC)/6_0_base.odb
	cp $(RANGE_START)/6_final.sdc $(RANGE_LOGIC)/6_0_base.sdc
	cp $(FLOW_WORK)/reports/asap7/bgu/eco/scan_chains.rpt $(RANGE_LOGIC_REPORTS)/
	$(ORFS) FLOW_VARIANT=range_logic NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT_DIR)/flow/range_logic.tcl \
	  RUN_LOG_NAME_STEM=6_0_range_logic run
	$(ORFS) FLOW_VARIANT=range_logic NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route run

# The equivalence check of the functional ECO's netlist against the patched
# RTL's synthesis runs before the timing ECO, since a failing proof can take
# an hour.
RANGE_SIGNOFF := signoff/bgu_range.toml
RANGE_EQUIV_OUT := $(PROJECT_DIR)/build/signoff/bgu_range-logic

.PHONY: range-equiv

range-equiv:
	signoff run $(RANGE_SIGNOFF) -j 4 --only equiv -D variant=range_logic -D final=6_0_eco --out $(RANGE_EQUIV_OUT)

# TIMING ECO
# The functional ECO's routed database is extracted by the sign-off tool and
# repaired by the project's timing ECO as the flow variant range, with the
# cells of release 1.0 kept at their size and place.
RANGE_RESULTS := $(FLOW_WORK)/results/asap7/bgu/range
RANGE_REPORTS := $(FLOW_WORK)/reports/asap7/bgu/range
RANGE_PARASITICS := $(PROJECT_DIR)/build/signoff/bgu_range-logic-parasitics

.PHONY: range-timing

range-timing:
	signoff run $(RANGE_SIGNOFF) -j 8 --only parasitics -D variant=range_logic -D final=6_1_fill --out $(RANGE_PARASITICS)
	ls $(RANGE_PARASITICS)/parasitics/SS.spef $(RANGE_PARASITICS)/parasitics/FF.spef
	mkdir -p $(RANGE_RESULTS) $(RANGE_REPORTS) $(FLOW_WORK)/logs/asap7/bgu/range
	cp $(RANGE_LOGIC)/6_1_fill.odb $(RANGE_RESULTS)/6_0_base.odb
	cp $(RANGE_LOGIC)/6_1_fill.sdc $(RANGE_RESULTS)/6_0_base.sdc
	cp $(RANGE_LOGIC_REPORTS)/scan_chains.rpt $(RANGE_REPORTS)/
	$(ORFS) FLOW_VARIANT=range NUM_CORES=$(ROUTE_CORES) ECO_SPEF_DIR=$(RANGE_PARASITICS)/parasitics \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_NEW_INSTS=$(RANGE_LOGIC)/6_0_eco_insts.txt \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) FLOW_VARIANT=range NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route run
	cp $(RANGE_RESULTS)/6_1_fill.sdc $(RANGE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=range NUM_CORES=$(ROUTE_CORES) do-6_report do-gds

# SIGN-OFF OF RELEASE 1.2
# From a clean checkout: release 1.0's database, the patched copy and its
# synthesis, the functional ECO with its equivalence check, the timing ECO,
# the views, the sign-off run and the project's own checks on the ECO
# database, with the four-state and reset checks on the patched RTL and
# bench. Release 1.0's sources are frozen, so its final database is built
# only where it is missing.
RANGE_SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff/bgu_range
RANGE_OWN := SCAN_ODB=$(RANGE_RESULTS)/6_final.odb BLOCK_ODB=$(RANGE_RESULTS)/6_final.odb \
  XPROP_RTL=$(RANGE_SOURCE)/rtl XPROP_TB=$(RANGE_SOURCE)/tb OWN_CHECKS_WORK=$(PROJECT_DIR)/build/ownsims-range \
  BLOCK_WORK=$(PROJECT_DIR)/build/check-block-range

.PHONY: range-signoff range-signoff-run range-own-checks

$(RANGE_START)/6_final.odb:
	$(MAKE) final
	$(MAKE) eco

range-signoff: $(RANGE_START)/6_final.odb
	$(MAKE) range-source
	$(MAKE) range-synth
	$(MAKE) range-logic
	$(MAKE) range-equiv
	$(MAKE) range-timing
	$(MAKE) views VIEW_VARIANT=range
	$(MAKE) -k range-signoff-run range-own-checks range-image

range-signoff-run:
	signoff run $(RANGE_SIGNOFF) -j 8 $(SIGNOFF_FLAGS) -D variant=range --out $(RANGE_SIGNOFF_OUT)

range-own-checks:
	$(MAKE) -k own-checks $(RANGE_OWN)

# CI
# The patched copy's model tests, bench and mutants.
RANGE_FUNCTION_OUT := $(PROJECT_DIR)/build/signoff/bgu_range-function

.PHONY: range-function

range-function: range-source
	cd $(RANGE_SOURCE) && python3 -m pytest -q -p no:cacheprovider model/test_model.py
	signoff run $(RANGE_SIGNOFF) -j 6 --only lock,design,bench,mutants --out $(RANGE_FUNCTION_OUT)

# HAND-OFF
.PHONY: range-handoff

range-handoff:
	$(MAKE) handoff HANDOFF_CONFIG=bgu_range HANDOFF_VARIANT=range HANDOFF_SIGNOFF=$(RANGE_SIGNOFF_OUT) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff-range

# Picture of the routed ECO database with the functional ECO's cells in red.
.PHONY: range-image

range-image:
	printf '%s\n' 'read_db $(RANGE_RESULTS)/6_final.odb' \
	  'set block [ord::get_db_block]' \
	  'set marks [open $(RANGE_RESULTS)/range_cells.txt w]' \
	  'foreach name [split [string trim [read [open $(RANGE_LOGIC)/6_0_eco_insts.txt]]] \n] {' \
	  '  set box [[$$block findInst $$name] getBBox]' \
	  '  puts $$marks [list [expr {[$$box xMin] / 1000.0}] [expr {[$$box yMin] / 1000.0}] [expr {[$$box xMax] / 1000.0}] [expr {[$$box yMax] / 1000.0}]]' \
	  '}' \
	  'close $$marks' > $(RANGE_RESULTS)/range_cells.tcl
	openroad -no_init -exit $(RANGE_RESULTS)/range_cells.tcl
	IMAGE_DEF=$(RANGE_RESULTS)/6_final.def IMAGE_MARKS=$(RANGE_RESULTS)/range_cells.txt \
	  IMAGE_FILE=$(FLOW_WORK)/routed_range.png klayout -zz -r $(PROJECT_DIR)/flow/image.py
