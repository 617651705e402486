# BUFFER TILES
# Loads are grouped by square tiles of the given size, and each group gets one
# buffer at the centre of its loads, driven from the parent net. A tile with
# more loads than the fanout allows is split from west to east. The new
# buffers' input pins are returned, so that the next level can group them in
# larger tiles. Detailed placement legalizes the buffers.
proc buffer_tiles {parent loads tile fanout master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set column [expr {int([$box xMin] / ($tile * $dbu))}]
    set row [expr {int([$box yMin] / ($tile * $dbu))}]
    dict lappend groups "$column $row" [list $iterm [$box xMin] [$box yMin]]
  }
  set inputs {}
  set count 0
  dict for {key members} $groups {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set part [lrange $members $first [expr {$first + $fanout - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap item $part { lindex $item 1 }]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $part { lindex $item 2 }]] / double([llength $part]))}]
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$count]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}
