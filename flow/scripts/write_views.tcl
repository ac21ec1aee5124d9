# -----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of a placed partition
# -----------------------------------------------------------------------------
# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC has no driving cells, which the model would
# otherwise count into every arc.

set ::sdc_no_drivers 1
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc constraints/hist_part_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hist_part_$::env(VIEW_CORNER) $::env(VIEW_DIR)/hist_part_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hist_part.lef
}
