set block [ord::get_db_block]

# Follow a clock pin back through gates, buffers and inverters to its port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  utl::error FLW 131 "no clock port found for [[$iterm getInst] getName]"
}

# Order flops along a snake: the west half of the group climbs in bands from
# south to north, the east half comes back down, and each band alternates
# its direction in x. Both chain ends are then near the south edge.
proc snake_order {flops} {
  set band 4.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }]]
  set middle [expr {[llength $by_x] / 2}]
  set order {}
  foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] direction {up down} {
    set keyed [lmap item $half {
      lassign $item inst x y
      set row [expr {int(floor($y / $band))}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      list $inst $row [expr {$row % 2 == 0 ? $x : -$x}]
    }]
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Return the net on a pin, making one if the pin is open.
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that has lost its last load, with the tie cell and any buffers
# that drove it from the constant.
proc remove_tie {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] > 0 || [llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master_name]} {
      utl::error FLW 133 "[$net getName] is driven by [$driver getName] ($master_name), not by a tie cell"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    hclk { lappend fabric_flops $inst }
    default { utl::error FLW 132 "[$inst getName] is clocked by neither clk nor hclk" }
  }
}

# CHAINS
# Seven chains share the core flops in vertical slabs of equal count, from
# west to east. Chain 7 holds every fabric flop.
set core_chains 7
set by_x [lsort -integer -index 1 [lmap inst $core_flops {
  list $inst [[$inst getBBox] xMin]
}]]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [snake_order [lmap item [lrange $by_x $first $last] { lindex $item 0 }]]
}
lappend chains [snake_order $fabric_flops]

# STITCHING
# Each scan input feeds the first flop, each QN feeds the next SI, and the
# last QN takes over the scan output from the tie cell that held it low.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first and last flop"]
foreach flops $chains chain {0 1 2 3 4 5 6 7} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_tie $tied
  }

  # Port buffering ran before the chains existed, so each scan output gets
  # its buffer here, at its pin.
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain < $core_chains ? "clk" : "hclk"}]
  puts $report [format "%-6d %-6s %7d  %s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  utl::info FLW 134 "scan chain $chain ($clock): [llength $flops] flops"
}
close $report

# SCAN ENABLE
# Every scan flop's SE, and the test enable of every clock gate, hangs on a
# tree from the scan_en port. Synthesis tied the test enable of each inferred
# gate low, and those ties go. The functional constraints hold scan_en by case
# analysis, so the flow would neither buffer the port nor repair its net.
set db [ord::get_db]
set vt $::env(PRIMARY_VT_TAG)
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend loads [$inst findITerm SE]
    continue
  }
  if {![string match ICG* $master_name]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  remove_tie $net
  lappend loads $test_enable
}

# The root buffer stands at the scan_en pin.
# Buffers and their output nets take different names, since Verilog keeps
# instances and nets in one name space.
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$vt] scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
foreach iterm $loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
$root setPlacementStatus PLACED

# TREE
# The loads of the root are grouped by tile under buffers, and each level of
# buffers is grouped the same way in larger tiles.
source $::env(PROJECT_DIR)/flow/buffer_tiles.tcl

set loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach {tile fanout cell level} [list 16 32 BUFx4f 1 48 12 BUFx6f 2 160 8 BUFx12f 3 320 4 BUFx12f 4] {
  set loads [buffer_tiles $root_net $loads $tile $fanout [$db findMaster ${cell}_ASAP7_75t_$vt] scan_enable_$level]
  utl::info FLW 135 "scan enable level $level: [llength $loads] buffers"
}
utl::info FLW 137 "scan enable root drives [llength $loads] buffers"
