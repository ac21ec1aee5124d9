# -----------------------------------------------------------------------------
# eco_hold_trim.tcl : hold cells no larger than the routed layout needs
# -----------------------------------------------------------------------------
# The repairs before routing choose hold cells on estimated wires and clocks,
# and mostly take the largest delay cell: each of the partition's lane pins
# into its register took an sg13g2_dlygate4sd3_1 (16.3 um2, 0.24 ns at the
# fast corner) where the extracted layout needs some tens of picoseconds
# (run layout_targets). eco_hold_trim gives every hold cell the smallest
# cell of ECO_HOLD_TRIM_CELLS, in order of area, that keeps the hold slack through
# it at the margin or above at both corners, and its setup slack no worse
# than the margin if it was above it. A smaller cell keeps the origin of
# the larger one, so the placement stays legal; the caller routes its nets
# again. Returns the names of the cells changed.
proc eco_hold_trim_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
proc eco_hold_trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}
proc eco_hold_trim {hold_margin setup_margin cells} {
  set db [ord::get_db]
  set choices {}
  foreach name $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "eco_hold_trim.tcl: no cell $name" }
    lappend choices [list $name [eco_hold_trim_area $master]]
  }
  set choices [lsort -real -index 1 $choices]
  set changed {}
  set saved 0.0
  set count 0
  report_worst_slack -min > /dev/null
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    set area [eco_hold_trim_area $master]
    set pin [eco_hold_trim_output $inst]
    if {$pin eq ""} continue
    incr count
    set setup_before [get_property $pin slack_max]
    set original [$master getName]
    set kept $original
    foreach choice $choices {
      lassign $choice name choice_area
      if {$choice_area >= $area - 1e-6 || $name eq $original} continue
      replace_cell [get_cells [$inst getName]] $name
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $hold_margin && ($setup >= $setup_margin || $setup >= $setup_before)} {
        set kept $name
        break
      }
      replace_cell [get_cells [$inst getName]] $original
    }
    if {$kept ne $original} {
      lappend changed [$inst getName]
      set saved [expr {$saved + $area - [eco_hold_trim_area [$db findMaster $kept]]}]
    }
  }
  puts [format "eco_hold_trim.tcl: %d of %d hold cells take a smaller cell, %.1f um2 less" [llength $changed] $count $saved]
  return $changed
}
