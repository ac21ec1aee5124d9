# -----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of the partition
# -----------------------------------------------------------------------------
# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC has no driving cells, which the model would
# otherwise count into every arc. A routed partition is timed on its
# extracted wires with its clock tree, so the view carries the tree's
# latency.

set ::sdc_no_drivers 1
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc constraints/hist_part_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/extract_corners.tcl

# The routed layout's nominal parasitics, with the corner's factor
if {$routed} {
  set_propagated_clock [all_clocks]
  read_scaled_spef $::env(VIEW_SPEF) $::env(VIEW_DIR)/$::env(VIEW_CORNER).spef \
    [dict get $::rc_views $::env(VIEW_CORNER)]
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hist_part_$::env(VIEW_CORNER) $::env(VIEW_DIR)/hist_part_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hist_part.lef
}
