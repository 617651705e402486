source $::env(PROJECT_DIR)/flow/clock_gate_merge.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
