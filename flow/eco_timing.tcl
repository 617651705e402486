# TIMING ECO ON THE ROUTED DATABASE
# Run as its own flow variant (make eco). It reads a copy of the routed and
# filled database of the base variant with the sign-off run's parasitics,
# repairs setup and hold, legalizes the new cells and routes the changed
# nets globally. It writes 6_0_eco with the lists of changed nets and
# cells, which flow/eco_route.tcl reads.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_0_base.odb 6_0_base.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

# The sign-off run names its corners SS and FF.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
# Every instance's master and origin before the repair, so that the nets of
# new, resized and moved cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# REPAIR
remove_fillers
global_route -start_incremental

# The scan controls are freed for the slew repair, as after global routing.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -verbose
set_case_analysis 0 $scan_controls

repair_timing -setup -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "hold repair stopped: $message"
}

# Hold repair leaves an endpoint where it finds no buffer position (RSZ-0064).
# Each such capturing pin gets a buffer of its own in front of it, once a
# round, until none misses.
for {set round 0} {$round < 5} {incr round} {
  set misses [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0]
  utl::info FLW 151 "ECO: round $round, [llength $misses] hold misses left"
  if {[llength $misses] == 0} {
    break
  }
  set count 0
  foreach path $misses {
    set pin [get_property $path endpoint]
    set name eco_hold_${round}_$count
    incr count
    if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name ${name}_buffer -net_name ${name}_net} message]} {
      puts "no buffer at [get_full_name $pin]: $message"
    }
  }
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The wires of every net on a new, resized or moved cell are removed, and
# global and detailed routing route them again around the untouched wires.
set changed_nets [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed_insts $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 150 "ECO: [dict size $changed_nets] nets to reroute"
global_route -end_incremental

set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $listing [join [dict keys $changed_nets] \n]
close $listing
set listing [open $::env(RESULTS_DIR)/6_0_eco_insts.txt w]
puts $listing [join $changed_insts \n]
close $listing
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
