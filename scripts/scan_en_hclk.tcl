# -----------------------------------------------------------------------------
# scan_en_hclk.tcl : scan_en hold window at the hclk flops, shift mode
# -----------------------------------------------------------------------------
# The clk-to-hclk false path takes scan_en's hold check into the hclk flops,
# so the tester holds scan_en itself. This reports, at each corner, the
# shortest scan_en path to an hclk flop's scan enable, the latest hclk
# arrival there with the flop's hold time, and their difference: the time
# that scan_en must stay still at its pin after each hclk edge at the hclk
# pin. Sign-off's netlist and parasitics of the top are read.
set top_dir [expr {[info exists ::env(SCAN_EN_TOP_DIR)] ? $::env(SCAN_EN_TOP_DIR) : "build/signoff/hist_top"}]
set part_lib_dir [expr {[info exists ::env(SCAN_EN_PART_VIEWS)] ? $::env(SCAN_EN_PART_VIEWS) : "build/hist_part/views"}]
set out [expr {[info exists ::env(SCAN_EN_REPORT)] ? $::env(SCAN_EN_REPORT) : "build/scan_en_hclk.rpt"}]
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

set stream [open $out w]
foreach {corner cells sram_corner spef} [list \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C slow_1p08V_125C \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C fast_1p32V_m40C] {
  sta::clear_sta
  read_liberty $cells
  read_liberty ${sram}_$sram_corner.lib
  read_liberty $part_lib_dir/hist_part_shift_$corner.lib
  read_verilog $top_dir/layout/final.v
  link_design hist_top
  read_spef $top_dir/parasitics/$spef.spef
  read_sdc constraints/hist_top_shift.sdc
  source constraints/grade.tcl
  set_propagated_clock [all_clocks]

  set flops [all_registers -clock hclk -edge_triggered]
  set enables [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SCE"]
  if {![llength $enables]} { error "scan_en_hclk.tcl: no hclk flop with a scan enable" }
  set shortest ""
  foreach pin $enables {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min -unconstrained -group_path_count 1]
    if {![llength $paths]} continue
    set delay [[lindex $paths 0] data_arrival_time]
    if {$shortest eq "" || $delay < [lindex $shortest 0]} { set shortest [list $delay [get_full_name $pin]] }
  }
  if {$shortest eq ""} { error "scan_en_hclk.tcl: scan_en reaches no hclk flop" }
  set latest ""
  foreach pin [get_pins -of_objects $flops -filter "is_clock"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path in {NULL ""}} continue
    set arrival [$path arrival]
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  lassign $shortest delay enable
  lassign $latest arrival clock_pin
  set line [format "%s: scan_en to %s at least %.3f ns; hclk at %s at most %.3f ns; window %.3f ns after each hclk edge at the pin, before the flop's hold time" \
    $corner $enable [expr {$delay * 1e9}] $clock_pin [expr {$arrival * 1e9}] [expr {($arrival - $delay) * 1e9}]]
  puts $stream $line
  puts "scan_en_hclk.tcl: $line"
}
close $stream
