# OWN SIMULATION CHECKS
# The scan shift runs on a netlist written from SCAN_ODB, with the chain
# report that the flow left beside it. The four-state check runs on the RTL
# in XPROP_RTL. SCAN_EDITS names Tcl files that are sourced on the database
# before the netlist is written.
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_REPORT ?= $(subst /results/,/reports/,$(dir $(SCAN_ODB)))scan_chains.rpt
SCAN_EDITS ?=
XPROP_RTL ?= $(PROJECT_DIR)/rtl
OWN_CHECKS_WORK := $(PROJECT_DIR)/build/ownsims$(BUILD_SUFFIX)
FAULTS := $(PROJECT_DIR)/tests/cases/faults

.PHONY: check-scan-shift check-scan-shift-fail check-xprop check-xprop-fail

check-scan-shift:
	FLOW_HOME=$(FLOW_HOME) SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) SCAN_EDITS="$(SCAN_EDITS)" \
	  SCAN_WORK=$(OWN_CHECKS_WORK)/scan-shift $(PROJECT_DIR)/scripts/scan_shift.sh

# Scan outputs 0 and 1 are swapped in the database before the netlist is
# written. The check must fail on exactly that, not on a netlist it cannot run.
SCAN_FAIL_LOG := $(OWN_CHECKS_WORK)/scan-shift-fail.log
check-scan-shift-fail:
	mkdir -p $(OWN_CHECKS_WORK)
	@status=0; FLOW_HOME=$(FLOW_HOME) SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) \
	  SCAN_EDITS="$(SCAN_EDITS) $(FAULTS)/swap_scan_outputs.tcl" SCAN_WORK=$(OWN_CHECKS_WORK)/scan-shift-fail \
	  $(PROJECT_DIR)/scripts/scan_shift.sh > $(SCAN_FAIL_LOG) 2>&1 || status=$$?; \
	cat $(SCAN_FAIL_LOG); \
	if [ $$status -ne 0 ] && grep -q 'scan_out\[0\] shows scan_in\[1\] .*: FAIL' $(SCAN_FAIL_LOG) \
	  && grep -q 'scan_out\[1\] shows scan_in\[0\] .*: FAIL' $(SCAN_FAIL_LOG); then \
	  echo "check-scan-shift-fail: the swapped chains were rejected: PASS"; \
	else \
	  echo "check-scan-shift-fail: the swapped chains were not rejected: FAIL"; exit 1; \
	fi

check-xprop:
	FLOW_HOME=$(FLOW_HOME) XPROP_RTL=$(XPROP_RTL) XPROP_WORK=$(OWN_CHECKS_WORK)/xprop \
	  $(PROJECT_DIR)/scripts/reset_xcheck.sh

# A copy of the RTL in which the DONE status flop has lost its reset. The check
# must report irq as unknown.
XPROP_FAIL_RTL := $(OWN_CHECKS_WORK)/xprop-fail-rtl
XPROP_FAIL_LOG := $(OWN_CHECKS_WORK)/xprop-fail.log
check-xprop-fail:
	rm -rf $(XPROP_FAIL_RTL)
	mkdir -p $(XPROP_FAIL_RTL)
	cp $(XPROP_RTL)/*.sv $(XPROP_FAIL_RTL)/
	sed -f $(FAULTS)/done_status_no_reset.sed $(XPROP_RTL)/bgu_ahb_regs.sv > $(XPROP_FAIL_RTL)/bgu_ahb_regs.sv
	! cmp -s $(XPROP_RTL)/bgu_ahb_regs.sv $(XPROP_FAIL_RTL)/bgu_ahb_regs.sv
	@status=0; FLOW_HOME=$(FLOW_HOME) XPROP_RTL=$(XPROP_FAIL_RTL) XPROP_WORK=$(OWN_CHECKS_WORK)/xprop-fail \
	  $(PROJECT_DIR)/scripts/reset_xcheck.sh > $(XPROP_FAIL_LOG) 2>&1 || status=$$?; \
	cat $(XPROP_FAIL_LOG); \
	if [ $$status -ne 0 ] && grep -q 'irq is x' $(XPROP_FAIL_LOG); then \
	  echo "check-xprop-fail: the flop without reset was found: PASS"; \
	else \
	  echo "check-xprop-fail: the flop without reset was not found: FAIL"; exit 1; \
	fi

# The two core reset synchronizers, the core's own and the port gates' copy,
# released one clk edge apart in both orders.
RELEASE_FAIL_RTL := $(OWN_CHECKS_WORK)/release-fail-rtl
RELEASE_FAIL_LOG := $(OWN_CHECKS_WORK)/release-fail.log

.PHONY: check-reset-release check-reset-release-fail

check-reset-release:
	FLOW_HOME=$(FLOW_HOME) RELEASE_RTL=$(XPROP_RTL) RELEASE_WORK=$(OWN_CHECKS_WORK)/release \
	  $(PROJECT_DIR)/tb/reset_release.sh

# A copy of the RTL whose pair ready is high in reset. The check must report
# the ready while the core logic is in reset.
check-reset-release-fail:
	rm -rf $(RELEASE_FAIL_RTL)
	mkdir -p $(RELEASE_FAIL_RTL)
	cp $(XPROP_RTL)/*.sv $(RELEASE_FAIL_RTL)/
	sed -f $(FAULTS)/pair_ready_reset_high.sed $(XPROP_RTL)/bgu_splat_front.sv > $(RELEASE_FAIL_RTL)/bgu_splat_front.sv
	! cmp -s $(XPROP_RTL)/bgu_splat_front.sv $(RELEASE_FAIL_RTL)/bgu_splat_front.sv
	@status=0; FLOW_HOME=$(FLOW_HOME) RELEASE_RTL=$(RELEASE_FAIL_RTL) RELEASE_WORK=$(OWN_CHECKS_WORK)/release-fail \
	  $(PROJECT_DIR)/tb/reset_release.sh > $(RELEASE_FAIL_LOG) 2>&1 || status=$$?; \
	cat $(RELEASE_FAIL_LOG); \
	if [ $$status -ne 0 ] && grep -q 'core logic in reset' $(RELEASE_FAIL_LOG); then \
	  echo "check-reset-release-fail: the ready in reset was found: PASS"; \
	else \
	  echo "check-reset-release-fail: the ready in reset was not found: FAIL"; exit 1; \
	fi

# Both SRAM models must overwrite the old word on a write.
SRAM_MODELS := $(PROJECT_DIR)/tb/models
SRAM_WORK := $(OWN_CHECKS_WORK)/sram-models
SRAM_FAIL_WORK := $(OWN_CHECKS_WORK)/sram-models-fail
SRAM_FAIL_LOG := $(OWN_CHECKS_WORK)/sram-models-fail.log

.PHONY: check-sram-models check-sram-models-fail

check-sram-models:
	rm -rf $(SRAM_WORK)
	mkdir -p $(SRAM_WORK)
	iverilog -g2012 -o $(SRAM_WORK)/test $(PROJECT_DIR)/tb/sram_model_test.sv \
	  $(SRAM_MODELS)/fakeram_256x128.v $(SRAM_MODELS)/fakeram7_2048x39.v
	vvp -n $(SRAM_WORK)/test > $(SRAM_WORK)/test.log 2>&1; status=$$?; \
	cat $(SRAM_WORK)/test.log; \
	[ $$status -eq 0 ] && grep -q '^sram model check: PASS$$' $(SRAM_WORK)/test.log

# Copies of both models with the kit's write, which ORs into the old word. The
# check must report both models, not fail to build.
check-sram-models-fail:
	rm -rf $(SRAM_FAIL_WORK)
	mkdir -p $(SRAM_FAIL_WORK)
	for model in fakeram_256x128 fakeram7_2048x39; do \
	  sed -f $(FAULTS)/sram_or_write.sed $(SRAM_MODELS)/$$model.v > $(SRAM_FAIL_WORK)/$$model.v; \
	  ! cmp -s $(SRAM_MODELS)/$$model.v $(SRAM_FAIL_WORK)/$$model.v || exit 1; \
	done
	iverilog -g2012 -o $(SRAM_FAIL_WORK)/test $(PROJECT_DIR)/tb/sram_model_test.sv \
	  $(SRAM_FAIL_WORK)/fakeram_256x128.v $(SRAM_FAIL_WORK)/fakeram7_2048x39.v
	@status=0; vvp -n $(SRAM_FAIL_WORK)/test > $(SRAM_FAIL_LOG) 2>&1 || status=$$?; \
	grep -E '^(fakeram|sram model check)' $(SRAM_FAIL_LOG) | grep -v ' word '; \
	if [ $$status -ne 0 ] && grep -q '^fakeram_256x128: a second write replaces the first: FAIL$$' $(SRAM_FAIL_LOG) \
	  && grep -q '^fakeram7_2048x39: a second write replaces the first: FAIL$$' $(SRAM_FAIL_LOG); then \
	  echo "check-sram-models-fail: the OR write was found in both models: PASS"; \
	else \
	  echo "check-sram-models-fail: the OR write was not found: FAIL"; exit 1; \
	fi
