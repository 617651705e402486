foreach variable {BLOCK_ODB BLOCK_BAD_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "spoil_block: $variable is not set"
    exit 1
  }
}
read_db $::env(BLOCK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# SLVT SWAP
# LVT and RVT cells take their SLVT twin until 30% of the cells are SLVT.
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {[regsub {_(L|R)$} [$master getName] _SL twin_name]} {
    lappend candidates $inst $twin_name
  }
}
set swapped 0
foreach {inst twin_name} $candidates {
  if {$slvt > 0.30 * $cells} {
    break
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "spoil_block: $swapped cells swapped to SLVT, $slvt of $cells now SLVT"

# WIDER DIE
# One site (0.432 um) more to the east.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.432 * $dbu)}] [$die yMax]]
puts "spoil_block: die widened to [expr {double([[$block getDieArea] xMax]) / $dbu}] um"

# SIGNAL WIRE ON M8
# The driver of the first net with a driver and a load gets a via stack from
# its M1 pin up to M8 and a 20 um M8 segment, so that extraction sees a wire
# that starts at a pin.
set tech_vias [dict create]
foreach via [$tech getVias] {
  dict set tech_vias [[$via getBottomLayer] getName] $via
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} {
    break
  }
}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    break
  }
}
lassign [$iterm getAvgXY] found x y
set encoder [odb::new_dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
$encoder addITerm $iterm
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  $encoder addTechVia [dict get $tech_vias $layer]
}
$encoder addPoint [expr {$x + round(20 * $dbu)}] $y
$encoder end
puts "spoil_block: M8 wire added to [$net getName]"

write_db $::env(BLOCK_BAD_ODB)
