source $::env(PROJECT_DIR)/flow/clock_gate_clone.tcl
source $::env(PROJECT_DIR)/flow/cts_sram_buffers.tcl
source $::env(PROJECT_DIR)/flow/cts_clock_port.tcl
source $::env(PROJECT_DIR)/flow/cts_trunk.tcl
