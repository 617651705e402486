# CLOCK GATE CLONES
# A gate with thousands of registers gets a deep tree of its own below it, and
# a gate whose registers are spread out gets long leaf wires, so both arrive
# late (runs/r06). Each gate's loads are halved along the longer side of
# their bounding box until every group has at most 64 loads within 40 um.
# Each group gets a clone that shares the gate's clock, enable and test
# enable, and every gate is placed at the centre of its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_sinks 64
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

set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set located {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend located [list $x $y $iterm]
    }
  }
  if {[llength $located] == 0} {
    continue
  }

  set name [$gate getName]
  set groups [split_loads $located $max_sinks $max_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone_$index"]
      foreach pin {CLK ENA SE} {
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
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
  if {[llength $groups] > 1} {
    puts "clock gate $name: [llength $located] loads in [llength $groups] gates"
  }
}
utl::info FLW 144 "clock gates: $cloned clones added"
