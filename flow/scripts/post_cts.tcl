# -----------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and timing repaired after it.

set ::clock_tree_built 1
read_sdc $::env(HIST_SDC)
source constraints/grade.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_ROOT_PORTS)]} {
  source flow/scripts/clock_root.tcl
}
source flow/scripts/reset_tree.tcl
source constraints/clock_ndr.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
