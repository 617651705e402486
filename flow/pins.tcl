set block [ord::get_db_block]

# Track offset, pitch and pin width of each pin layer, across its direction.
set ::pin_layers [dict create \
  M4 {0.012 0.048 0.024} \
  M5 {0.012 0.048 0.024} \
  M6 {0.016 0.064 0.032} \
  M7 {0.016 0.064 0.032}]
set ::pin_depth 0.240

# Expand bus names to their bits, in index order.
proc port_bits {block patterns} {
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [string match "${pattern}\\\[*\\\]" $name]} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      utl::error FLW 111 "no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $matched]
  }
  return $bits
}

# Spread pins evenly from one point to another along an edge, each centred
# on a track of its layer.
proc place_edge_pins {names layer edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [dict get $::pin_layers $layer] offset pitch width
  set depth $::pin_depth
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $track]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $track]
        set size [list $depth $width]
      }
      south {
        set location [list $track [expr {[$die yMin] / double($dbu) + $depth / 2}]]
        set size [list $width $depth]
      }
      north {
        set location [list $track [expr {[$die yMax] / double($dbu) - $depth / 2}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# Midpoint between the back edges of two macros that stand back to back.
proc back_to_back_x {west_inst east_inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west_edge [[$west_inst getBBox] xMax]
  set east_edge [[$east_inst getBBox] xMin]
  return [expr {($west_edge + $east_edge) / 2.0 / $dbu}]
}

# LOW-RESOLUTION PAIRS (north)
# Input and output channels enter on M7 over the two back-to-back joints of
# the moment row, so that they cross the macros and reach the splatter front
# end under the row without entering the slices' channels.
set moments [find_macros_of $block fakeram_256x128 u_moments 6]
set joint_west [back_to_back_x [lindex $moments 1] [lindex $moments 2]]
set joint_east [back_to_back_x [lindex $moments 3] [lindex $moments 4]]
set pair_span 8.0

set pair_pins [concat [port_bits $block {pair_tdata}] [port_bits $block {pair_tvalid pair_tuser pair_tlast pair_tready}]]
set pair_west [lrange $pair_pins 0 31]
set pair_east [lrange $pair_pins 32 end]
place_edge_pins $pair_west M7 north [expr {$joint_west - $pair_span / 2}] [expr {$joint_west + $pair_span / 2}]
place_edge_pins $pair_east M7 north [expr {$joint_east - $pair_span / 2}] [expr {$joint_east + $pair_span / 2}]

# Pins on the west and east edges are centred on the slicer band, which runs
# between the south edge and the moment row.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_middle [expr {([$core yMin] + [[[lindex $moments 0] getBBox] yMin]) / 2.0 / $dbu}]
set band_span 24.0

# FULL-RESOLUTION PIXELS (west)
# The coefficient macros fill the west edge, so the pixel pins are on M6,
# which crosses them.
set pixel_pins [port_bits $block {pixel_tdata pixel_tvalid pixel_tuser pixel_tlast pixel_tready}]
place_edge_pins $pixel_pins M6 west [expr {$band_middle - $band_span / 2}] [expr {$band_middle + $band_span / 2}]

# SLICED PIXELS (east)
set sliced_pins [port_bits $block {sliced_tdata sliced_tvalid sliced_tuser sliced_tlast sliced_tready}]
place_edge_pins $sliced_pins M4 east [expr {$band_middle - $band_span / 2}] [expr {$band_middle + $band_span / 2}]

# AHB-LITE, TEST, CLOCKS AND RESETS (south)
# The south edge east of the coefficient macros carries, from west to east,
# the first four core chains, the register bus with the fabric clock and its
# chain, the core clock and test controls, and the last three core chains.
set coefs [find_macros_of $block fakeram7_2048x39 u_coefs 3]
set south_start [expr {[[[lindex $coefs 2] getBBox] xMax] / double($dbu) + 8.0}]
set south_end [expr {[$core xMax] / double($dbu) - 8.0}]
set south_length [expr {$south_end - $south_start}]
proc south_span {start length from to} {
  return [list [expr {$start + $from * $length}] [expr {$start + $to * $length}]]
}

set scan_west [port_bits $block {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}]
set ahb_pins [port_bits $block {hclk hresetn hsel htrans hwrite hsize haddr hwdata hready hreadyout hresp hrdata irq scan_in[7] scan_out[7]}]
set core_controls [port_bits $block {clk rst_n scan_en scan_mode}]
set scan_east [port_bits $block {scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]}]
place_edge_pins $scan_west M5 south {*}[south_span $south_start $south_length 0.00 0.12]
place_edge_pins $ahb_pins M5 south {*}[south_span $south_start $south_length 0.16 0.45]
place_edge_pins $core_controls M5 south {*}[south_span $south_start $south_length 0.50 0.52]
place_edge_pins $scan_east M5 south {*}[south_span $south_start $south_length 0.60 1.00]

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 112 "port [$bterm getName] has no place on an edge"
  }
}
