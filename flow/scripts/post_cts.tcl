# -----------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and timing repaired after it.

source flow/scripts/read_constraints.tcl
read_constraints $::env(HIST_SDC)

if {[info exists ::env(CLOCK_ROOT_PORTS)]} {
  source flow/scripts/clock_root.tcl
}
if {[info exists ::env(CLOCK_TRUNK_PORT)]} {
  source flow/scripts/clock_trunk.tcl

  # The port budgets count from the mean arrival on the tree as it now is
  read_constraints $::env(HIST_SDC)
}
source flow/scripts/reset_tree.tcl
source constraints/clock_ndr.tcl

# Room for the wide rule at the pins of trunk nets
if {[info exists ::env(CLOCK_TRUNK_PADDING)]} {
  set padded [dict create]
  foreach name $trunk_names {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set padded [[$iterm getInst] getName] 1
    }
  }
  # The root stays below the pin, as clock_root.tcl put it
  foreach iterm [[[$block findBTerm $::env(CLOCK_TRUNK_PORT)] getNet] getITerms] {
    dict unset padded [[$iterm getInst] getName]
  }
  set_placement_padding -instances [get_cells [dict keys $padded]] \
    -left $::env(CLOCK_TRUNK_PADDING) -right $::env(CLOCK_TRUNK_PADDING)
  puts "post_cts.tcl: [dict size $padded] trunk cells padded by $::env(CLOCK_TRUNK_PADDING) sites"
}
estimate_parasitics -placement
read_constraints $::env(HIST_SDC)

repair_timing_helper
detailed_placement

# Function cells that the repair moved beyond the spares' reach get a group
# (flow/scripts/spare_reach.tcl)
if {[info exists ::env(SPARE_TOPUP_UM)] && $::env(SPARE_TOPUP_UM) ne ""} {
  source flow/scripts/spare_reach.tcl
  spare_reach_repair cts $::env(RESULTS_DIR) 1
}

# The whole-clock stages and taps stay where they now stand
if {[info exists ::env(CLOCK_TRUNK_PORT)]} {
  foreach inst $trunk_fixed {
    $inst setPlacementStatus FIRM
  }
  puts "post_cts.tcl: [llength $trunk_fixed] whole-clock stages and taps fixed in place"
}
