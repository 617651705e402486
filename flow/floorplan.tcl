set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro origins go on a 0.432 um grid in x (eight sites, nine M5 tracks).
# place_macro puts y on the M4 track grid, which holds the macro pins.
set x_grid 0.432
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Return the instances of a master under one hierarchy prefix, in index order.
proc find_macros_of {block master_name prefix count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    lappend found [list [$inst getName] $inst]
  }
  if {[llength $found] != $count} {
    utl::error FLW 101 "expected $count $master_name under $prefix, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[$master getLib] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[$master getLib] getDbUnitsPerMicron]}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# COEFFICIENT STORE
# Three macros stand upright at the west edge, flush with the south edge.
# Pins are on the west side at R0, so C0 is mirrored to face C1 across a
# shared channel, and C2 is mirrored to face the slicer.
set coefs [find_macros_of $block fakeram7_2048x39 u_coefs 3]
set coef_width [macro_width [lindex $coefs 0]]
set coef_channel 20.0

set c0_x $core_left
set c1_x [snap_up [expr {$c0_x + $coef_width + $coef_channel}] $x_grid]
set c2_x [snap_up [expr {$c1_x + $coef_width}] $x_grid]
place_at [lindex $coefs 0] $c0_x $core_bottom MY
place_at [lindex $coefs 1] $c1_x $core_bottom R0
place_at [lindex $coefs 2] $c2_x $core_bottom MY

# MOMENT STORE
# Six macros flush with the north edge, the row ending at the east edge.
# Each pair faces a shared channel for its two slices, and pairs stand back
# to back. The core height is a multiple of 2.16 um, so the row's bottom
# lies on the M4 track grid.
set moments [find_macros_of $block fakeram_256x128 u_moments 6]
set moment_width [macro_width [lindex $moments 0]]
set moment_height [macro_height [lindex $moments 0]]
set moment_channel 20.0
set moment_y [expr {$core_top - $moment_height}]

set m5_x [expr {$core_right - $moment_width}]
set m4_x [snap_down [expr {$m5_x - $moment_channel - $moment_width}] $x_grid]
set m3_x [snap_down [expr {$m4_x - $moment_width}] $x_grid]
set m2_x [snap_down [expr {$m3_x - $moment_channel - $moment_width}] $x_grid]
set m1_x [snap_down [expr {$m2_x - $moment_width}] $x_grid]
set m0_x [snap_down [expr {$m1_x - $moment_channel - $moment_width}] $x_grid]
foreach inst $moments x [list $m0_x $m1_x $m2_x $m3_x $m4_x $m5_x] orientation {MY R0 MY R0 MY R0} {
  place_at $inst $x $moment_y $orientation
}

# KEEP-OUTS
# A halo on every side of each macro keeps cells off the pin edges and
# keeps the pin access free. tapcell cuts the rows to the same halo.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [concat $coefs $moments] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

source $::env(PROJECT_DIR)/flow/pins.tcl
