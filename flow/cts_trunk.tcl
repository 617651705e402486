# CLOCK TRUNK
# The tree builder spreads the gates and ungated registers of clk over a
# binary tree of eight buffer levels, about 30 ps each at SS, so every gate's
# clock pin sat 310 ps after the port before its own subtree began. The trunk
# is built here instead, in four levels of strong buffers grouped by tile:
# taps of at most BGU_TRUNK_TAP_FANOUT gates, registers or SRAM clock buffers
# (twelve in release 1.0) within 24 um,
# buffers over 80 um and 160 um tiles, and one root at the centre, driven by
# the clk port buffer, with a repeater on each of its arms. No buffer then
# drives more than about 100 um of wire.
# The tree builder builds only the subtrees below the clock gates, and the
# hclk tree.
source $::env(PROJECT_DIR)/flow/buffer_tiles.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tree_net [$block findNet clk_tree]
set trunk_loads [lmap iterm [$tree_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
set loads $trunk_loads
set tap_fanout $::env(BGU_TRUNK_TAP_FANOUT)
set tap_cell $::env(BGU_TRUNK_TAP_CELL)
foreach {tile fanout cell level} [list 24 $tap_fanout $tap_cell 1 80 8 BUFx16f 2 160 4 BUFx16f 3 320 8 BUFx24 4] {
  set loads [buffer_tiles $tree_net $loads $tile $fanout [$db findMaster ${cell}_ASAP7_75t_SL] clk_trunk_$level]
  utl::info FLW 155 "clk trunk level $level: [llength $loads] buffers"
}

# ROOT ARMS
# The root drives buffers across the whole core, up to 150 um away. Each of
# them gets a repeater of its own halfway from the root, so that every sink
# passes the same number of buffers. Left as one long net, the tree
# builder's clock-net repair split it with three buffers and put the
# north-west registers two levels deeper than the rest (run R08).
if {[llength $loads] != 1} {
  utl::error FLW 157 "the clk trunk has [llength $loads] roots"
}
set root [lindex $loads 0]
set root_buffer [$root getInst]
set root_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y
set arm_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set arm 0
foreach iterm [lmap load [$root_net getITerms] { expr {[$load getIoType] eq "INPUT" ? $load : [continue]} }] {
  lassign [[$iterm getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $arm_master clk_trunk_arm_buffer_$arm]
  set net [odb::dbNet_create $block clk_trunk_arm_net_$arm]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr arm
}
utl::info FLW 158 "clk trunk: $arm arms from the root"

foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# The tree builder takes the nets below the clock gates, and hclk.
set subtree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend subtree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend subtree_nets [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$subtree_nets}"
utl::info FLW 156 "clock tree builder: [llength $subtree_nets] nets below the trunk"
