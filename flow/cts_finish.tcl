source $::env(PROJECT_DIR)/flow/cts_balance.tcl
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

# TIMING AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(BGU_SDC_FILE)
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# The gate clones added loads to the enable nets after placement's repair.
repair_design -verbose
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# Hold repair stops at 5% of the instances in buffers. Unbounded, it added
# 15,000 buffers in 20 minutes and left the worst scan-path miss as it was.
# Reaching the bound ends the command with an error (RSZ-0060) but keeps the
# buffers, and the run goes on with the misses that are left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
