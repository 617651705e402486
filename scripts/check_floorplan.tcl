set failures {}
set failure_kinds [dict create]

# Record a failure. Failures of one kind are printed ten at most.
proc fail {message {kind ""}} {
  lappend ::failures $message
  if {$kind ne ""} {
    dict incr ::failure_kinds $kind
    if {[dict get $::failure_kinds $kind] > 10} {
      return
    }
  }
  puts "FAIL $message"
}

# SETTINGS FROM THE CONFIGURATION
foreach variable {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $variable is not set or names no file"
    exit 1
  }
}
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/scripts/flow_config.tcl
if {[catch {
  set settings [read_flow_config $::env(CHECK_CONFIG) $project_dir]
  set core_plan [own_setting $settings $::env(CHECK_CONFIG) CORE_AREA]
  set utilization_band [own_setting $settings $::env(CHECK_CONFIG) BGU_PLACED_UTILIZATION]
} message]} {
  fail $message
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[llength $failures] == 0 && ![dict exists $settings $name]} {
    fail "configuration sets no $name"
  }
}
if {[llength $failures] > 0} {
  exit 1
}

# Signals stay on M1 to M7, and M8 and M9 carry power only.
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], not M1 or M2"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
lassign $core_plan left bottom right top
if {abs([microns [$core xMin]] - $left) > 1e-3 || abs([microns [$core yMin]] - $bottom) > 1e-3 ||
    abs([microns [$core xMax]] - $right) > 1e-3 || abs([microns [$core yMax]] - $top) > 1e-3} {
  fail "core area differs from CORE_AREA in the configuration"
}

# UTILIZATION
# The placed figure (cells, taps and macros over the core) must lie in the
# configuration's band.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
lassign $utilization_band lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.1f%% is outside %g%% to %g%%" $utilization $lowest $highest]
}

# MACROS
# Found by master and hierarchy, in index order, with the planned
# orientation and the core edges that each one must touch.
proc macros_of {master_name prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${prefix}*" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}
set coefs [macros_of fakeram7_2048x39 u_coefs]
set moments [macros_of fakeram_256x128 u_moments]
if {[llength $coefs] != 3 || [llength $moments] != 6} {
  fail "found [llength $coefs] coefficient and [llength $moments] moment macros, not 3 and 6"
  exit 1
}
set plan [list \
  [lindex $coefs 0] MY {west south} \
  [lindex $coefs 1] R0 {south} \
  [lindex $coefs 2] MY {south} \
  [lindex $moments 0] MY {north} \
  [lindex $moments 1] R0 {north} \
  [lindex $moments 2] MY {north} \
  [lindex $moments 3] R0 {north} \
  [lindex $moments 4] MY {north} \
  [lindex $moments 5] R0 {north east}]

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set grid [$tech getManufacturingGrid]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
foreach {inst orientation edges} $plan {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], planned $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is not inside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "$name has $off_track pins off the M4 tracks"
  }
  set touches [dict create \
    west [expr {[$box xMin] == [$core xMin]}] \
    east [expr {[$box xMax] == [$core xMax]}] \
    south [expr {[$box yMin] == [$core yMin]}] \
    north [expr {[$box yMax] == [$core yMax]}]]
  foreach edge $edges {
    if {![dict get $touches $edge]} {
      fail "$name is not flush with the $edge core edge"
    }
  }
}

# Pins face their partners: C0 and C1 across their channel, C2 towards the
# slicer, and each moment pair across its channel.
foreach {west east} [list [lindex $coefs 0] [lindex $coefs 1] [lindex $moments 0] [lindex $moments 1] \
                          [lindex $moments 2] [lindex $moments 3] [lindex $moments 4] [lindex $moments 5]] {
  if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
    fail "[$west getName] is not west of [$east getName] across a channel"
  }
}

# No macro overlaps another, halos included for standard cells.
set all_macros [concat $coefs $moments]
foreach a $all_macros {
  foreach b $all_macros {
    if {$a eq $b} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}

# KEEP-OUTS
# Rows stop the halo short of every macro, so legalized cells keep out of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $all_macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
      fail "row [$row getName] reaches into the halo of [$macro getName]" row
    }
  }
}

# Global placement leaves cells between the rows and some over the macros
# until legalization, so a database checked with CHECK_LEGALIZED=0 holds only
# the cells that sit on a row site (the taps) to the halos.
set legalized [expr {![info exists ::env(CHECK_LEGALIZED)] || $::env(CHECK_LEGALIZED) ne "0"}]
set row_origins [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_origins [$box yMin] [list [$box xMin] [[$row getSite] getWidth]]
}
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $row_origins [$box yMin]]} {
    lassign [dict get $row_origins [$box yMin]] row_x site_width
    set on_row [expr {([$box xMin] - $row_x) % $site_width == 0}]
  }
  if {!$on_row} {
    incr off_rows
    if {$legalized} {
      fail "[$inst getName] is not on a row site" offrow
    }
    continue
  }
  foreach macro $all_macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
      fail "[$inst getName] lies within the halo of [$macro getName]" halo
    }
  }
}
if {!$legalized} {
  puts "$off_rows cells are not legalized yet and are not held to the halos"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed" unplaced
  }
}

# PINS
# Each port lies on its planned edge, on a signal layer no higher than M7.
set die [$block getDieArea]
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    pair_* { set edge north }
    pixel_* { set edge west }
    sliced_* { set edge east }
    default { set edge south }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $max_layer || [$layer getRoutingLevel] < 1} {
        fail "port $name is on [$layer getName]"
      }
      set on_edge [dict get [dict create \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] \
        north [expr {[$box yMax] == [$die yMax]}]] $edge]
      if {!$on_edge} {
        fail "port $name is not on the $edge edge"
      }
    }
  }
}

# SUPPLY AND SIGNAL LAYERS
# Cells added after the grid take their supply pins from the stored rules
# here, as the flow does after detailed placement, and every supply pin must
# then be on VDD or VSS.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected" supply
    }
  }
}

# Only the supply nets have shapes above M7, and signal nets none there.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
        fail "signal net [$net getName] has wiring above [dict get $settings MAX_ROUTING_LAYER]"
        break
      }
    }
  }
}
# Cells that are not legalized yet cannot reach the rails, so only the grid
# and the fixed instances are checked then.
set grid_scope [expr {$legalized ? {} : {-floorplanning}}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply $name has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $name {*}$grid_scope} connected] || !$connected} {
    fail "the grid of $name is not in one piece: $connected"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin of $name is on [[$box getTechLayer] getName], not M9"
        }
      }
    }
  }
}

# SCAN CHAINS
# Every flip-flop is a scan flop except the reset synchronizers and the
# first stage of each synchronizer. Chains 0 to 6 take every core flop in
# near equal lengths, chain 7 every fabric flop, and each runs from
# scan_in[i] to scan_out[i] through buffers and inverters only.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets already traced are remembered, because every flop behind one clock
# gate would otherwise walk the same high-fanout nets again.
set clock_ports [dict create]
proc clock_port {iterm} {
  set net [$iterm getNet]
  set visited {}
  set port ""
  while {$net ne "NULL"} {
    if {[dict exists $::clock_ports $net]} {
      set port [dict get $::clock_ports $net]
      break
    }
    lappend visited $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach net $visited {
    dict set ::clock_ports $net $port
  }
  return $port
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set synchronizer [expr {[string match *.reset_stage?_reg $name] || [string match *.reset_stage?_port_reg $name] || [string match *.sync_stage1_reg $name]}]
  if {[string match SDF* $master_name]} {
    if {$synchronizer} {
      fail "$name is a synchronizer stage but a scan flop"
    }
    dict set scan_flops $name [clock_port [$inst findITerm CLK]]
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name] && !$synchronizer} {
    fail "$name ($master_name) is not a scan flop" unscanned
  }
}

# Follow one chain from its scan input to its scan output.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set steps 0
  set pending [list $net]
  while {[llength $pending] > 0 && $steps < 1000000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr steps
    foreach bterm [$net getBTerms] {
      if {$bterm ne [$block findBTerm "scan_in\[$chain\]"] && [$bterm getName] eq "scan_out\[$chain\]"} {
        return [list $flops 1]
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops [$inst getName]
        lappend next [[$inst findITerm QN] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set output [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        lappend next [[lindex $output 0] getNet]
      }
    }
    set pending [concat $next $pending]
  }
  return [list $flops 0]
}

set seen [dict create]
set core_lengths {}
set chain_lines {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace_chain $chain] flops complete
  if {!$complete} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set expected [expr {$chain < 7 ? "clk" : "hclk"}]
  set wrong 0
  foreach name $flops {
    if {[dict exists $seen $name]} {
      fail "$name is in chain [dict get $seen $name] and chain $chain"
    }
    dict set seen $name $chain
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne $expected} {
      incr wrong
    }
  }
  if {$wrong > 0} {
    fail "chain $chain holds $wrong flops outside the $expected domain"
  }
  if {$chain < 7} {
    lappend core_lengths [llength $flops]
  }
  lappend chain_lines [format "chain %d  %-4s  %6d flops" $chain $expected [llength $flops]]
}
puts [join $chain_lines "\n"]
set core_count 0
set fabric_count 0
dict for {name clock} $scan_flops {
  if {![dict exists $seen $name]} {
    fail "scan flop $name is in no chain" unchained
  }
  switch $clock {
    clk { incr core_count }
    hclk { incr fabric_count }
    default { fail "scan flop $name has no clock from clk or hclk" }
  }
}
puts "scan flops: $core_count in clk, $fabric_count in hclk"
if {[llength $core_lengths] == 7 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains differ in length by more than one flop"
}

dict for {kind count} $failure_kinds {
  if {$count > 10} {
    puts "FAIL $count failures of the kind '$kind' in all"
  }
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
