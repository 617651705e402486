# CLOCK LEAVES
# Every net of the clk tree that drives register or SRAM clock pins, found
# from the clock port through buffers, inverters and clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_leaves {block port} {
  set leaves {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre_of {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

# LEAF BUFFERS AT THEIR REGISTERS
# The tree builder leaves the buffers of a small subtree next to its clock
# gate, so a leaf net can run 27 um to its registers (R06c: 51 ps of wire and
# a 155 ps slew at FF). Each buffer that drives only clock pins is moved to
# the centre of its pins, and the wire from its gate gets longer instead,
# where it loads one buffer input rather than every register.
set moved 0
foreach leaf [clock_leaves $block clk] {
  lassign $leaf net sinks
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[llength $sinks] != [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
    continue
  }
  if {[string match *_clock_buffer [$driver getName]]} {
    continue
  }
  lassign [centre_of $sinks] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 147 "clock leaves: $moved leaf buffers moved to the centre of their registers"

# EARLY LEAVES
# Registers outside every clock gate, and gates with a shallow subtree, are
# clocked ahead of the rest. Each leaf net whose pins arrive more than
# 20 ps ahead of the median of all clk pins gets a chain of buffers at the
# centre of its pins, one for every 25 ps it is early, in rounds, timed at SS
# on placement parasitics.
set ::clock_tree_built 1
source $::env(BGU_SDC_FILE)

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      continue
    }
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::subtree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set pad_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  set arrival_of [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      dict set arrival_of [get_full_name $pin] $arrival
    }
  }
  set leaves {}
  set all_arrivals {}
  foreach leaf [clock_leaves $block clk] {
    lassign $leaf net sinks
    set arrivals {}
    foreach iterm $sinks {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrival_of $name]} {
        lappend arrivals [dict get $arrival_of $name]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lappend all_arrivals {*}$arrivals
    lappend leaves [list $net $sinks [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  set target [median $all_arrivals]

  # LATE SUBTREES
  # In the first round, a leaf net whose pins arrive more than 20 ps after
  # the median gets its buffers up to the clock gate as BUFx16f. A
  # subtree of 64 registers was built as one buffer driving eight, and was
  # then about 20 ps later than the smaller subtrees beside it.
  if {$round == 0} {
    set upsized [dict create]
    foreach leaf $leaves {
      lassign $leaf net sinks mean
      if {$mean - $target < 20e-12} {
        continue
      }
      set driver [net_driver $net]
      while {$driver ne "NULL" && [[$driver getMaster] getName] in $::subtree_buffers && ![string match clk_trunk* [$driver getName]]} {
        dict set upsized [$driver getName] $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
      }
    }
    set larger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    dict for {name driver} $upsized {
      $driver swapMaster $larger
    }
    set upsized [dict size $upsized]
    utl::info FLW 159 "clock balance: $upsized buffers of late subtrees upsized"
  }
  set padded 0
  foreach leaf $leaves {
    lassign $leaf net sinks mean
    if {$target - $mean < 20e-12} {
      continue
    }
    # An SRAM's chain goes ahead of its clock buffer, whose input is a
    # light load, since a delay buffer driving the macro's clock pin took
    # 60 ps or more.
    if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      set sram_buffer [net_driver $net]
      set sinks [list [$sram_buffer findITerm A]]
      set net [[lindex $sinks 0] getNet]
    }
    lassign [centre_of $sinks] x y
    set parent $net
    for {set step 0} {$step < max(1, int(($target - $mean) / 25e-12))} {incr step} {
      set buffer [odb::dbInst_create $block $pad_master "clk_balance_buffer_$pad_count"]
      set pad_net [odb::dbNet_create $block "clk_balance_$pad_count"]
      $pad_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $pad_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set parent $pad_net
      incr pad_count
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $parent
    }
    incr padded
  }
  utl::info FLW 148 [format "clock balance round %d: median %.1f ps, %d of %d leaf nets padded" \
    $round [expr {$target * 1e12}] $padded [llength $leaves]]
  if {$padded == 0} {
    break
  }
  detailed_placement
}
