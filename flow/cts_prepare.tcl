source $::env(PROJECT_DIR)/flow/clock_gate_clone.tcl
source $::env(PROJECT_DIR)/flow/cts_sram_buffers.tcl
