# ime constraints (ps, fF)

# Mode and periods
# IME_MODE selects func, shift or flow. The flow mode leaves scan_mode and
# scan_en free at functional periods, so that repair sees shift paths too.
set mode func
if {[info exists ::env(IME_MODE)]} {
  set mode $::env(IME_MODE)
}
set clk_period 892.8
if {[info exists ::env(IME_CLK_PERIOD)]} {
  set clk_period $::env(IME_CLK_PERIOD)
}
set hclk_period 2500.0
set clk_setup_margin 26.8
set hclk_setup_margin 75.0
if {$mode eq "shift"} {
  set clk_period 10000.0
  set hclk_period 10000.0
  set clk_setup_margin 300.0
  set hclk_setup_margin 300.0
}

# Core clock
# The stepping keeps the base's 26.8 ps of setup uncertainty.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_margin [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Scan mode and enable
# Both are static in each sign-off mode: 0 in func and 1 in shift, where the
# reset synchronizers are bypassed and every scan flop shifts.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM timing view
# fakeram7_64x256 has a typical view only, so its arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Pixel stream and predictor
set stream_in [get_ports {pix_tdata[*] pix_tdest pix_tuser pix_tlast pix_tvalid pred_data[*] pred_valid}]
set stream_out [get_ports {pix_tready pred_ready}]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out

# Results
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_data[*] res_valid}]

# AHB-Lite
# ahb_hresetn is released on an hclk edge, so it is timed as an AHB input.
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max [expr {0.50 * $hclk_period}] $ahb_in
set_input_delay {*}$fabric_clock -min 0.0 $ahb_in
set_output_delay {*}$fabric_clock -max [expr {0.50 * $hclk_period}] $ahb_out
set_output_delay {*}$fabric_clock -min 0.0 $ahb_out

# Scan ports
# Chains 0 to 14 run on clk and chain 15 on hclk. The tester gets half of
# the period on either side.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_clock -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]

# Core reset
# rst_n is asynchronous and only a two-flop synchronizer on clk samples it,
# so the ports and the core change at clk edges. One core period bounds the
# wire to the first flop, and no hold check applies to it.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every crossing is a two-flop synchronizer or a bus that the request and
# acknowledge handshake holds stable for at least two cycles of the receiving
# clock. One core period bounds each crossing, so the data settles before
# the synchronized request can select it. Hold is not checked between
# unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
