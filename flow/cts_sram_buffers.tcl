# SRAM CLOCK BUFFERS
# Left on the clock nets, the nine SRAMs get a tree of their own from the tree
# builder and are clocked well ahead of the registers around them. Each SRAM
# clock pin is therefore moved behind a buffer of its own, placed just outside
# the macro beside the pin, so that the tree builder sees an ordinary sink
# there and balances it with the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The macro's clock pin and its wire take about 25 fF. A BUFx4f took 110 ps
# there at SS, 80 ps more than the registers' leaves.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set clearance [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set name [$inst getName]

  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set sram_clock [odb::dbNet_create $block ${name}_clock]
  $clock_pin disconnect
  $clock_pin connect $sram_clock
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $sram_clock
  $sram_clock setSigType CLOCK

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $clearance - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM $name: clock pin behind [$buffer getName] on [$clock_net getName]"
}
detailed_placement
