# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR SDC_FILE MACRO_LIBS MACRO_LEFS BOXES RTL..
# MACRO_LIBS, MACRO_LEFS and BOXES are Tcl lists; RTL files come last.

lassign $argv top out_dir sdc_file macro_libs macro_lefs boxes
set rtl_files [lrange $argv 6 end]

set platform $::env(PLATFORM_DIR)
set threads  [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

file mkdir $out_dir
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries, slow corner; macros last
# -----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Scan twins are swapped in after the floorplan, so synthesis keeps to plain
# flops. The platform bars the rest.
set_dont_use -quiet {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file
source constraints/grade.tcl

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

report_results
report_results                    > $out_dir/results.rpt
report_cell_usage -flat           > $out_dir/cells.rpt
report_checks -path_count 20      > $out_dir/timing.rpt
report_check_types -violators     > $out_dir/limits.rpt
