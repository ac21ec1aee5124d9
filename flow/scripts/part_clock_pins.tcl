# -----------------------------------------------------------------------------
# part_clock_pins.tcl : balanced tree for the partition clock pins
# -----------------------------------------------------------------------------
# The tree builder hangs the four partition clock pins on two leaf buffers,
# and the wires from its root to those two differ by a few hundred microns,
# which put the pins 0.29 ns apart at the slow corner once routed. The pins
# are given an H-shaped tree of their own here, before timing repair: a root
# buffer midway between the outer pins, fed from the clock port's net, and
# one buffer midway between each pair. That is as many stages as the tree
# builder's path had, so the pins keep their balance with the top's
# registers.

set block    [ord::get_db_block]
set buffer   [[ord::get_db] findMaster sg13g2_buf_16]
set dbu      [$block getDbUnitsPerMicron]
set height   [expr {20 * $dbu}]

# Partition clock pins, west to east
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_part"} {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 4} {
  error "part_clock_pins.tcl: found [llength $pins] partition clock pins, expected 4"
}

# The clock port's own net feeds the root, as it feeds the tree builder's
set source [[$block findBTerm clk] getNet]

proc add_buffer {block buffer name x y input} {
  set inst   [odb::dbInst_create $block $buffer $name]
  set width  [$buffer getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Root and pair buffers, just north of the partitions
set north   [expr {[lindex $pins 0 1] + $height}]
set west    [lindex $pins 0 0]
set east    [lindex $pins 3 0]
set trunk   [add_buffer $block $buffer clkbuf_part_root [expr {($west + $east) / 2}] $north $source]

set old_nets {}
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set x      [expr {([lindex $pins $first 0] + [lindex $pins $second 0]) / 2}]
  set branch [add_buffer $block $buffer clkbuf_part_$side $x $north $trunk]
  foreach index $pair {
    set iterm [lindex $pins $index 2]
    set old   [$iterm getNet]
    if {$old ne "NULL" && [lsearch -exact $old_nets [$old getName]] < 0} {
      lappend old_nets [$old getName]
    }
    $iterm disconnect
    $iterm connect $branch
  }
}

# The tree builder's buffers that drove only the pins now drive nothing:
# remove each, and its output net, and go up the tree while a net is left
# with no load
proc remove_unloaded {block name} {
  while {1} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTerms] ne ""} {
      return
    }
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input [[$driver findITerm A] getNet]
    puts "part_clock_pins.tcl: removed [$driver getName], which drove nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set name [$input getName]
  }
}

foreach name $old_nets {
  remove_unloaded $block $name
}

# Balance against the top's own sinks. The tree builder balances the top's
# registers to the partition pins plus the partitions' own clock latency,
# which the clock gates of the partition lengthen, and the H tree above
# reaches the pins sooner than the builder's path did. Buffer stages go in
# ahead of the root, as many as bring the partitions' mean leaf arrival (the
# four pins' mean plus the partition's own mean leaf arrival, from its final
# report) nearest the middle of the top sinks' latest arrivals, timed on
# this placement; the routed repair then picks the root and pair drives
# on the extracted layout.
proc part_pin_late {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path in {NULL ""}} { return "" }
  return [expr {[$path arrival] * 1e9}]
}
proc part_pin_stages {block source count} {
  set root  [$block findInst clkbuf_part_root]
  set input [[$root findITerm A] getNet]
  # Take out the stages of the last try
  set index 0
  while {[set inst [$block findInst clkbuf_part_stage$index]] ne "NULL"} {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr index
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $source
  set cell  [[ord::get_db] findMaster $::env(PART_PIN_STAGE_CELL)]
  lassign [$root getLocation] x y
  set input $source
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $cell clkbuf_part_stage$index]
    $inst setLocation [expr {$x - ($index + 1) * [$cell getWidth]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clkbuf_part_stage${index}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    set input $output
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $input
}
if {[info exists ::env(PART_LEAF_MEAN)] && $::env(PART_LEAF_MEAN) ne ""} {
  set stream [open $::env(PART_LEAF_MEAN)]
  set fields [split [string trim [read $stream]]]
  close $stream
  if {[lindex $fields 0] ne "clk" || ![string is double -strict [lindex $fields 1]]} {
    error "part_clock_pins.tcl: cannot read $::env(PART_LEAF_MEAN)"
  }
  set leaf_mean [lindex $fields 1]
  set_propagated_clock [all_clocks]
  source constraints/grade.tcl
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set top_lates {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match u_part* [get_full_name $pin]]} continue
    set late [part_pin_late $pin]
    if {$late ne ""} { lappend top_lates $late }
  }
  if {[llength $top_lates] < 10} {
    error "part_clock_pins.tcl: only [llength $top_lates] top clock sinks have an arrival"
  }
  set top_min [tcl::mathfunc::min {*}$top_lates]
  set top_max [tcl::mathfunc::max {*}$top_lates]
  set best_count 0
  set best_offset 1e9
  for {set count 0} {$count <= $::env(PART_PIN_STAGES_MAX)} {incr count} {
    part_pin_stages $block $source $count
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set arrivals [lmap name {u_part0/clk u_part1/clk u_part2/clk u_part3/clk} {part_pin_late [get_pins $name]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + $leaf_mean}]
    set offset [expr {max(abs($top_max - $mean), abs($mean - $top_min))}]
    puts [format "part_clock_pins.tcl: %d stages, partition pins %s ns, partitions' mean leaf arrival %.3f ns, top sinks %.3f to %.3f ns, farthest %.3f ns" \
            $count [lmap a $arrivals {format %.3f $a}] $mean $top_min $top_max $offset]
    if {$offset < $best_offset - 0.005} {
      set best_count $count
      set best_offset $offset
    }
  }
  part_pin_stages $block $source $best_count
  estimate_parasitics -placement
  puts [format "part_clock_pins.tcl: %d stages of %s ahead of clkbuf_part_root, top sinks within %.3f ns of the partitions' mean leaf arrival (placement estimate)" \
          $best_count $::env(PART_PIN_STAGE_CELL) $best_offset]
}

global_connect
puts "part_clock_pins.tcl: partition clock pins on clkbuf_part_root, fed from [$source getName]"
