# CLOCK PORT BUFFER
# The clk pin is on the south edge, about 110 um from the centre of its
# registers. Driven by the port's BUFx2 alone, the wire to the tree's root
# buffer took 107 ps with a 203 ps slew at SS (R07), which every register
# carries in its insertion delay. A strong buffer right at the pin drives
# that wire instead, and the tree is built below it. The hclk registers sit
# near their own pin (115 ps of insertion in R07), so hclk keeps its port.
set block [ord::get_db_block]
set bterm [$block findBTerm clk]
set port_net [$bterm getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_port_buffer]
set tree_net [odb::dbNet_create $block clk_tree]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $tree_net

set pin_box [[lindex [$bterm getBPins] 0] getBBox]
$buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
$buffer setPlacementStatus PLACED
utl::info FLW 146 "clk: [llength [$tree_net getITerms]] pins behind clk_port_buffer"
