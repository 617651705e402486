# CLOCK GATE CLONES
# A gate with thousands of registers gets a deep tree of its own below it, and
# a gate whose registers are spread out gets long leaf wires, so both arrive
# late (runs/r06). Each gate's loads are halved along the longer side of
# their bounding box until every group has at most BGU_CLONE_SINKS loads
# (64 in release 1.0) within 40 um.
# Each group gets a clone that shares the gate's clock and enable, and every
# gate is placed at the centre of its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_sinks $::env(BGU_CLONE_SINKS)
set max_span [expr {round(40.0 * $dbu)}]

proc split_loads {located max_sinks max_span} {
  set xs [lmap entry $located { lindex $entry 0 }]
  set ys [lmap entry $located { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $located] <= $max_sinks && $width <= $max_span && $height <= $max_span} {
    return [list $located]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $located]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_loads [lrange $sorted $half end] $max_sinks $max_span]]
}

# Each clone takes its test enable from the nearest leaf of the scan-enable
# tree, since the original gate's leaf would grow by every clone of the gate.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_1_buffer_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend enable_leaves [list $x $y [[$inst findITerm Y] getNet]]
  }
}
if {[llength $enable_leaves] == 0} {
  utl::error FLW 145 "no scan-enable leaf buffer found"
}
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set located {}
  set macros {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend macros [list [list $x $y $iterm]]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend located [list $x $y $iterm]
    }
  }
  if {[llength $located] + [llength $macros] == 0} {
    continue
  }

  # Each SRAM gets a clone of its own at its clock pin, so that its clock
  # leaves the trunk like a register leaf instead of hanging below a gate's
  # subtree, where it arrived 80 ps after the registers (run R08).
  set name [$gate getName]
  set groups {}
  if {[llength $located] > 0} {
    set groups [split_loads $located $max_sinks $max_span]
  }
  set groups [concat $groups $macros]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone_$index"]
      foreach pin {CLK ENA} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr cloned
    }

    set x_sum 0
    set y_sum 0
    foreach entry $group {
      incr x_sum [lindex $entry 0]
      incr y_sum [lindex $entry 1]
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    if {$clone ne $gate} {
      [$clone findITerm SE] connect [nearest_leaf $enable_leaves $x $y]
    }
    incr index
  }
  if {[llength $groups] > 1} {
    puts "clock gate $name: [llength $located] loads in [llength $groups] gates"
  }
}
utl::info FLW 144 "clock gates: $cloned clones added"

# The RTL's ICGx1 drives its subtree's first buffers over up to 40 um. The
# gates take the two-fold SLVT cell of the same function, 15 ps faster at SS.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
  }
}
