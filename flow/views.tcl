source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the driving cell of the clock ports into
# every arc, so the views are written from the final constraints with the
# input driving cells left out. The chip's own drivers are timed at the top.
set final_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set views_sdc [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split [read $final_sdc] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $views_sdc $line
  }
}
close $final_sdc
close $views_sdc

load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
# One corner is loaded in each session, because with both loaded the fast
# model took the slow clock-to-output delays.
if {[llength $::env(CORNERS)] != 1} {
  error "views: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
