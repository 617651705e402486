set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATES IN SERIES
# Synthesis gives each register group with an enable a clock gate on the
# clock that the group already has, which inside a gated unit is a gate's
# output. Each such gate is moved to the clock ahead of that gate, with the
# two enables ANDed, so that every register sits behind one gate and the
# tree builder builds one tree under each gate instead of trees in series
# (runs/r05). Both gates latch their enable on the low phase, so the AND of
# the two latched enables equals the latched AND. The test enables are both
# scan_en once the chains are stitched.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]

proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set merged 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set upstream [clock_gate_driver [$clock_iterm getNet]]
  if {$upstream eq ""} {
    continue
  }
  if {[clock_gate_driver [[$upstream findITerm CLK] getNet]] ne ""} {
    utl::error FLW 142 "[$upstream getName] is itself behind a clock gate"
  }

  set name [$inst getName]
  set enable_iterm [$inst findITerm ENA]
  set own_enable [$enable_iterm getNet]
  set merged_enable [odb::dbNet_create $block "${name}_merged_enable"]
  set and_gate [odb::dbInst_create $block $and_master "${name}_merged_enable_and"]
  [$and_gate findITerm A] connect [[$upstream findITerm ENA] getNet]
  [$and_gate findITerm B] connect $own_enable
  [$and_gate findITerm Y] connect $merged_enable
  $enable_iterm disconnect
  $enable_iterm connect $merged_enable

  $clock_iterm disconnect
  $clock_iterm connect [[$upstream findITerm CLK] getNet]
  incr merged
}
utl::info FLW 143 "clock gates: $merged moved ahead of the gate they were behind"
