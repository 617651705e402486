set started [clock seconds]
set rows {}
set failed 0

# Add a row to the table. A result of FAIL fails the check, info is for the
# record only.
proc row {item target measured result} {
  lappend ::rows [list $item $target $measured $result]
  if {$result eq "FAIL"} {
    set ::failed 1
  }
}

proc bar {ok} {
  return [expr {$ok ? "pass" : "FAIL"}]
}

proc finish {} {
  row "run time (s)" "" [expr {[clock seconds] - $::started}] info
  set format "%-34s %-24s %-44s %s"
  puts ""
  puts [format $format item target measured result]
  foreach line $::rows {
    puts [format $format {*}$line]
  }
  puts ""
  if {$::failed} {
    puts "check-block: FAIL"
    exit 1
  }
  puts "check-block: PASS"
  exit 0
}

# SETTINGS
foreach variable {BLOCK_ODB BLOCK_CONFIG BLOCK_CORNER BLOCK_WORK FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    row "setting $variable" "set" "not set" FAIL
    finish
  }
}
if {![file exists $::env(BLOCK_ODB)]} {
  row "database" "exists" "no file $::env(BLOCK_ODB)" FAIL
  finish
}
set corner $::env(BLOCK_CORNER)
if {$corner ni {SS FF}} {
  row "corner" "SS or FF" $corner FAIL
  finish
}

# A database without signal wiring is accepted only when BLOCK_ROUTED is 0,
# and its routing layers then go unchecked.
set expect_routed [expr {![info exists ::env(BLOCK_ROUTED)] || $::env(BLOCK_ROUTED) ne "0"}]
set project_dir [file dirname [file dirname [file normalize [info script]]]]

# The outline and the starting utilization band stand in the configuration
# file itself, not in a file that it includes.
source $project_dir/scripts/flow_config.tcl
if {[catch {
  set settings [read_flow_config $::env(BLOCK_CONFIG) $project_dir]
  set die_plan [own_setting $settings $::env(BLOCK_CONFIG) DIE_AREA]
  set core_plan [own_setting $settings $::env(BLOCK_CONFIG) CORE_AREA]
  set starting_band [own_setting $settings $::env(BLOCK_CONFIG) BGU_START_UTILIZATION]
  set sdc_file [string map [list {$(PROJECT_DIR)} $project_dir] [dict get $settings SDC_FILE]]
} message]} {
  row "configuration" [file tail $::env(BLOCK_CONFIG)] $message FAIL
  finish
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform_dir
file mkdir $::env(BLOCK_WORK)
set_thread_count 2

# LIBERTY
# One corner per session, because with several corners loaded OpenROAD times
# the fast corner with slow delays. The file names follow the platform's
# configuration. The SRAM views are typical only and stand in both corners.
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
  foreach name [list \
      asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$name
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_2048x39.lib

read_db $::env(BLOCK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_text {values} {
  return [join [lmap value $values { format %g $value }]]
}

# OUTLINE
# The die and core are those of the configuration.
set die [$block getDieArea]
set core [$block getCoreArea]
proc same_box {box plan} {
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] planned $plan {
    if {$value != round($planned * $::dbu)} {
      return 0
    }
  }
  return 1
}
foreach {item box plan} [list "die outline (um)" $die $die_plan "core outline (um)" $core $core_plan] {
  set measured [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  row $item [box_text $plan] [box_text $measured] [bar [same_box $box $plan]]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
row "die aspect ratio" "1.4 within 1%" [format %.4f $aspect] [bar [expr {abs($aspect / 1.4 - 1.0) <= 0.01}]]

# CELLS
# Standard cells are the CORE cells with a Liberty view: logic, flip-flops,
# clock buffers and tie cells. Taps, fillers and decaps are physical only and
# are not counted, and neither are the macros.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set macro_count 0
set cell_area 0.0
set cell_count 0
set slvt_count 0
set skipped [dict create]
set has_liberty [dict create]
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    dict set macro_masters [$master getName] 1
    continue
  }
  if {![dict exists $has_liberty [$master getName]]} {
    dict set has_liberty [$master getName] [expr {[get_lib_cells -quiet */[$master getName]] ne ""}]
  }
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
      ![dict get $has_liberty [$master getName]]} {
    dict incr skipped $type
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set skipped_text [join [lmap {type count} $skipped { format "%d %s" $count $type }] ", "]
row "core area (um2)" "" [format %.1f $core_area] info
row "macros (um2)" "9 macros" [format "%.1f, %d macros" $macro_area $macro_count] [bar [expr {$macro_count == 9}]]
row "standard cells (um2)" "" [format "%.1f, %d cells" $cell_area $cell_count] info
row "cells not counted" "" [expr {$skipped_text eq "" ? "none" : $skipped_text}] info

# Every outline is sized from the first synthesis, whose standard-cell area
# and scan swap are given in the specification's floorplan section.
set synthesized_area 14718.0
set scan_swap_area 950.1
set starting [expr {100.0 * ($synthesized_area + $scan_swap_area + $macro_area) / $core_area}]
lassign $starting_band lowest highest
row "starting utilization" [format "%g%% (%g to %g)" [expr {($lowest + $highest) / 2.0}] $lowest $highest] [format "%.1f%%" $starting] \
  [bar [expr {$starting >= $lowest && $starting < $highest}]]
set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
row "utilization of this database" "" [format "%.1f%%" $final] info

if {$cell_count == 0} {
  row "SLVT share" "at most 28%" "no standard cells" FAIL
} else {
  set share [expr {100.0 * $slvt_count / $cell_count}]
  row "SLVT share" "at most 28%" [format "%.2f%% (%d of %d)" $share $slvt_count $cell_count] [bar [expr {$share <= 28.0}]]
}

# ROUTING LAYERS
# M8 and M9 carry power only, so no signal net may have a wire or a via
# landing above M7. The wires are read with the decoder, which gives the
# layer of every path and the top layer of every via.
set top_level [[$tech findLayer M7] getRoutingLevel]
set decoder [odb::new_dbWireDecoder]
set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                       $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
set routed_nets 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set levels {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      } elseif {$opcode in $path_opcodes} {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend levels [[$sbox getTechLayer] getRoutingLevel]
    }
  }
  if {[llength $levels] > 0 && [tcl::mathfunc::max {*}$levels] > $top_level} {
    incr high_nets
  }
}
set routed [expr {$routed_nets > 0}]
if {$routed || $high_nets > 0} {
  row "signal nets above M7" "none" "$high_nets of $routed_nets routed nets" [bar [expr {$high_nets == 0}]]
} elseif {$expect_routed} {
  row "signal nets above M7" "none" "not measured, database not routed" FAIL
} else {
  row "signal nets above M7" "none" "not measured, database not routed" info
}

# PARASITICS
# A routed database is extracted with the platform's rules, as the flow's
# final report does, and an unrouted one is estimated from placement.
source $project_dir/flow/setrc.tcl
if {$routed} {
  set spef $::env(BLOCK_WORK)/bgu_$corner.spef
  set status [catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } message]
  set parasitics "extracted"
} else {
  set status [catch {estimate_parasitics -placement} message]
  set parasitics "estimated from placement"
}
if {$status} {
  row "parasitics, $corner" $parasitics "failed: $message" FAIL
  finish
}
row "parasitics, $corner" "" $parasitics info

# The constraints and the core period are the configuration's, so that a
# speed grade is held to its own clock bars.
set ::clock_tree_built 1
if {[dict exists $settings BGU_CLK_PERIOD]} {
  set ::env(BGU_CLK_PERIOD) [dict get $settings BGU_CLK_PERIOD]
} else {
  unset -nocomplain ::env(BGU_CLK_PERIOD)
}
if {[catch {read_sdc $sdc_file} message]} {
  row "constraints" "read" "failed: $message" FAIL
  finish
}
row "constraints" "" "[file tail $sdc_file], clk [format %g [expr {[[get_clocks clk] period] * 1e12}]] ps" info

# CLOCK SKEW
# The skew is the largest difference of arrivals between the registers of a
# timed path, from report_clock_skew -setup. The clock uncertainty that the
# report adds is taken out again, since it is no part of the tree.
sta::redirect_string_begin
set status [catch {report_clock_skew -setup} message]
set lines [split [sta::redirect_string_end] "\n"]
if {$status} {
  row "report_clock_skew" "runs" "failed: $message" FAIL
}
set skews [dict create]
set unparsed {}
set clock ""
foreach line $lines {
  if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
    continue
  }
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    dict set skews $clock clock\ uncertainty 0.0
    continue
  }
  if {$clock ne "" && [regexp {^\s*(-?[0-9.]+) (source latency|target latency|clock uncertainty|CRPR|setup skew)\M\s*(\S*)} $line -> value kind pin]} {
    dict set skews $clock $kind $value
    if {$pin ne ""} {
      dict set skews $clock "$kind pin" $pin
    }
    continue
  }
  lappend unparsed $line
}
if {[llength $unparsed] > 0} {
  row "report_clock_skew" "parsed" "unparsed line '[lindex $unparsed 0]'" FAIL
}

# INSERTION DELAY
# The late arrival of the rising clock edge at every register and SRAM clock
# pin, counted from the clock port. The late arrival carries the 5% OCV
# derate of the constraints.
set sinks [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
      dict set arrivals $clock $time
    }
  }
  $paths finish
  if {[dict size $arrivals] == 0} {
    incr unclocked
  }
  set is_macro [dict exists $macro_masters [[[$pin instance] cell] name]]
  dict for {clock time} $arrivals {
    dict lappend sinks $clock [list $time $is_macro]
  }
}
if {$unclocked > 0} {
  row "clock pins without a propagated clock" "none" $unclocked FAIL
}

# The project's own clock targets: skew at most 10% of the period at each
# corner, and insertion delay at most 40% of the period at SS.
set skew_share 0.10
set insertion_share 0.40
foreach clock {clk hclk} {
  set sta_clock [get_clocks -quiet $clock]
  if {$sta_clock eq ""} {
    row "$clock" "defined" "not in the constraints" FAIL
    continue
  }
  set period_ps [expr {[$sta_clock period] * 1e12}]
  if {![dict exists $sinks $clock]} {
    row "$clock insertion delay" "" "no clock pin reached" FAIL
    continue
  }
  set times_ps [lmap sink [dict get $sinks $clock] { expr {[lindex $sink 0] * 1e12} }]
  set srams [llength [lsearch -all -index 1 [dict get $sinks $clock] 1]]
  set minimum [tcl::mathfunc::min {*}$times_ps]
  set maximum [tcl::mathfunc::max {*}$times_ps]
  set mean [expr {[tcl::mathop::+ {*}$times_ps] / [llength $times_ps]}]
  row "$clock clock pins" "" "[llength $times_ps] ($srams SRAMs)" info
  set limit [expr {$insertion_share * $period_ps}]
  set text [format "%.1f / %.1f / %.1f" $minimum $mean $maximum]
  if {$corner eq "SS"} {
    row "$clock insertion min/mean/max (ps)" [format "max at most %.1f" $limit] $text [bar [expr {$maximum <= $limit}]]
  } else {
    row "$clock insertion min/mean/max (ps)" "" $text info
  }

  set limit [expr {$skew_share * $period_ps}]
  set spread [expr {$maximum - $minimum}]
  row "$clock skew, max minus min (ps)" [format "at most %.1f" $limit] [format %.1f $spread] [bar [expr {$spread <= $limit}]]
  if {![dict exists $skews $clock setup\ skew] || ![dict exists $skews $clock target\ latency\ pin]} {
    row "$clock skew, timed paths (ps)" [format "at most %.1f" $limit] "no result from report_clock_skew" FAIL
    continue
  }
  set skew [expr {[dict get $skews $clock setup\ skew] - [dict get $skews $clock clock\ uncertainty]}]
  set target [dict get $skews $clock target\ latency\ pin]
  set target_pin [get_pins -quiet $target]
  if {$target_pin eq ""} {
    row "$clock skew, timed paths (ps)" [format "at most %.1f" $limit] "target pin $target not found" FAIL
    continue
  }
  set target_cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $target_pin]]]
  if {[string match */ICG* $target_cell]} {
    # A clock gate sits ahead of its registers in the tree, so the check on
    # its enable is no register pair, and its slack is judged by sign-off.
    # The register pairs are then judged by the spread above.
    row "$clock skew, timed paths (ps)" "" [format "%.1f, ends at clock gate %s; registers judged by the spread" $skew $target] info
  } else {
    row "$clock skew, timed paths (ps)" [format "at most %.1f" $limit] [format %.1f $skew] [bar [expr {abs($skew) <= $limit}]]
  }
}

finish
