# FUNCTIONAL ECO: OUTPUT RANGE
# Run as the flow variant range_logic on a copy of release 1.0's final
# database (make range-logic). It adds the RANGE register, its captured copy
# and the output clamp as cells, reconnects the registers whose next state
# changes, places the new cells on free sites beside their connections with
# every cell of release 1.0 locked, and routes the changed nets globally.
# It writes 6_0_eco with the lists of changed nets and cells, which
# flow/eco_route.tcl reads. Registers keep the names that synthesis gives
# the patched RTL, so that the equivalence check can pair them.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
set no_constraints [open $::env(RESULTS_DIR)/6_0_eco_none.sdc w]
close $no_constraints
load_design 6_0_base.odb 6_0_eco_none.sdc
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::new_insts {}
set ::changed_nets [dict create]

# FILL
# Filler and decap cells are the only cells of release 1.0 that go. They
# are put back after routing.
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]

# NETLIST EDITING
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 170 "range ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 171 "range ECO: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[find_inst $inst] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    utl::error FLW 172 "range ECO: $inst/$pin is not connected"
  }
  return [[[find_inst $inst] findITerm $pin] getNet]
}

# An input port reaches the core through its input buffer.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

set ::net_count 0
proc new_net {prefix} {
  set net [odb::dbNet_create $::block "${prefix}_net_[incr ::net_count]"]
  return $net
}

# A cell's inputs are connected in the alphabetical order of their pin
# names (A B C D, or A1 A2 B1 B2), and its output drives the net given,
# or a new one.
set ::cell_count 0
proc cell {master prefix inputs {output ""}} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 173 "range ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell_master "${prefix}_[incr ::cell_count]"]
  lappend ::new_insts $inst
  set pins {}
  set out_pin ""
  foreach mterm [$cell_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set out_pin [$mterm getName]
    } else {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 174 "range ECO: $master takes [llength $pins] inputs, not [llength $inputs]"
  }
  foreach pin $pins net $inputs {
    connect [$inst findITerm $pin] $net
  }
  if {$output eq ""} {
    set output [new_net $prefix]
  }
  connect [$inst findITerm $out_pin] $output
  return $output
}

# A flip-flop of the patched RTL, a scan flop like every other register.
proc flop {name clock_net d_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_L] $name]
  lappend ::new_insts $inst
  connect [$inst findITerm CLK] $clock_net
  connect [$inst findITerm D] $d_net
  connect [$inst findITerm QN] [new_net range_flop]
  return $inst
}

# The register's next state takes a new gate between its old input logic
# and its D pin.
proc patch_d {inst_name master prefix extra_inputs} {
  set d_pin [[find_inst $inst_name] findITerm D]
  set old_d [$d_pin getNet]
  set new_d [new_net $prefix]
  connect $d_pin $new_d
  cell $master $prefix [list $old_d {*}$extra_inputs] $new_d
}

proc qn {name} {
  return [pin_net $name QN]
}

proc bit_name {base index} {
  return "$base\\\[$index\\\]"
}

# LESS-THAN TREE
# Each bit gives a decided flag (a < b here) and an equal flag, most
# significant bit first. Pairs of groups are merged as
# decided = decided_high | (equal_high & decided_low), so ten bits take four
# levels. The lowest group's equal flag is never needed and is not built.
proc less_than {prefix decided equal} {
  set groups {}
  foreach g $decided e $equal {
    lappend groups [list $g $e]
  }
  while {[llength $groups] > 1} {
    set merged {}
    for {set i 0} {$i < [llength $groups]} {incr i 2} {
      if {$i + 1 == [llength $groups]} {
        lappend merged [lindex $groups $i]
        continue
      }
      lassign [lindex $groups $i] g_high e_high
      lassign [lindex $groups [expr {$i + 1}]] g_low e_low
      set g [cell AO21x1_ASAP7_75t_R $prefix [list $e_high $g_low $g_high]]
      set e ""
      if {$e_low ne ""} {
        set e [cell AND2x2_ASAP7_75t_R $prefix [list $e_high $e_low]]
      }
      lappend merged [list $g $e]
    }
    set groups $merged
  }
  return [lindex $groups 0 0]
}

# CLOCK LEAVES AND SCAN CHAINS
# Each chain is traced from its scan input through hold buffers to every
# scan flop's SI pin.
proc next_scan_pin {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chains {} {
  set chains {}
  for {set k 0} {[$::block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
    while {[set next [next_scan_pin $net]] ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

set chains [trace_chains]
set chain_of [dict create]
set chain_lengths {}
foreach flops $chains {
  foreach inst $flops {
    dict set chain_of [$inst getName] [llength $chain_lengths]
  }
  lappend chain_lengths [llength $flops]
}
utl::info FLW 175 "range ECO: chain lengths before [join $chain_lengths {, }]"

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Leaves of the registers named, with their sinks' registers by chain.
proc leaves_of {pattern} {
  set leaves [dict create]
  foreach inst $::start_insts {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
  return [dict keys $leaves]
}

# Each new flop goes on the leaf with the fewest sinks and follows one of
# that leaf's registers in its chain, the chain that is shortest so far.
proc plan_flops {count leaves} {
  global chain_of chain_lengths
  set load [dict create]
  foreach leaf $leaves {
    dict set load $leaf [llength [leaf_sinks [find_net $leaf]]]
  }
  set lengths $chain_lengths
  set plan {}
  for {set i 0} {$i < $count} {incr i} {
    set best ""
    foreach entry [lsort -integer -index 1 [lmap leaf $leaves {list $leaf [dict get $load $leaf]}]] {
      set leaf [lindex $entry 0]
      foreach iterm [leaf_sinks [find_net $leaf]] {
        set name [[$iterm getInst] getName]
        if {![dict exists $chain_of $name] || [scan_load [$iterm getInst]] eq ""} {
          continue
        }
        set chain [dict get $chain_of $name]
        if {$best eq "" || [lindex $lengths $chain] < [lindex $lengths [lindex $best 2]]} {
          set best [list $leaf [$iterm getInst] $chain]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 176 "range ECO: no leaf of [lindex $leaves 0] has a register in a chain"
    }
    lassign $best leaf neighbour chain
    dict incr load $leaf
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    lappend plan $best
  }
  return $plan
}

# The scan input of the flop after this one, directly or through a string
# of hold buffers that drive nothing else.
proc scan_path {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set buffer [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    return 0
  }
  set sinks [leaf_sinks [[$buffer findITerm Y] getNet]]
  return [expr {[llength $sinks] == 1 && [scan_path [lindex $sinks 0]]}]
}

proc scan_load {inst} {
  foreach iterm [leaf_sinks [[$inst findITerm QN] getNet]] {
    if {[scan_path $iterm]} {
      return $iterm
    }
  }
  return ""
}

# A flop follows its neighbour: it takes the neighbour's output and drives
# what the neighbour's output drove in the chain.
proc stitch {inst neighbour} {
  set next [scan_load $neighbour]
  connect [$inst findITerm SI] [[$neighbour findITerm QN] getNet]
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    connect [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  }
  if {$next ne ""} {
    connect $next [[$inst findITerm QN] getNet]
  }
}

# A flop leaves its chain: what it drove in the chain takes its scan input.
proc unstitch {inst} {
  set next [scan_load $inst]
  set scan_in [[$inst findITerm SI] getNet]
  if {$next ne ""} {
    connect $next $scan_in
  }
  [$inst findITerm SI] disconnect
  dict set ::changed_nets [$scan_in getName] 1
}

# SIGNALS OF RELEASE 1.0
set hresetn [port_net hresetn]
set hready [port_net hready]
set hsel [port_net hsel]
set htrans1 [port_net {htrans[1]}]
set hwrite [port_net hwrite]
foreach k {0 1 2} {
  set hsize($k) [port_net "hsize\[$k\]"]
}
for {set k 2} {$k < 12} {incr k} {
  set haddr($k) [port_net "haddr\[$k\]"]
}
for {set k 0} {$k < 26} {incr k} {
  set hwdata($k) [port_net "hwdata\[$k\]"]
}
set fabric_rst_n [find_net fabric_rst_n]
set busy_h [find_net busy_h]
set core_rst_n [find_net core_rst_n]
set request_seen [find_net u_cdc.request_seen]

set valid_n [qn u_regs.phase_valid_reg]
set ready_n [qn u_regs.hreadyout_reg]
set resp_n [qn u_regs.hresp_reg]
set write_n [qn u_regs.phase_write_reg]
set size_ok_n [qn u_regs.phase_size_ok_reg]
# Synthesis merges status_valid into config_rst_n, which takes the same
# value one cycle after the fabric reset.
set config_rst_n_n [qn u_regs.config_rst_n_reg]
for {set k 0} {$k < 10} {incr k} {
  set word_n($k) [qn [bit_name u_regs.phase_word $k]_reg]
}

# REGISTER BLOCK DECODE
set prefix range_regs
set valid [cell INVx1_ASAP7_75t_R $prefix [list $valid_n]]
set ready [cell INVx1_ASAP7_75t_R $prefix [list $ready_n]]
set write [cell INVx1_ASAP7_75t_R $prefix [list $write_n]]
set size_ok [cell INVx1_ASAP7_75t_R $prefix [list $size_ok_n]]
set config_rst_n [cell INVx1_ASAP7_75t_R $prefix [list $config_rst_n_n]]

# Data phase at word 0x00E (RANGE) or 0x000 (ID).
set word_high [cell AND4x1_ASAP7_75t_R $prefix [list $word_n(0) $word_n(4) $word_n(5) $word_n(6)]]
set word_top [cell AND3x1_ASAP7_75t_R $prefix [list $word_n(7) $word_n(8) $word_n(9)]]
set word_upper_zero [cell AND2x2_ASAP7_75t_R $prefix [list $word_high $word_top]]
set word_middle_one [cell NOR3x1_ASAP7_75t_R $prefix [list $word_n(1) $word_n(2) $word_n(3)]]
set word_middle_zero [cell AND3x1_ASAP7_75t_R $prefix [list $word_n(1) $word_n(2) $word_n(3)]]
set phase_range [cell AND2x2_ASAP7_75t_R $prefix [list $word_upper_zero $word_middle_one]]
set phase_id [cell AND2x2_ASAP7_75t_R $prefix [list $word_upper_zero $word_middle_zero]]

# Address phase at the same words.
set address_top_zero [cell NOR3x1_ASAP7_75t_R $prefix [list $haddr(6) $haddr(7) $haddr(8)]]
set address_top_zero2 [cell NOR3x1_ASAP7_75t_R $prefix [list $haddr(9) $haddr(10) $haddr(11)]]
set address_middle_one [cell AND3x1_ASAP7_75t_R $prefix [list $haddr(3) $haddr(4) $haddr(5)]]
set address_low_zero [cell NOR3x1_ASAP7_75t_R $prefix [list $haddr(2) $haddr(3) $haddr(4)]]
set address_bit2_n [cell INVx1_ASAP7_75t_R $prefix [list $haddr(2)]]
set address_bit5_n [cell INVx1_ASAP7_75t_R $prefix [list $haddr(5)]]
set address_range [cell AND4x1_ASAP7_75t_R $prefix [list $address_middle_one $address_top_zero $address_top_zero2 $address_bit2_n]]
set address_id [cell AND4x1_ASAP7_75t_R $prefix [list $address_low_zero $address_top_zero $address_top_zero2 $address_bit5_n]]

# hsize is a word (2), and the slave may decide: the fabric reset is over
# and its state has reached the status flop.
set hsize1_n [cell INVx1_ASAP7_75t_R $prefix [list $hsize(1)]]
set hsize_ok [cell NOR3x1_ASAP7_75t_R $prefix [list $hsize(0) $hsize1_n $hsize(2)]]
set decide [cell AND2x2_ASAP7_75t_R $prefix [list $fabric_rst_n $config_rst_n]]

# Data phase waiting for its decision, and address phase taken (neither
# waiting nor in the first cycle of an error).
set waiting [cell AND3x1_ASAP7_75t_R $prefix [list $valid $ready_n $resp_n]]
set address_free [cell AO21x1_ASAP7_75t_R $prefix [list $resp_n $valid_n $ready]]
set address_ready [cell AND4x1_ASAP7_75t_R $prefix [list $hresetn $address_free $hready $decide]]

# WRITE OF RANGE
set commit_phase [cell AND3x1_ASAP7_75t_R $prefix [list $valid $ready $write]]
set commit [cell AND4x1_ASAP7_75t_R $prefix [list $commit_phase $hready $resp_n $phase_range]]

# The write is refused when LOW > HIGH: HIGH < LOW on the write data.
set decided {}
set equal {}
for {set k 9} {$k >= 0} {incr k -1} {
  set data_low_n [cell INVx1_ASAP7_75t_R range_order [list $hwdata($k)]]
  lappend decided [cell NOR2x1_ASAP7_75t_R range_order [list $hwdata([expr {16 + $k}]) $data_low_n]]
  if {$k > 0} {
    lappend equal [cell XOR2x1_ASAP7_75t_R range_order [list $hwdata([expr {16 + $k}]) $data_low_n]]
  } else {
    lappend equal ""
  }
}
set disordered [less_than range_order $decided $equal]

# RESPONSE
# A RANGE write waits one cycle for its check, like GRID, CELL and FCELL.
# In the waiting cycle it is refused while the block is busy or when
# LOW > HIGH. A START cannot complete in a waiting cycle, so busy is busy_h.
set refuse_cause [cell OR2x2_ASAP7_75t_R $prefix [list $busy_h $disordered]]
set waiting_decided [cell AND3x1_ASAP7_75t_R $prefix [list $hresetn $waiting $decide]]
set refuse [cell AND4x1_ASAP7_75t_R $prefix [list $waiting_decided $write $phase_range $refuse_cause]]
set write_request [cell AND4x1_ASAP7_75t_R $prefix [list $hsel $htrans1 $hwrite $hsize_ok]]
set wait_state [cell AND3x1_ASAP7_75t_R $prefix [list $address_ready $write_request $address_range]]
set keep_ready [cell NOR2x1_ASAP7_75t_R $prefix [list $refuse $wait_state]]
patch_d u_regs.hreadyout_reg AND2x2_ASAP7_75t_R $prefix [list $keep_ready]
patch_d u_regs.hresp_reg OR2x2_ASAP7_75t_R $prefix [list $refuse]

# READ DATA
# A read of RANGE loads its fields where release 1.0 loaded 0, and a read of
# ID loads 0x42475502 where it loaded 0x42475501.
set phase_read [cell AND4x1_ASAP7_75t_R $prefix [list $hresetn $waiting $decide $write_n]]
set hwrite_n [cell INVx1_ASAP7_75t_R $prefix [list $hwrite]]
set read_request [cell AND4x1_ASAP7_75t_R $prefix [list $hsel $htrans1 $hwrite_n $hsize_ok]]
set load_range_phase [cell AND3x1_ASAP7_75t_R $prefix [list $phase_read $size_ok $phase_range]]
set load_range_address [cell AND3x1_ASAP7_75t_R $prefix [list $address_ready $read_request $address_range]]
set load_range [cell OR2x2_ASAP7_75t_R $prefix [list $load_range_phase $load_range_address]]
set load_id_phase [cell AND3x1_ASAP7_75t_R $prefix [list $phase_read $size_ok $phase_id]]
set load_id_address [cell AND3x1_ASAP7_75t_R $prefix [list $address_ready $read_request $address_id]]
set load_id [cell OR2x2_ASAP7_75t_R $prefix [list $load_id_phase $load_id_address]]
set load_id_n [cell INVx1_ASAP7_75t_R $prefix [list $load_id]]

# FABRIC RANGE REGISTER
# The fields reset with the other configuration registers, one cycle after
# the fabric reset, to 0 and 1023. The next value feeds the read data too.
set hclk_leaves [leaves_of u_regs.cfg_*]
set hclk_plan [plan_flops 20 $hclk_leaves]
set fabric_qn [dict create]
set plan_index 0
foreach field {low high} offset {0 16} {
  for {set k 0} {$k < 10} {incr k} {
    lassign [lindex $hclk_plan $plan_index] leaf neighbour chain
    incr plan_index
    set name [bit_name u_regs.cfg_range_${field}_h $k]_reg
    set inst [flop $name [find_net $leaf] [new_net range_fabric]]
    set q_n [[$inst findITerm QN] getNet]
    dict set fabric_qn $field,$k $q_n
    set held [cell NOR2x1_ASAP7_75t_R range_fabric [list $commit $q_n]]
    set next [cell AO21x1_ASAP7_75t_R range_fabric [list $commit $hwdata([expr {$offset + $k}]) $held]]
    if {$field eq "low"} {
      cell AND2x2_ASAP7_75t_R range_fabric [list $config_rst_n $next] [[$inst findITerm D] getNet]
    } else {
      cell OR2x2_ASAP7_75t_R range_fabric [list $config_rst_n_n $next] [[$inst findITerm D] getNet]
    }
    stitch $inst $neighbour
    set data [bit_name u_regs.hrdata [expr {$offset + $k}]]_reg
    set old_d [pin_net $data D]
    set d_net [new_net range_read]
    connect [[find_inst $data] findITerm D] $d_net
    if {$offset + $k == 0} {
      set loaded [cell AO21x1_ASAP7_75t_R range_read [list $load_range $next $old_d]]
      cell AND2x2_ASAP7_75t_R range_read [list $loaded $load_id_n] $d_net
    } elseif {$offset + $k == 1} {
      set loaded [cell AO21x1_ASAP7_75t_R range_read [list $load_range $next $old_d]]
      cell OR2x2_ASAP7_75t_R range_read [list $loaded $load_id] $d_net
    } else {
      cell AO21x1_ASAP7_75t_R range_read [list $load_range $next $old_d] $d_net
    }
  }
}

# CAPTURED RANGE
# The core captures RANGE with the rest of the configuration, on the rise of
# the synchronized request, and a core reset returns it to 0 and 1023. The
# flops sit on the ungated clock leaves of the other captured registers,
# whose balance buffers already delay them to the tree's median.
set prefix range_capture
set rise [cell AND2x2_ASAP7_75t_R $prefix [list $request_seen [qn u_cdc.request_last_reg]]]
set rise_n [cell INVx1_ASAP7_75t_R $prefix [list $rise]]
set core_rst [cell INVx1_ASAP7_75t_R $prefix [list $core_rst_n]]
set clk_plan [plan_flops 20 [leaves_of u_cdc.cfg_*]]
set captured_qn [dict create]
set plan_index 0
foreach field {low high} {
  for {set k 0} {$k < 10} {incr k} {
    lassign [lindex $clk_plan $plan_index] leaf neighbour chain
    incr plan_index
    set inst [flop [bit_name u_cdc.cfg_range_$field $k]_reg [find_net $leaf] [new_net $prefix]]
    set q_n [[$inst findITerm QN] getNet]
    dict set captured_qn $field,$k $q_n
    set value [cell AOI22x1_ASAP7_75t_R $prefix [list $rise [dict get $fabric_qn $field,$k] $rise_n $q_n]]
    if {$field eq "low"} {
      cell AND2x2_ASAP7_75t_R $prefix [list $core_rst_n $value] [[$inst findITerm D] getNet]
    } else {
      cell OR2x2_ASAP7_75t_R $prefix [list $core_rst $value] [[$inst findITerm D] getNet]
    }
    stitch $inst $neighbour
  }
}

# OUTPUT RANGE STAGE
# The comparisons with the range are computed from the sum registers, beside
# release 1.0's clamp, and registered with the clamped value. The selects
# after the register feed the output FIFO, and the FIFO's side band takes one
# more delay stage. The stage's 40 flops hang on a new clone of the slicer's
# clock gate with the same two buffer levels below it as the sum registers,
# the second level split by place below.
set prefix range_bounds
for {set k 0} {$k < 10} {incr k} {
  set bound_low_n($k) [dict get $captured_qn low,$k]
  set bound_high_n($k) [dict get $captured_qn high,$k]
  set bound_low($k) [cell INVx1_ASAP7_75t_R $prefix [list $bound_low_n($k)]]
  set bound_high($k) [cell INVx1_ASAP7_75t_R $prefix [list $bound_high_n($k)]]
}

# LOW > HIGH, LOW > 0 and HIGH < 1023, shared by the channels.
set decided {}
set equal {}
for {set k 9} {$k >= 0} {incr k -1} {
  lappend decided [cell NOR2x1_ASAP7_75t_R $prefix [list $bound_high($k) $bound_low_n($k)]]
  lappend equal [expr {$k > 0 ? [cell XOR2x1_ASAP7_75t_R $prefix [list $bound_high($k) $bound_low_n($k)]] : ""}]
}
set range_empty [less_than $prefix $decided $equal]
set low_nonzero [cell OR3x1_ASAP7_75t_R $prefix [list \
  [cell INVx1_ASAP7_75t_R $prefix [list [cell AND4x1_ASAP7_75t_R $prefix [list $bound_low_n(0) $bound_low_n(1) $bound_low_n(2) $bound_low_n(3)]]]] \
  [cell NAND3x1_ASAP7_75t_R $prefix [list $bound_low_n(4) $bound_low_n(5) $bound_low_n(6)]] \
  [cell NAND3x1_ASAP7_75t_R $prefix [list $bound_low_n(7) $bound_low_n(8) $bound_low_n(9)]]]]
set high_not_full [cell OR3x1_ASAP7_75t_R $prefix [list \
  [cell OR4x1_ASAP7_75t_R $prefix [list $bound_high_n(0) $bound_high_n(1) $bound_high_n(2) $bound_high_n(3)]] \
  [cell OR3x1_ASAP7_75t_R $prefix [list $bound_high_n(4) $bound_high_n(5) $bound_high_n(6)]] \
  [cell OR3x1_ASAP7_75t_R $prefix [list $bound_high_n(7) $bound_high_n(8) $bound_high_n(9)]]]]

# The clock path of a register, from its leaf back to its clock gate.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 183 "range ECO: no clock gate above [$inst getName]"
    }
    set path [linsert $path 0 $driver]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $path
    }
    set net [[$driver findITerm A] getNet]
  }
}

set model_path [clock_path [find_inst [bit_name u_slicer.u_apply.channel\\\[2\\\].sum 13]_reg]]
set gate [lindex $model_path 0]
set stage_clock [new_net range_stage_clock]
set clone [odb::dbInst_create $block [$gate getMaster] u_slice_gate.u_icg_range]
lappend ::new_insts $clone
foreach pin {CLK ENA SE} {
  connect [$clone findITerm $pin] [[$gate findITerm $pin] getNet]
}
connect [$clone findITerm GCLK] $stage_clock
set stage_clock_cells [list $clone]
foreach buffer [lrange $model_path 1 end] {
  if {[string match *balance* [$buffer getName]]} {
    continue
  }
  set next_clock [new_net range_stage_clock]
  set inst [odb::dbInst_create $block [$buffer getMaster] "range_stage_clock_[incr ::cell_count]"]
  lappend ::new_insts $inst
  connect [$inst findITerm A] $stage_clock
  connect [$inst findITerm Y] $next_clock
  lappend stage_clock_cells $inst
  set stage_clock $next_clock
}
$stage_clock setSigType CLOCK
set core_rst_slice [cell INVx1_ASAP7_75t_R range_stage [list $core_rst_n]]

proc sum_qn {channel bit} {
  return [qn "u_slicer.u_apply.channel\\\[$channel\\\].sum\\\[$bit\\\]_reg"]
}
set stage_flops {}

for {set channel 0} {$channel < 3} {incr channel} {
  set prefix range_compare$channel
  set positive [sum_qn $channel 24]
  set negative [cell INVx1_ASAP7_75t_R $prefix [list $positive]]
  set overflow [cell INVx1_ASAP7_75t_R $prefix [list \
    [cell AND4x1_ASAP7_75t_R $prefix [list [sum_qn $channel 20] [sum_qn $channel 21] [sum_qn $channel 22] [sum_qn $channel 23]]]]]
  set in_range [cell NOR2x1_ASAP7_75t_R $prefix [list $negative $overflow]]
  set saturated [cell AND2x2_ASAP7_75t_R $prefix [list $positive $overflow]]
  set below {}
  set below_equal {}
  set above {}
  set above_equal {}
  for {set k 9} {$k >= 0} {incr k -1} {
    set bit_n [sum_qn $channel [expr {10 + $k}]]
    lappend below [cell AND2x2_ASAP7_75t_R $prefix [list $bit_n $bound_low($k)]]
    lappend above [cell NOR2x1_ASAP7_75t_R $prefix [list $bit_n $bound_high($k)]]
    lappend below_equal [expr {$k > 0 ? [cell XOR2x1_ASAP7_75t_R $prefix [list $bit_n $bound_low($k)]] : ""}]
    lappend above_equal [expr {$k > 0 ? [cell XOR2x1_ASAP7_75t_R $prefix [list $bit_n $bound_high($k)]] : ""}]
  }
  set sum_below [less_than $prefix $below $below_equal]
  set sum_above [less_than $prefix $above $above_equal]

  # A negative sum clamps to 0 and an overflow to 1023 before the range.
  set below_flop [flop "u_slicer.u_apply.channel\\\[$channel\\\].below_range_reg" $stage_clock [new_net $prefix]]
  cell AO22x1_ASAP7_75t_R $prefix [list $negative $low_nonzero $in_range $sum_below] [[$below_flop findITerm D] getNet]
  set above_flop [flop "u_slicer.u_apply.channel\\\[$channel\\\].above_range_reg" $stage_clock [new_net $prefix]]
  cell AO221x1_ASAP7_75t_R $prefix [list $in_range $sum_above $saturated $high_not_full $range_empty] [[$above_flop findITerm D] getNet]
  lappend stage_flops $below_flop $above_flop

  set prefix range_select$channel
  set below_n [[$below_flop findITerm QN] getNet]
  set above_n [[$above_flop findITerm QN] getNet]
  set below_q [cell INVx1_ASAP7_75t_R $prefix [list $below_n]]
  set above_q [cell INVx1_ASAP7_75t_R $prefix [list $above_n]]
  for {set k 0} {$k < 10} {incr k} {
    set result [find_net [bit_name u_slicer.result [expr {10 * $channel + $k}]]]
    set driver ""
    foreach iterm [$result getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set clamped [new_net range_stage]
    connect $driver $clamped
    set value_flop [flop "u_slicer.u_apply.channel\\\[$channel\\\].clamped_delay\\\[$k\\\]_reg" $stage_clock $clamped]
    lappend stage_flops $value_flop
    set raised [cell AOI22x1_ASAP7_75t_R $prefix [list $below_q $bound_low_n($k) $below_n [[$value_flop findITerm QN] getNet]]]
    cell AO22x2_ASAP7_75t_R $prefix [list $above_q $bound_high($k) $above_n $raised] $result
  }
}

# SIDE BAND
# The FIFO's valid and tags come from the new last delay stage. Bits 40 to
# 43 of the flattened delay line are its stage 11 and bits 44 to 47 stage 12.
for {set k 0} {$k < 4} {incr k} {
  set last [find_inst [bit_name u_slicer.tag_delay [expr {40 + $k}]]_reg]
  set last_n [[$last findITerm QN] getNet]
  set fifo_loads [leaf_sinks $last_n]
  set tag_flop [flop [bit_name u_slicer.tag_delay [expr {44 + $k}]]_reg $stage_clock [new_net range_stage]]
  cell NOR2x1_ASAP7_75t_R range_stage [list $core_rst_slice $last_n] [[$tag_flop findITerm D] getNet]
  foreach iterm $fifo_loads {
    if {$iterm ne [scan_load $last]} {
      connect $iterm [[$tag_flop findITerm QN] getNet]
    }
  }
  lappend stage_flops $tag_flop
}
utl::info FLW 177 "range ECO: [llength $::new_insts] cells added"

# PLACEMENT
# A new flop starts at the centre of its leaf's registers. Every other new
# cell starts at the mean place of the pins on its nets, found in rounds,
# since new cells also connect to each other. Detailed placement then puts
# the new cells on free sites nearby, with one site of padding, while every
# cell of release 1.0 stays locked where it is.
proc pin_place {iterm place} {
  upvar 1 $place places
  set inst [$iterm getInst]
  if {[dict exists $places [$inst getName]]} {
    return [dict get $places [$inst getName]]
  }
  return [centre_of [list $inst]]
}

set places [dict create]
set movable {}
foreach inst $::new_insts {
  if {[string match *cfg_range* [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    set registers {}
    foreach iterm [leaf_sinks $leaf] {
      if {[lsearch -exact $::new_insts [$iterm getInst]] < 0} {
        lappend registers [$iterm getInst]
      }
    }
    dict set places [$inst getName] [centre_of $registers]
  } elseif {[lsearch -exact $stage_clock_cells $inst] < 0} {
    lappend movable $inst
  }
}
set core [$block getCoreArea]
foreach inst $movable {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

# Clock, scan and wide nets do not pull.
for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}
          || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SE SI}} {
          continue
        }
        lassign [pin_place $other places] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
    }
  }
}

# The stage's leaf buffer is copied, so that each copy drives about ten of
# the flops, taken in order of x, as the leaves below the other gate clones
# do; one buffer for all 40 gave a 56.5 ps clock slew at TT (run R27). The
# gate clone and the first buffer stand at the centre of all the flops,
# and each leaf buffer at the centre of its own.
proc centre_of_places {insts places} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [dict get $places [$inst getName]] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set leaf_buffer [lindex $stage_clock_cells end]
set leaf_input [[$leaf_buffer findITerm A] getNet]
set keyed [lmap flop $stage_flops {list [lindex [dict get $places [$flop getName]] 0] $flop}]
set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set groups [expr {([llength $ordered] + 9) / 10}]
set group_size [expr {([llength $ordered] + $groups - 1) / $groups}]
foreach inst [lrange $stage_clock_cells 0 end-1] {
  dict set places [$inst getName] [centre_of_places $stage_flops $places]
}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $ordered [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  if {$group == 0} {
    set buffer $leaf_buffer
  } else {
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "range_stage_clock_[incr ::cell_count]"]
    lappend ::new_insts $buffer
    lappend stage_clock_cells $buffer
    connect [$buffer findITerm A] $leaf_input
    set leaf_net [new_net range_stage_clock]
    $leaf_net setSigType CLOCK
    connect [$buffer findITerm Y] $leaf_net
    foreach flop $members {
      connect [$flop findITerm CLK] $leaf_net
    }
  }
  dict set places [$buffer getName] [centre_of_places $members $places]
}

foreach inst $::new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0
foreach inst $::new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] px py
  set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
utl::info FLW 181 "range ECO: [llength $::new_insts] new cells placed, at most [expr {$displacement / double($dbu)}] um from their start"

proc distance {a b} {
  set ax [[$a getBBox] xMin]
  set ay [[$a getBBox] yMin]
  set bx [[$b getBBox] xMin]
  set by [[$b getBBox] yMin]
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# STAGE CHAINS
# The stage's flops have a leaf of their own, so they are stitched in runs,
# one into each clk chain after that chain's flop nearest the run, with run
# lengths that even out the chains.
set chain_clock {}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt]
gets $report
while {[gets $report line] >= 0} {
  lappend chain_clock [lindex $line 1]
}
close $report

set chains [trace_chains]
set clk_ids {}
set total [llength $stage_flops]
set index 0
foreach clock $chain_clock {
  if {$clock eq "clk"} {
    lappend clk_ids $index
    incr total [llength [lindex $chains $index]]
  }
  incr index
}
set share [expr {$total / [llength $clk_ids]}]
set extra [expr {$total % [llength $clk_ids]}]
set runs {}
foreach entry [lsort -integer -decreasing -index 1 [lmap id $clk_ids {list $id [llength [lindex $chains $id]]}]] {
  lassign $entry id length
  set target [expr {$share + ($extra > 0 ? 1 : 0)}]
  incr extra -1
  lappend runs [list $id [expr {max(0, $target - $length)}]]
}
set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $stage_flops]
set start 0
foreach run $runs {
  lassign $run id count
  if {$run eq [lindex $runs end]} {
    set count [expr {[llength $ordered] - $start}]
  }
  set members [lrange $ordered $start [expr {$start + $count - 1}]]
  incr start $count
  if {[llength $members] == 0} {
    continue
  }
  set best ""
  foreach flop [lindex $chains $id] {
    if {[scan_load $flop] eq ""} {
      continue
    }
    set gap [distance $flop [lindex $members 0]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $flop $gap]
    }
  }
  set previous [lindex $best 0]
  foreach flop $members {
    stitch $flop $previous
    set previous $flop
  }
  utl::info FLW 184 "range ECO: [llength $members] stage flops into chain $id after [[lindex $best 0] getName], [expr {[lindex $best 1] / double($dbu)}] um away"
}

# CHAIN BALANCE
# The captured registers' leaves reach only four of the seven clk chains, so
# the chains of each clock are evened out to within one flop by moving single
# flops between chains that pass within 5 um of each other. A move runs to
# the shortest chain from the nearest chain two flops longer, one flop over
# each border on the way, so that only the two ends change length. A moved
# flop keeps its place and only its scan nets change.
proc borders {chains members} {
  global dbu
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  foreach id $members {
    foreach flop [lrange [lindex $chains $id] 0 end-1] {
      if {[scan_load $flop] eq ""} {
        continue
      }
      set box [$flop getBBox]
      dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] [list $id $flop]
    }
  }
  set best [dict create]
  dict for {key entries} $bins {
    lassign [split $key ,] i j
    foreach entry $entries {
      lassign $entry from flop
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          if {![dict exists $bins [expr {$i + $di}],[expr {$j + $dj}]]} {
            continue
          }
          foreach other [dict get $bins [expr {$i + $di}],[expr {$j + $dj}]] {
            lassign $other to neighbour
            if {$to == $from} {
              continue
            }
            set gap [distance $flop $neighbour]
            if {![dict exists $best $from,$to] || $gap < [lindex [dict get $best $from,$to] 2]} {
              dict set best $from,$to [list $flop $neighbour $gap]
            }
          }
        }
      }
    }
  }
  return $best
}

set moves 0
foreach clock [lsort -unique $chain_clock] {
  while {1} {
    set chains [trace_chains]
    set members {}
    set index 0
    foreach clock_name $chain_clock {
      if {$clock_name eq $clock} {
        lappend members $index
      }
      incr index
    }
    set by_length [lsort -integer -index 1 [lmap id $members {list $id [llength [lindex $chains $id]]}]]
    lassign [lindex $by_length 0] shortest short_length
    set long_length [lindex $by_length end 1]
    if {$long_length - $short_length <= 1} {
      break
    }
    set best [borders $chains $members]
    set to_of [dict create $shortest ""]
    set pending [list $shortest]
    set source ""
    while {[llength $pending] > 0 && $source eq ""} {
      set id [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach from $members {
        if {[dict exists $to_of $from] || ![dict exists $best $from,$id]} {
          continue
        }
        dict set to_of $from $id
        if {[llength [lindex $chains $from]] >= $short_length + 2} {
          set source $from
          break
        }
        lappend pending $from
      }
    }
    if {$source eq ""} {
      utl::error FLW 178 "range ECO: no $clock chain two flops longer than chain $shortest borders a path to it"
    }
    set path [list $source]
    while {[lindex $path end] != $shortest} {
      lappend path [dict get $to_of [lindex $path end]]
    }
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      lassign [dict get $best $from,$to] moved neighbour gap
      unstitch $moved
      stitch $moved $neighbour
      incr moves
      utl::info FLW 179 "range ECO: [$moved getName] moved from chain $from to chain $to beside [$neighbour getName], [expr {$gap / double($dbu)}] um apart"
    }
  }
}

set chains [trace_chains]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain  clock    flops  first and last flop"
set index 0
foreach flops $chains clock $chain_clock {
  puts $report [format "%-6d %-8s %5d  %s %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
utl::info FLW 180 "range ECO: $moves flops moved between chains, lengths [join [lmap flops $chains {llength $flops}] {, }]"

# GLOBAL ROUTING
# The nets of the new cells and every net whose pins changed lose their
# wires and are routed again, globally here and in detail by
# flow/eco_route.tcl.
set changed 0
dict for {name flag} $::changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 182 "range ECO: $changed nets to route"
global_route -end_incremental

set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $listing [join [dict keys $::changed_nets] \n]
close $listing
set listing [open $::env(RESULTS_DIR)/6_0_eco_insts.txt w]
puts $listing [join [lmap inst $::new_insts {$inst getName}] \n]
close $listing
write_db $::env(RESULTS_DIR)/6_0_eco.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_0_eco.sdc
