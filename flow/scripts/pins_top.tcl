# -----------------------------------------------------------------------------
# pins_top.tcl : block top pin placement
# -----------------------------------------------------------------------------
source $::env(PLAN_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
# South edge: each lane's pin straight below its partition pin
# -----------------------------------------------------------------------------
set part_master [$db findMaster $fp_part]
foreach slot $fp_parts {
  set part [lsearch -exact $fp_parts $slot]
  lassign $slot part_x part_y
  for {set lane 0} {$lane < 32} {incr lane} {
    set names [list "pix_valid\[$lane\]"]
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend names "pix_time\[[expr {12 * $lane + $bit}]\]"
    }
    foreach name $names {
      set box [[$part_master findMTerm $name] getBBox]
      regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
      set offset [expr {$bus eq "pix_valid" ? 32 * $part : 384 * $part}]
      set x [expr {$part_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name "$bus\[[expr {$bit + $offset}]\]" -layer Metal4 \
        -location [list [snap $x $track_x] $::die_bottom] -force_to_die_boundary
    }
  }
}

# Frame control and pix_busy in the channel between partitions 1 and 2
set gap_left  [expr {[lindex $fp_parts 1 0] + [lindex $fp_part_size 0]}]
set gap_right [lindex $fp_parts 2 0]
set control   [concat pix_row_valid [ports {pix_row\[*}] pix_sf_end pix_busy]
set step      [expr {3 * $track_x}]
set start     [snap [expr {($gap_left + $gap_right) / 2.0 - ([llength $control] - 1) * $step / 2.0}] $track_x]
place_run $control Metal4 south $start $step

# -----------------------------------------------------------------------------
# North edge: clocks, resets, depth link and AHB at the centre column
# -----------------------------------------------------------------------------
set north [concat clk hclk rst_n hresetn dl_valid dl_ready [ports {dl_data\[*}] \
  hsel hwrite hready [ports {haddr\[*}] [ports {htrans\[*}] [ports {hsize\[*}] [ports {hwdata\[*}] \
  [ports {hrdata\[*}] hreadyout hresp irq]
lassign $fp_centre centre_left centre_right
set north_step [snap [expr {($centre_right - $centre_left - 40.0) / [llength $north]}] $track_x]
place_run $north Metal4 north [snap [expr {$centre_left + 20.0}] $track_x] $north_step

# -----------------------------------------------------------------------------
# West and east edges: scan, beside the logic band
# -----------------------------------------------------------------------------
# The partitions' scan ports face the logic band, so the scan pins stand at
# its height. Partitions 0 and 1 take the west edge and partitions 2 and 3
# the east edge; the top's own chains enter west and leave east.
proc port_range {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
set top_chains [expr {[llength [ports {scan_in\[*}]] - 1}]
set west [concat scan_en test_mode [port_range scan_in 0 63] [port_range scan_out 0 63] \
  [port_range scan_in 128 $top_chains]]
set east [concat [port_range scan_in 64 127] [port_range scan_out 64 127] [port_range scan_out 128 $top_chains]]
set scan_step  [expr {2 * $track_y}]
set scan_start [snap [expr {[lindex $fp_parts 0 1] + [lindex $fp_part_size 1] + 6.0}] $track_y]
place_run $west Metal3 west $scan_start $scan_step
place_run $east Metal3 east $scan_start $scan_step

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
  error "pins_top.tcl: ports without a place: $loose"
}
