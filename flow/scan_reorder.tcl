# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so a shift
# path often joins two registers on different leaf nets, whose clocks can
# differ by tens of picoseconds. Those paths made most of R07's hold misses.
# Each chain keeps its registers, but is stitched again leaf by leaf: the
# leaves follow in the order in which the old chain first reached them, and
# the registers of a leaf keep their old order.
set block [ord::get_db_block]

proc input_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Find the next scan input or the scan-output buffer behind a net, through
# any buffers that placement's repair put on the chain.
proc chain_successor {net end_buffer} {
  set pending [list $net]
  set passed {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $passed]
      }
      if {$inst eq $end_buffer} {
        return [list $iterm $passed]
      }
      if {[string match BUF* $master_name]} {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list NULL $passed]
}

set stale_buffers {}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first and last flop"]
for {set chain 0} {$chain < 8} {incr chain} {
  set end_buffer [$block findInst scan_out_buffer_$chain]
  if {$end_buffer eq "NULL"} {
    utl::error FLW 151 "scan_out_buffer_$chain not found"
  }
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  set flops {}
  set net $scan_in_net
  while {1} {
    lassign [chain_successor $net $end_buffer] iterm passed
    lappend stale_buffers {*}$passed
    if {$iterm eq "NULL"} {
      utl::error FLW 152 "scan chain $chain ends at [$net getName] without reaching its output"
    }
    set inst [$iterm getInst]
    if {$inst eq $end_buffer} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }

  set order {}
  set members [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend order $leaf
    }
    dict lappend members $leaf $inst
  }
  set reordered {}
  foreach leaf $order {
    lappend reordered {*}[dict get $members $leaf]
  }

  set previous $scan_in_net
  foreach inst [concat $reordered [list $end_buffer]] {
    set input [expr {$inst eq $end_buffer ? [$inst findITerm A] : [$inst findITerm SI]}]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
    }
    if {$inst ne $end_buffer} {
      set previous [[$inst findITerm QN] getNet]
    }
  }

  set clock [expr {$chain < 7 ? "clk" : "hclk"}]
  puts $report [format "%-6d %-6s %7d  %s %s" $chain $clock [llength $reordered] \
    [[lindex $reordered 0] getName] [[lindex $reordered end] getName]]
  utl::info FLW 153 "scan chain $chain: [llength $reordered] flops on [llength $order] clock leaves"
}
close $report

# Buffers that the old chain passed and that now drive nothing go.
set stale_names [lsort -unique [lmap inst $stale_buffers { $inst getName }]]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name $stale_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [input_loads $output_net]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      set changed 1
    }
  }
}
utl::info FLW 154 "scan chains: $removed buffers left without loads removed"
