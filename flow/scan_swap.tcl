set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLIP-FLOPS
# Every flip-flop becomes the kit's scan flop of the same drive and
# threshold, except the reset synchronizers and the first stage of each
# clock-domain synchronizer, which stay out of the chains. The scan flop has
# no Q, so only flops that use QN can be swapped, and no flop with an
# asynchronous reset has a scan twin.
#
# SE and SI are left open until the chains are stitched after global
# placement. Joined here, scan_en would be one net of 15,000 pins, and the
# placer's timing repair estimates it again after every flop that it resizes.
set excluded_patterns {*.reset_stage1_reg *.reset_stage2_reg *.reset_stage1_port_reg *.reset_stage2_port_reg *.sync_stage1_reg}
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFHQ|DFFLQ|DFFASRHQN|ASYNC_DFFH)(x[0-9]+)_ASAP7_75t_(.+)$} $master_name -> kind drive threshold]} {
    continue
  }
  set name [$inst getName]
  set exclude 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set exclude 1
    }
  }
  if {$exclude} {
    incr kept
    continue
  }
  switch $kind {
    DFFHQN { set scan_kind SDFH }
    DFFLQN { set scan_kind SDFL }
    default { utl::error FLW 122 "$name ($master_name) has no scan twin" }
  }
  set scan_master [$db findMaster ${scan_kind}${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    utl::error FLW 123 "no ${scan_kind}${drive} for $name"
  }

  # The masters differ in their pins, so the flop is rebuilt under its own
  # name rather than swapped in place.
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
utl::info FLW 124 "scan flops: $swapped swapped, $kept kept out of the chains"
