# REPAIR AFTER GLOBAL ROUTING
# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR):
# its hold repair has no buffer bound and stalled in run R06c. Here slews,
# setup and hold are repaired on global-route parasitics inside one
# incremental routing, so that detailed routing starts from a netlist
# repaired against routed wires rather than placement estimates.
global_route -start_incremental
estimate_parasitics -global_routing

# The scan controls are held at 0 by case analysis in the flow's constraints,
# which hides their nets from the slew repair. Freed for it, the scan-enable
# tree gets buffered where the clock-gate clones and placement left leaf
# buffers with 160 loads and 1.3 ns slews (run R06c).
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -verbose
set_case_analysis 0 $scan_controls

# A configuration may add setup repair options in BGU_GRT_SETUP_ARGS.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) {*}$::env(BGU_GRT_SETUP_ARGS) -verbose

# Hold is bounded as after the tree. Reaching the bound ends the command with
# RSZ-0060 but keeps the buffers.
if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose} message]} {
  puts "hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
