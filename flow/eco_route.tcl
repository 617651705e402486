# DETAILED ROUTING OF THE ECO
# Routing needs no timing, so the database is read without the libraries
# and the constraints are copied as they are.
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc read_names {file} {
  set listing [open $file]
  set names [split [string trim [read $listing]] \n]
  close $listing
  return $names
}
set changed [dict create]
foreach name [read_names $::env(RESULTS_DIR)/6_0_eco_nets.txt] {
  dict set changed $name 1
}

# CHANGED CELLS
# Held wires or vias on M1 and M2 over a new, resized or moved cell can leave
# its pins without access (a short and DRT-0300 in run R12's ECO), so nets
# with such wires are routed again as well. The cells' outlines, widened by 0.1 um,
# are sorted into 2 um bins for the search.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set margin [expr {$dbu / 10}]
set blocking_layers {M1 V1 M2 V2}
set bins [dict create]
foreach name [read_names $::env(RESULTS_DIR)/6_0_eco_insts.txt] {
  set box [[$block findInst $name] getBBox]
  set outline [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $outline x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend bins $i,$j $outline
    }
  }
}

proc over_changed_cell {bins bin x1 y1 x2 y2} {
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach outline [dict get $bins $i,$j] {
        lassign $outline u1 v1 u2 v2
        if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
          return 1
        }
      }
    }
  }
  return 0
}

# PATCHES
# The wire path iterator below leaves out the router's patches (RECT in a
# DEF), 183,637 of them in run R13, and routes drawn without them broke the
# spacing rules against them (run R13's ECO). They are read from a DEF of
# the database instead.
set def_file $::env(RESULTS_DIR)/6_0_eco.def
write_def $def_file
set patches [dict create]
set layers [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layers [$layer getName] $layer
}
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  } elseif {[regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
    # A patch 1 nm thin can't be held as drawn (see hold_box), so it is
    # widened by 1 nm toward its reference point, which lies in the net's
    # own wire or via (15 such patches in R14's ECO database).
    if {$dx2 - $dx1 == 1} {
      if {$dx1 >= 0} {incr dx1 -1} else {incr dx2}
    }
    if {$dy2 - $dy1 == 1} {
      if {$dy1 >= 0} {incr dy1 -1} else {incr dy2}
    }
    dict lappend patches $net_name [list wire [dict get $layers $layer] \
      [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] $layer \
      [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
}
close $def
file delete $def_file
set patch_count 0
dict for {name list} $patches {
  incr patch_count [llength $list]
}
utl::info FLW 166 "ECO: $patch_count patches on [dict size $patches] nets read"

# HELD WIRES
# The router rips up and reroutes every net in each tile of its first
# iterations, so on a routed database it would route the whole block again
# (run R12's ECO). Each other signal net is therefore marked special for
# the routing, with its wires copied as special wiring, which the router
# reads as fixed metal. Only the changed nets are routed. Held nets lose
# their route guides, which the router otherwise checks against their pins
# (DRT-0218), and their cell pins are disconnected while the router runs,
# because it crashed writing back the access points of pins on special nets
# (run R12's ECO). Ports stay connected, since the router crashes reading a
# port without a net. Their own wires are detached from them meanwhile,
# because the router's write-back destroyed them (run R13's ECO). The
# copies are then removed, and the pins, wires and guides attached again,
# so that a later ECO round can route a held net once more.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set shapes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getUpperLayer]
        lappend shapes [list via $via [$point getX] [$point getY] [$layer getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The router reads each special box as a wire segment and lengthens it by
# half its width at both ends, in a direction of its own choosing when the
# box has none. Copied as drawn, an M2 wire grew by 9 nm at each end, so the
# router kept the 18 nm parallel spacing where the real corners needed 20 nm
# (31 corner-spacing violations in run R14). Each rectangle is therefore held
# with its direction and shortened by half its width at both ends. An odd
# width is held as two boxes of the next even width, 1 nm apart, because the
# router did not read a box of odd width as drawn.
proc hold_box {swire layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set width [expr {min($dx, $dy) / 2 * 2}]
  if {$width < 2} {
    utl::error FLW 168 "ECO: [$layer getName] box ($x1 $y1) ($x2 $y2) too thin to hold"
  }
  set end [expr {$width / 2}]
  foreach shift [lsort -unique [list 0 [expr {min($dx, $dy) - $width}]]] {
    if {$dx >= $dy} {
      odb::dbSBox_create $swire $layer [expr {$x1 + $end}] [expr {$y1 + $shift}] \
        [expr {$x2 - $end}] [expr {$y1 + $shift + $width}] NONE $odb::dbSBox_HORIZONTAL
    } else {
      odb::dbSBox_create $swire $layer [expr {$x1 + $shift}] [expr {$y1 + $end}] \
        [expr {$x1 + $shift + $width}] [expr {$y2 - $end}] NONE $odb::dbSBox_VERTICAL
    }
  }
}

# Threshold swaps change no net, so an ECO of swaps alone routes nothing and
# keeps the base routing as it is.
if {[dict size $changed] == 0} {
  utl::info FLW 167 "ECO: no net changed, routing kept as it is"
} else {
  set held {}
  set held_shapes 0
  set held_entries 0
  set missing {}
  set blocking 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend missing [$net getName]
      }
      continue
    }
    set shapes [wire_shapes $wire]
    if {[dict exists $patches [$net getName]]} {
      lappend shapes {*}[dict get $patches [$net getName]]
    }
    set over 0
    foreach shape $shapes {
      lassign [lrange $shape end-4 end] layer x1 y1 x2 y2
      if {$layer in $blocking_layers && [over_changed_cell $bins $bin $x1 $y1 $x2 $y2]} {
        set over 1
        break
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      dict set changed [$net getName] 1
      incr blocking
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
      } else {
        hold_box $swire {*}[lrange $shape 1 5]
      }
    }
    incr held_shapes [llength $shapes]
    incr held_entries [$wire count]
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set terms [$net getITerms]
    foreach term $terms {
      $term disconnect
    }
    $net setSpecial
    $wire detach
    lappend held [list $net $terms $wire $guides]
  }
  utl::info FLW 160 "ECO: [llength $held] nets held with $held_shapes shapes, [dict size $changed] nets to route, $blocking of them over changed cells"
  if {[llength $missing] > 0} {
    utl::error FLW 161 "ECO: [llength $missing] unchanged nets have no wire, for example [lindex $missing 0]"
  }

  # ROUTE
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

  # RESTORE
  set restored_entries 0
  set stray 0
  foreach entry $held {
    lassign $entry net terms wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach term $terms {
      $term connect $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set restored_guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored_guide setIsConnectedToTerm $to_term
      $restored_guide setIsJumper $jumper
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stray
    }
    $wire attach $net
    incr restored_entries [$wire count]
  }
  if {$stray > 0} {
    utl::warn FLW 162 "ECO: the router wrote wires for $stray held nets, which were replaced by the held ones"
  }
  if {$restored_entries != $held_entries} {
    utl::error FLW 163 "ECO: held wires changed from $held_entries to $restored_entries wire entries"
  }
  set unrouted 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    utl::error FLW 164 "ECO: $unrouted changed nets have no wire after routing"
  }
  utl::info FLW 165 "ECO: held wires unchanged ($held_entries wire entries), every changed net routed"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
