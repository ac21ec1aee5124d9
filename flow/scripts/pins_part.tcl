# -----------------------------------------------------------------------------
# pins_part.tcl : partition pin placement
# -----------------------------------------------------------------------------
source $::env(PLAN_TCL)

set block [ord::get_db_block]
lassign $fp_die  ::die_left ::die_bottom ::die_right ::die_top
lassign $fp_core core_left core_bottom core_right core_top

set track_x 0.48
set track_y 0.42

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Pins of one group from a start point, a fixed step apart along an edge.
# Hooks run inside a procedure, so the die edges are global.
proc place_run {names layer edge start step} {
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position $::die_bottom] }
      north { set location [list $position $::die_top] }
      west  { set location [list $::die_left $position] }
      east  { set location [list $::die_right $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# -----------------------------------------------------------------------------
# South edge: 32 lanes in column order, frame control in the middle
# -----------------------------------------------------------------------------
set lane_step [expr {3 * $track_x}]
set slots     33
set slot_w    [expr {($core_right - $core_left) / $slots}]

set control [concat pix_row_valid [ports {pix_row\[*}] pix_sf_end pix_open [ports {pix_issue\[*}]]
for {set slot 0} {$slot < $slots} {incr slot} {
  if {$slot == 16} {
    set names $control
  } else {
    set lane  [expr {$slot < 16 ? $slot : $slot - 1}]
    set names [list "pix_valid\[$lane\]"]
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend names "pix_time\[[expr {12 * $lane + $bit}]\]"
    }
  }
  set span  [expr {([llength $names] - 1) * $lane_step}]
  set start [snap [expr {$core_left + ($slot + 0.5) * $slot_w - $span / 2}] $track_x]
  place_run $names Metal4 south $start $lane_step
}

# -----------------------------------------------------------------------------
# North edge: clock over the side channel, then test, configuration, sweep,
# statistics and scan outputs
# -----------------------------------------------------------------------------
# Every port but the lanes faces the top's logic band. The clock enters over
# the side channel, and the long run down to the front region is buffered
# inside the partition. Scan inputs sit at the west end and outputs at the
# east end, as the chains run west to east.
set clock_x [snap [expr {($core_left + $fp_west_edge) / 2.0}] $track_x]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $::die_top] -force_to_die_boundary

set north [concat [ports {scan_in\[*}] rst_n scan_en test_mode [ports cfg_*] [ports pk_*] [ports st_*] \
  [ports {scan_out\[*}]]
set north_left [expr {$fp_west_edge + 10.0}]
set north_step [snap [expr {($core_right - $north_left - 10.0) / [llength $north]}] $track_x]
place_run $north Metal4 north [snap $north_left $track_x] $north_step

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
set loose {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins_part.tcl: ports without a place: $loose"
}
