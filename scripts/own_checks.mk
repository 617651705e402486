# OWN SIMULATION CHECKS
# The scan shift runs on a netlist written from SCAN_ODB, with the chain
# report that the flow left beside it. The four-state check runs on the RTL
# in XPROP_RTL. SCAN_EDITS names Tcl files that are sourced on the database
# before the netlist is written.
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_REPORT ?= $(subst /results/,/reports/,$(dir $(SCAN_ODB)))scan_chains.rpt
SCAN_EDITS ?=
XPROP_RTL ?= $(PROJECT_DIR)/rtl
OWN_CHECKS_WORK := $(PROJECT_DIR)/build/ownsims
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
