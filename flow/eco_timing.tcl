# TIMING ECO ON THE ROUTED DATABASE
# Run as its own flow variant (make eco). It reads a copy of the routed and
# filled database of the base variant with the sign-off run's parasitics,
# repairs setup, slew and hold (threshold swaps first, then buffers and
# sizing for what they leave), legalizes the new cells and routes the
# changed nets globally. It writes 6_0_eco with the lists of changed nets and
# cells, which flow/eco_route.tcl reads.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final

# The port delays count from the register nearest the mean clock arrival,
# and sign-off picks that register on its own extraction. The database is
# therefore loaded without constraints, and the project's are read once the
# parasitics are in. With the flow's final constraints (a reference register
# picked before routing), the ECO read +0.24 ps on an input hold path that
# sign-off read at -0.76 ps (run R16).
set no_constraints [open $::env(RESULTS_DIR)/6_0_eco_none.sdc w]
close $no_constraints
load_design 6_0_base.odb 6_0_eco_none.sdc
set_thread_count $::env(NUM_CORES)

# The sign-off run names its corners SS and FF.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(BGU_SDC_FILE)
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

# THRESHOLD SWAPS
# The kit's three threshold flavours of a cell share one outline and one set
# of pin shapes; their layouts differ only in the implant layers. A swap
# therefore moves no wire and needs no routing, while every buffer or
# resized cell needs the router, which leaves corner-spacing violations
# against held wires (run R14). Setup, slew and hold are repaired by swaps
# first, each swap kept only where no other check at the cell gets worse
# than its margin; buffers and sizing then repair what the swaps leave.
# Slacks are in the libraries' unit, ps.
set setup_margin 2
set hold_margin $::env(ECO_HOLD_MARGIN)
set swaps 0

proc vt_swap_target {inst direction} {
  set ref [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $ref -> stem vt]} {
    return ""
  }
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set next [lindex $order [expr {[lsearch $order $vt] + 1}]]
  if {$next eq "" || [llength [get_lib_cells -quiet */$stem$next]] == 0} {
    return ""
  }
  return $stem$next
}

# The worst setup and hold slack at each pin of the cell.
proc cell_slacks {inst} {
  set slacks {}
  foreach pin [get_pins -of_objects $inst] {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

# A swap stands if no pin's slack falls below the margin where it was above
# it, or below its old value where it was not, and no new slew miss appears.
proc try_swap {inst target} {
  global setup_margin hold_margin swaps
  set ref [get_property $inst ref_name]
  set before [cell_slacks $inst]
  set slews [sta::max_slew_violation_count]
  replace_cell $inst $target
  foreach {max min} $before {new_max new_min} [cell_slacks $inst] {
    if {($new_max ne "INF" && $new_max < min($max eq "INF" ? 1e6 : $max, $setup_margin)) ||
        ($new_min ne "INF" && $new_min < min($min eq "INF" ? 1e6 : $min, $hold_margin))} {
      replace_cell $inst $ref
      return 0
    }
  }
  if {[sta::max_slew_violation_count] > $slews} {
    replace_cell $inst $ref
    return 0
  }
  incr swaps
  puts "swap [get_full_name $inst] $ref -> $target"
  return 1
}

# Clock-network cells are left alone: a swap there moves the tree.
proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc data_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {![drives_clock $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The paths are read before any swap, since a swap invalidates them.
proc swap_paths {path_delay direction margin} {
  set slack_property [expr {$path_delay eq "max" ? "slack_max" : "slack_min"}]
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]]
    set worklist {}
    foreach path $paths {
      set names {}
      foreach inst [data_cells $path] {
        lappend names [get_full_name $inst]
      }
      # The capturing flip-flop's hold time also differs between flavours.
      # It is tried last, for input paths whose cells are all R already.
      set end [get_property $path endpoint]
      if {$path_delay eq "min" && ![$end is_top_level_port]} {
        set capture [get_cells -of_objects $end]
        if {![drives_clock $capture]} {
          lappend names [get_full_name $capture]
        }
      }
      lappend worklist [get_full_name $end] $names
    }
    set done 0
    foreach {end names} $worklist {
      foreach name $names {
        set inst [get_cells $name]
        set target [vt_swap_target $inst $direction]
        if {$target ne "" && [try_swap $inst $target]} {
          incr done
          if {[get_property [get_pins $end] $slack_property] >= $margin} {
            break
          }
        }
      }
    }
    utl::info FLW 152 "ECO: $path_delay swap round $round, [llength $paths] endpoints under the margin, $done swaps"
    if {$done == 0} {
      break
    }
  }
}

# A slew miss is repaired by swapping the net's driver to a faster
# threshold, which drives harder. The misses are read from the check's
# report, whose violating lines begin with the pin's name.
proc swap_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set done 0
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pins [get_pins -quiet [lindex $line 0]]
    if {[llength $pins] == 0} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"]
    foreach driver $drivers {
      set inst [get_cells -of_objects $driver]
      while {[set target [vt_swap_target $inst faster]] ne "" && [try_swap $inst $target]} {
        incr done
      }
    }
  }
  utl::info FLW 154 "ECO: $done swaps for slew, [sta::max_slew_violation_count] slew misses left"
}

swap_paths max faster $setup_margin
swap_slew_drivers
swap_paths min slower $hold_margin
utl::info FLW 153 "ECO: $swaps threshold swaps"
report_worst_slack -max
report_worst_slack -min

# REPAIR
remove_fillers
global_route -start_incremental

# After a functional ECO (ECO_NEW_INSTS lists its cells), the cells of the
# frozen start keep their outline and place: the repair may give them
# another threshold, and any other size it gives them is taken back below.
set new_cells [dict create]
if {[info exists ::env(ECO_NEW_INSTS)]} {
  set listing [open $::env(ECO_NEW_INSTS)]
  foreach name [split [string trim [read $listing]] \n] {
    dict set new_cells $name 1
  }
  close $listing
}

# The scan controls are freed for the slew repair, as after global routing.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -verbose
set_case_analysis 0 $scan_controls

repair_timing -setup -repair_tns 100 -verbose
# Buffers are put in only where hold still misses after the swaps. An
# endpoint that the swaps left above zero is timed on the sign-off run's own
# parasitics, which no swap changes, while a buffer brings a reroute and
# new parasitics; that is what the margin is for.
set hold_misses {}
if {[sta::worst_slack -min] < 0} {
  set hold_misses [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0] { get_property $path endpoint }]
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
    puts "hold repair stopped: $message"
  }
}

# The hold repair can put a buffer on a net and take it out again. The net
# then has no wire and is timed by wire load, so the miss reads as repaired
# (R34: -1.35 ps on a coefficient SRAM's wd_in at FF, read as +5 ps by the
# ECO). A miss on the sign-off parasitics whose path still passes no new
# cell gets a buffer in front of its capturing pin.
set unrepaired 0
foreach pin $hold_misses {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set fresh 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {![$point_pin is_top_level_port] && ![dict exists $before [[sta::sta_to_db_inst [$point_pin instance]] getName]]} {
      set fresh 1
      break
    }
  }
  if {$fresh} {
    continue
  }
  set name eco_hold_unrepaired_$unrepaired
  incr unrepaired
  if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name ${name}_buffer -net_name ${name}_net} message]} {
    puts "no buffer at [get_full_name $pin]: $message"
  }
}
utl::info FLW 186 "ECO: $unrepaired hold misses that the repair left on unchanged paths buffered"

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

if {[dict size $new_cells] > 0} {
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_cells $name]} {
      continue
    }
    set was [lindex [dict get $before $name] 0]
    regsub {_ASAP7_75t_(R|L|SL)$} $was {} was_stem
    set now [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} $now {} now_stem
    if {$was_stem ne $now_stem} {
      $inst swapMaster [[ord::get_db] findMaster $was_stem[string range $now [string length $now_stem] end]]
      incr restored
    }
  }
  utl::info FLW 155 "ECO: $restored cells of the frozen start given back their size"
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      || ([dict size $new_cells] > 0 && ![dict exists $new_cells $name])} {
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
  # A threshold swap keeps the cell's place and pin shapes.
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $was 0] {} was_stem
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 0] {} now_stem
    if {$was_stem eq $now_stem && [lrange $was 1 end] eq [lrange $now 1 end]} {
      continue
    }
  }
  lappend changed_insts $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# The hold repair can put a buffer on a net and take it out again, and the
# net then comes back without its wire (R32: two solver write-data nets and
# scan_in[3], none on a changed cell). Every such net is routed again too.
set lost 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
      || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed_nets [$net getName] $net
    incr lost
  }
}
utl::info FLW 185 "ECO: $lost nets without a wire on unchanged cells"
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
