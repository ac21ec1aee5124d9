# -----------------------------------------------------------------------------
# hist_top.sdc : block top constraints shared by all modes
# -----------------------------------------------------------------------------
# The mode file sets sdc_mode (func or shift), clk_period and hclk_period
# before sourcing this file. The layout flow sets sdc_scan_free.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]

# test_mode is a static pin, so it has no input budget. Functional mode holds
# the clock-gate test enables and the reset synchroniser bypass off, shift
# mode holds them on.
set_case_analysis $test_value [get_ports test_mode]

# Shift mode times scan_en as a signal at the shift clock, and the layout
# flow leaves it free at the functional period too, so that shift paths get
# hold repair. Functional mode holds the scan muxes off.
if {$sdc_mode eq "func" && ![info exists ::sdc_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
set_max_transition 1.0 [current_design]
set_max_transition 0.4 -clock_path [get_clocks {clk hclk}]
set_max_fanout     8   [current_design]

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_launch  [at_mean_arrival clk]
set hclk_launch [at_mean_arrival hclk]

set hclk_scan_bits {142 143}
set clk_scan_in    {}
set clk_scan_out   {}
set hclk_scan_in   {}
set hclk_scan_out  {}
for {set bit 0} {$bit < 144} {incr bit} {
  if {$bit in $hclk_scan_bits} {
    lappend hclk_scan_in  scan_in\[$bit\]
    lappend hclk_scan_out scan_out\[$bit\]
  } else {
    lappend clk_scan_in   scan_in\[$bit\]
    lappend clk_scan_out  scan_out\[$bit\]
  }
}

set front_inputs   [get_ports {pix_row_valid pix_row[*] pix_sf_end pix_valid[*] pix_time[*]}]
set front_outputs  [get_ports pix_busy]
set link_inputs    [get_ports dl_ready]
set link_outputs   [get_ports {dl_valid dl_data[*]}]
set ahb_inputs     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs    [get_ports {hrdata[*] hreadyout hresp irq}]
set clk_test_in    [get_ports [concat scan_en $clk_scan_in]]
set clk_test_out   [get_ports $clk_scan_out]
set hclk_test_in   [get_ports $hclk_scan_in]
set hclk_test_out  [get_ports $hclk_scan_out]

# Front end
set_input_delay  {*}$clk_launch  -max 3.5 $front_inputs
set_input_delay  {*}$clk_launch  -min 0.0 $front_inputs
set_output_delay {*}$clk_launch  -max 4.3 $front_outputs
set_output_delay {*}$clk_launch  -min 0.0 $front_outputs

# Depth link
set_input_delay  {*}$clk_launch  -max 3.5 $link_inputs
set_input_delay  {*}$clk_launch  -min 0.0 $link_inputs
set_output_delay {*}$clk_launch  -max 4.3 $link_outputs
set_output_delay {*}$clk_launch  -min 0.0 $link_outputs

# AHB-Lite, with hresetn released on an hclk edge
set_input_delay  {*}$hclk_launch -max 9.0 $ahb_inputs
set_input_delay  {*}$hclk_launch -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_launch -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_launch -min 0.0 $ahb_outputs

# Test. The scan outputs carry nothing in functional mode, where the chains of
# the west partitions cross the whole die, so there they get 1 ns.
set scan_out_max [expr {$sdc_mode eq "shift" ? 4.3 : 1.0}]
set_input_delay  {*}$clk_launch  -max 3.5 $clk_test_in
set_input_delay  {*}$clk_launch  -min 0.0 $clk_test_in
set_output_delay {*}$clk_launch  -max $scan_out_max $clk_test_out
set_output_delay {*}$clk_launch  -min 0.0 $clk_test_out
set_input_delay  {*}$hclk_launch -max 3.5 $hclk_test_in
set_input_delay  {*}$hclk_launch -min 0.0 $hclk_test_in
set_output_delay {*}$hclk_launch -max $scan_out_max $hclk_test_out
set_output_delay {*}$hclk_launch -min 0.0 $hclk_test_out

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------
# rst_n has no clock. Its assertion is bounded to one clk period so that every
# reset pin sees it in the same cycle. Removal is not timed because the
# synchroniser releases the reset.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# clk and hclk are asynchronous. The handshake holds its payload stable until
# the synchronised request or acknowledge arrives, so each crossing is bounded
# to less than one clk period and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en is no handshake: the tester sets it up to the edges of both
# clocks, and its budget counts from clk. Into the hclk flops it is bounded
# by one hclk period instead, with its 3.5 ns input delay, which is the
# 40 ns shift clock in shift mode. It reaches them once the scan flops are
# in, after the floorplan.
if {[llength [get_cells -quiet -filter {ref_name =~ sg13g2_sdf*} *]]} {
  set_max_delay $hclk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
}
