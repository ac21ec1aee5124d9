# -----------------------------------------------------------------------------
# eco_skew.tcl : the partition's clock skew on the routed wires
# -----------------------------------------------------------------------------
# The tree is built on placement estimates, and the subtrees of the bank and
# north channels hang on a tap that is chosen on them too (flow/scripts/
# clock_trunk.tcl). On the routed wires whole branches can arrive early or
# late against the rest, the tap's among them (run layout_targets).
# eco_skew_repair brings the latest register arrivals at the slow corner, where the
# specification's skew budget holds, together by sizing the tree's own
# buffers and inverters, one step of drive at a time: a cell that carries
# the latest register but not the earliest takes the next stronger cell, or
# one that carries the earliest but not the latest the next weaker one. Of
# these steps the one that narrows the spread most is taken, while it narrows
# it by more than ECO_SKEW_STEP_NS, the clock slew limit holds, and the
# worst setup slack stays at the smaller of its value before and
# SETUP_FLOOR: a step moves the registers against the SRAMs, whose read path
# binds. A cell that carries both registers, the whole-clock stages among
# them, is left alone, as are clock gates; a cell fixed in place (the trunk
# and the tap) takes only a cell no wider than its own, which keeps its
# place legal. The port budgets count from the registers' mean clock
# arrival, which each step moves, so the SDC is read again after every step
# (eco_skew_read_sdc) and the setup slack of the port paths is judged
# against the mean as it then is. The caller routes the resized cells' nets
# again.

set ::eco_skew_drives {1 2 4 8 16}

# The SDC again, with the grade, on the clock tree as it now is
# (flow/scripts/read_constraints.tcl)
proc eco_skew_read_sdc {} {
  read_constraints $::env(ECO_SDC)
}

# Register clock pins, clock gates and SRAMs aside, each with its instance
proc eco_skew_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
    lappend sinks [list $pin $inst]
  }
  if {[llength $sinks] < 100} { error "eco_skew.tcl: only [llength $sinks] register clock pins" }
  return $sinks
}

# Latest arrival (ns) at each sink; the spread and the earliest and latest
proc eco_skew_state {sinks} {
  report_worst_slack -max > /dev/null
  set low ""
  set high ""
  foreach sink $sinks {
    lassign $sink pin inst
    set arrival [expr {[lindex [[lindex [$pin vertices] end] arrival_delays rise max] 0] * 1e9}]
    if {abs($arrival) > 1e3} { error "eco_skew.tcl: [$inst getName] has no clock arrival" }
    if {$low eq "" || $arrival < [lindex $low 0]} { set low [list $arrival $inst] }
    if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival $inst] }
  }
  return [list [expr {[lindex $high 0] - [lindex $low 0]}] $low $high]
}

# The tree's cells from a register's clock pin up to the clock port
proc eco_skew_ancestors {inst} {
  set chain {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    lappend chain $driver
    set iterm "NULL"
    foreach name {A CLK} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
  }
  return $chain
}

# The next drive of a buffer or inverter in a direction (+1 or -1), or ""
proc eco_skew_next {inst step} {
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] - kind drive]} { return "" }
  set at [lsearch -exact $::eco_skew_drives $drive]
  if {$at < 0} { return "" }
  set next [lindex $::eco_skew_drives [expr {$at + $step}]]
  if {$next eq "" || [expr {$at + $step}] < 0} { return "" }
  set master [[ord::get_db] findMaster sg13g2_${kind}_$next]
  if {$master eq "NULL"} { return "" }
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && [$master getWidth] > [[$inst getMaster] getWidth]} { return "" }
  return sg13g2_${kind}_$next
}

proc eco_skew_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Returns the resized cells' names
proc eco_skew_repair {label sinks rounds step_ns slew_limit setup_floor} {
  set state [eco_skew_state $sinks]
  set first [lindex $state 0]
  eco_skew_read_sdc
  set state [eco_skew_state $sinks]
  set setup_start [expr {[sta::worst_slack_cmd max] * 1e9}]
  set setup_guard [expr {min($setup_start, $setup_floor)}]
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign $state spread low high
    set early [eco_skew_ancestors [lindex $low 1]]
    set late  [eco_skew_ancestors [lindex $high 1]]
    set candidates {}
    foreach inst $late {
      if {$inst in $early} continue
      set cell [eco_skew_next $inst 1]
      if {$cell ne ""} { lappend candidates [list $inst $cell] }
    }
    foreach inst $early {
      if {$inst in $late} continue
      set cell [eco_skew_next $inst -1]
      if {$cell ne ""} { lappend candidates [list $inst $cell] }
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate inst cell
      set before [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] $cell
      eco_skew_read_sdc
      set trial [eco_skew_state $sinks]
      set slew [eco_skew_slew $inst]
      set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
      replace_cell [get_cells [$inst getName]] $before
      if {$slew > $slew_limit || $setup < $setup_guard} continue
      if {$best eq "" || [lindex $trial 0] < [lindex $best 2]} {
        set best [list $inst $cell [lindex $trial 0] $before]
      }
    }
    if {$best eq "" || [lindex $best 2] >= $spread - $step_ns} break
    lassign $best inst cell new before
    replace_cell [get_cells [$inst getName]] $cell
    eco_skew_read_sdc
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    if {[$inst getName] ni $resized} { lappend resized [$inst getName] }
    puts [format "eco_skew.tcl: %s, round %d, %s %s to %s, spread %.3f to %.3f ns" $label $round [$inst getName] $before $cell $spread $new]
    set state [eco_skew_state $sinks]
  }
  # The budgets of the tree as it is left
  eco_skew_read_sdc
  set state [eco_skew_state $sinks]
  lassign $state spread low high
  puts [format "eco_skew.tcl: %s, setup %.3f ns (%.3f ns before)" $label [expr {[sta::worst_slack_cmd max] * 1e9}] $setup_start]
  puts [format "eco_skew.tcl: %s, spread %.3f ns (%.3f before), earliest %s %.3f ns, latest %s %.3f ns, %d cells resized" \
          $label $spread $first [[lindex $low 1] getName] [lindex $low 0] [[lindex $high 1] getName] [lindex $high 0] [llength $resized]]
  return $resized
}
