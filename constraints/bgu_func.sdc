# CLOCKS
set clk_period 943
# A faster speed grade gives its own core period, in ps, in BGU_CLK_PERIOD.
# Every port budget and bound below is a share of it.
if {[info exists ::env(BGU_CLK_PERIOD)]} {
  set clk_period $::env(BGU_CLK_PERIOD)
}
set hclk_period 2500

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# Functional mode shifts no chain.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so both resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# LOW-RESOLUTION PAIRS (clk, north)
set pair_budget [expr {0.40 * $clk_period}]
set pair_inputs [get_ports {pair_tvalid pair_tdata[*] pair_tlast pair_tuser}]
set_input_delay {*}$clk_reference -max $pair_budget $pair_inputs
set_input_delay {*}$clk_reference -min 0 $pair_inputs
set_output_delay {*}$clk_reference -max $pair_budget [get_ports pair_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports pair_tready]

# FULL-RESOLUTION PIXELS (clk, west)
set pixel_budget [expr {0.45 * $clk_period}]
set pixel_inputs [get_ports {pixel_tvalid pixel_tdata[*] pixel_tlast pixel_tuser}]
set_input_delay {*}$clk_reference -max $pixel_budget $pixel_inputs
set_input_delay {*}$clk_reference -min 0 $pixel_inputs
set_output_delay {*}$clk_reference -max $pixel_budget [get_ports pixel_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports pixel_tready]

# SLICED PIXELS (clk, east)
set sliced_budget [expr {0.65 * $clk_period}]
set sliced_outputs [get_ports {sliced_tvalid sliced_tdata[*] sliced_tlast sliced_tuser}]
set_input_delay {*}$clk_reference -max $sliced_budget [get_ports sliced_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports sliced_tready]
set_output_delay {*}$clk_reference -max $sliced_budget $sliced_outputs
set_output_delay {*}$clk_reference -min 0 $sliced_outputs

# AHB-LITE REGISTERS (hclk, south)
set ahb_budget [expr {0.50 * $hclk_period}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$hclk_reference -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# SCAN (both clocks, south)
# Chains 0 to 6 shift on clk and chain 7 on hclk.
set scan_clk_budget [expr {0.40 * $clk_period}]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max $scan_clk_budget $scan_clk_inputs
set_input_delay {*}$clk_reference -min 0 $scan_clk_inputs
set_output_delay {*}$clk_reference -max $scan_clk_budget $scan_clk_outputs
set_output_delay {*}$clk_reference -min 0 $scan_clk_outputs

set scan_hclk_budget [expr {0.40 * $hclk_period}]
set_input_delay {*}$hclk_reference -max $scan_hclk_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_reference -max $scan_hclk_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[7]}]

# The scan controls reach both domains, so they are timed against both clocks.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_reference -max $scan_clk_budget $scan_controls
set_input_delay {*}$clk_reference -min 0 $scan_controls
set_input_delay {*}$hclk_reference -max $scan_hclk_budget -add_delay $scan_controls
set_input_delay {*}$hclk_reference -min 0 -add_delay $scan_controls

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous and meet only in bgu_cdc, at two-flop
# synchronizers and at the configuration capture that waits for a
# synchronized request. Each direction is bounded by one clk period, without
# clock latency, so that the captured bus settles well inside the two cycles
# of the request synchronizer. Hold between the two clocks is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# The core reset is asserted and released at any time and reaches only its
# reset synchronizer, which absorbs a release close to a clock edge. The wire
# is bounded by one period, and removal is left to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# The fabric reset is released on an hclk edge, as AHB-Lite requires, and
# the address-phase registers take it as a synchronous reset, so it is timed
# with the other AHB-Lite inputs.
set_input_delay {*}$hclk_reference -max $ahb_budget [get_ports hresetn]
set_input_delay {*}$hclk_reference -min 0 [get_ports hresetn]
