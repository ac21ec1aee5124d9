# -----------------------------------------------------------------------------
# eco_hold.tcl : setup and hold repair on the routed layout
# -----------------------------------------------------------------------------
# The flow repairs on estimated wires. This stage repairs what the extracted
# layout still misses, each corner with sign-off's wire values, and routes
# the changed nets again with the clock trunk rules.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source constraints/grade.tcl
set_propagated_clock [all_clocks]
source flow/scripts/corner_rc.tcl
source flow/scripts/extract_corners.tcl
source flow/scripts/fastroute.tcl
extract_corners $::env(ECO_DIR)/before

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
puts "eco_hold.tcl: before, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
# The partitions' clock pins against the top's own sinks: the root of the
# partition pins' tree (flow/scripts/part_clock_pins.tcl) may take another
# drive, which moves the four pins together; its nets are routed again below.
# Each candidate drive is timed on this layout; the partitions' mean leaf
# arrival is the mean of the four pins' arrivals plus the partition's own
# mean leaf arrival from its clock pin. The drive whose mean lies nearest the
# middle of the top's own sinks (latest arrivals, slow corner) is kept.
set ::eco_clock_resized {}
if {[info exists ::env(ECO_PART_ROOT_CELLS)] && $::env(ECO_PART_ROOT_CELLS) ne ""} {
  proc eco_late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path in {NULL ""}} { return "" }
    return [expr {[$path arrival] * 1e9}]
  }
  set leaf_file $::env(ECO_PART_LEAF_MEAN)
  if {![file exists $leaf_file]} {
    error "eco_hold.tcl: no partition leaf arrival $leaf_file"
  }
  set stream [open $leaf_file]
  set fields [split [string trim [read $stream]]]
  close $stream
  if {[lindex $fields 0] ne "clk" || ![string is double -strict [lindex $fields 1]]} {
    error "eco_hold.tcl: cannot read $leaf_file"
  }
  set leaf_mean [lindex $fields 1]

  report_worst_slack -max > /dev/null
  set top_lates {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match u_part* [get_full_name $pin]]} continue
    set late [eco_late_arrival $pin]
    if {$late ne ""} { lappend top_lates $late }
  }

  if {[llength $top_lates] < 10} {
    error "eco_hold.tcl: only [llength $top_lates] top clock sinks have an arrival"
  }
  set top_min [tcl::mathfunc::min {*}$top_lates]
  set top_max [tcl::mathfunc::max {*}$top_lates]

  # Stages ahead of the root first: the clock tree stage counted them on
  # placement estimates, and the routed top sinks may have moved since. A
  # stage goes in (or out) next to the root while that brings the mean
  # nearer the middle of the top's sinks; only the stages' own short nets
  # change.
  proc eco_part_mean {pins leaf_mean} {
    report_worst_slack -max > /dev/null
    set arrivals [lmap pin $pins {eco_late_arrival [get_pins $pin]}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + $leaf_mean}]
  }
  proc eco_last_stage {} {
    set net [[[[ord::get_db_block] findInst clkbuf_part_root] findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_part_stage* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  proc eco_stage_count {} {
    set count 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match clkbuf_part_stage* [$inst getName]]} { incr count }
    }
    return $count
  }
  proc eco_add_stage {} {
    set block [ord::get_db_block]
    set root  [$block findInst clkbuf_part_root]
    set cell  [[ord::get_db] findMaster $::env(ECO_PART_STAGE_CELL)]
    set index 0
    while {[$block findInst clkbuf_part_stage$index] ne "NULL"} { incr index }
    set input [[$root findITerm A] getNet]
    lassign [$root getLocation] x y
    set inst [odb::dbInst_create $block $cell clkbuf_part_stage$index]
    $inst setLocation [expr {$x - ([eco_stage_count] + 1) * [$cell getWidth]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clkbuf_part_stage${index}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    [$root findITerm A] disconnect
    [$root findITerm A] connect $output
  }
  proc eco_remove_stage {} {
    set stage [eco_last_stage]
    if {$stage eq ""} { return 0 }
    set root  [[ord::get_db_block] findInst clkbuf_part_root]
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $input
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return 1
  }
  set pins {u_part0/clk u_part1/clk u_part2/clk u_part3/clk}
  set middle [expr {($top_min + $top_max) / 2.0}]
  set stages_before [eco_stage_count]
  set mean [eco_part_mean $pins $leaf_mean]
  if {$mean < $middle} {
    while {[eco_stage_count] < $::env(ECO_PART_STAGES_MAX)} {
      eco_add_stage
      set next [eco_part_mean $pins $leaf_mean]
      if {abs($next - $middle) >= abs($mean - $middle)} {
        eco_remove_stage
        break
      }
      set mean $next
    }
  } else {
    while {[eco_last_stage] ne ""} {
      eco_remove_stage
      set next [eco_part_mean $pins $leaf_mean]
      if {abs($next - $middle) >= abs($mean - $middle)} {
        eco_add_stage
        break
      }
      set mean $next
    }
  }
  set mean [eco_part_mean $pins $leaf_mean]
  puts [format "eco_hold.tcl: %d stages ahead of clkbuf_part_root (%d from the clock tree stage), partitions' mean leaf arrival %.3f ns, top sinks %.3f to %.3f ns" \
          [eco_stage_count] $stages_before $mean $top_min $top_max]

  # Root and pair drives together; a pair of drives whose clock nets break
  # the clock slew limit less the margin is not taken.
  set clock_slew_limit [expr {$::env(ECO_CLOCK_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  proc eco_tree_slew {names} {
    set worst 0.0
    foreach name $names {
      set net [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
      foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    return $worst
  }
  set tree {clkbuf_part_root clkbuf_part_west clkbuf_part_east}
  set masters [lmap name $tree {get_property [get_cells $name] ref_name}]
  set best ""
  set best_offset 1e9
  foreach cell $::env(ECO_PART_ROOT_CELLS) {
    foreach pair $::env(ECO_PART_PAIR_CELLS) {
      replace_cell [get_cells clkbuf_part_root] $cell
      replace_cell [get_cells {clkbuf_part_west clkbuf_part_east}] $pair
      report_worst_slack -max > /dev/null
      set arrivals [lmap pin $pins {eco_late_arrival [get_pins $pin]}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + $leaf_mean}]
      set offset [expr {max(abs($top_max - $mean), abs($mean - $top_min))}]
      set slew [eco_tree_slew $tree]
      set fits [expr {$slew <= $clock_slew_limit}]
      puts [format "eco_hold.tcl: root %s, pairs %s, partition pins %s ns, partitions' mean leaf arrival %.3f ns, top sinks %.3f to %.3f ns, farthest %.3f ns, clock slew %.3f ns%s" \
              $cell $pair [lmap a $arrivals {format %.3f $a}] $mean $top_min $top_max $offset $slew [expr {$fits ? "" : " (over the limit)"}]]
      if {$fits && $offset < $best_offset - 0.002} {
        set best [list $cell $pair]
        set best_offset $offset
      }
    }
  }
  if {$best eq ""} {
    set best [list [lindex $masters 0] [lindex $masters 1]]
    puts "eco_hold.tcl: no drive of the partition pins' tree holds the clock slew limit; the tree keeps its cells"
  }
  replace_cell [get_cells clkbuf_part_root] [lindex $best 0]
  replace_cell [get_cells {clkbuf_part_west clkbuf_part_east}] [lindex $best 1]
  lappend ::eco_clock_resized {*}$tree
  foreach inst [$block getInsts] {
    if {[string match clkbuf_part_stage* [$inst getName]]} { lappend ::eco_clock_resized [$inst getName] }
  }
  puts [format "eco_hold.tcl: clkbuf_part_root %s to %s, pairs %s to %s, top sinks within %.3f ns of the partitions' mean leaf arrival (slow, before repair)" \
          [lindex $masters 0] [lindex $best 0] [lindex $masters 1] [lindex $best 1] $best_offset]
}
# The test_mode tree is constant in both modes, so the timer gives it no slew
# and repair leaves it; sign-off still holds its slew limit. Its single
# drive buffers take the double drive, and its nets are routed again.
proc eco_tree_buffers {port} {
  set found {}
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return $found }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend found $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}
set upsized 0
foreach inst [eco_tree_buffers test_mode] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  replace_cell [get_cells [$inst getName]] sg13g2_buf_2
  lappend ::eco_clock_resized [$inst getName]
  incr upsized
}
puts "eco_hold.tcl: $upsized buffers of the test_mode tree to sg13g2_buf_2"

# Pins near their slew limit on the extracted layout. Repair below works on
# estimated wires, which miss detours round the SRAMs: a routed 1,276 um net
# of the test_mode tree read 1.006 ns at its driver and 1.098 ns at its load
# against 1 ns. A buffer that drives such a pin takes the next drive up, and
# the timer judges it again, for up to four rounds. Any other driver is
# listed, and left to the repair below, as is a cell kept from change.
set eco_slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set eco_drives {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc eco_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc eco_slow_drivers {limit} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      set worst [expr {max($worst, [eco_pin_slew $pin])}]
    }
    if {$worst > $limit && $driver ne ""} { dict set drivers [$driver getName] $worst }
  }
  return $drivers
}
# Under case analysis the timer gives the constant nets no slew at all, so
# the ports' case values are lifted while the slews are read, and set again.
proc eco_free_cases {} {
  set cases {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend cases [get_full_name $port] $value
      unset_case_analysis $port
    }
  }
  return $cases
}
proc eco_restore_cases {cases} {
  foreach {port value} $cases {
    set_case_analysis $value [get_ports $port]
  }
}
set eco_cases [eco_free_cases]
puts "eco_hold.tcl: slews read with the case values of [dict keys $eco_cases] lifted"
set eco_slew_resized 0
for {set round 1} {$round <= 4} {incr round} {
  report_worst_slack -max > /dev/null
  set slow [eco_slow_drivers $eco_slew_limit]
  if {[dict size $slow] == 0} break
  set changed 0
  dict for {name slew} $slow {
    set master [[[$block findInst $name] getMaster] getName]
    set at [lsearch -exact $eco_drives $master]
    if {$at < 0 || $at == [llength $eco_drives] - 1 || [[$block findInst $name] isDoNotTouch]} {
      puts [format "eco_hold.tcl: %s (%s) drives a pin at %.3f ns and is not resized here" $name $master $slew]
      continue
    }
    set bigger [lindex $eco_drives [expr {$at + 1}]]
    replace_cell [get_cells $name] $bigger
    if {$name ni $::eco_clock_resized} { lappend ::eco_clock_resized $name }
    puts [format "eco_hold.tcl: round %d, %s %s to %s (worst pin slew %.3f ns)" $round $name $master $bigger $slew]
    incr changed
    incr eco_slew_resized
  }
  if {$changed == 0} break
}
puts [format "eco_hold.tcl: %d buffers resized for slew on the extracted layout, %d drivers still over %.3f ns" \
        $eco_slew_resized [dict size [eco_slow_drivers $eco_slew_limit]] $eco_slew_limit]
eco_restore_cases $eco_cases

# Port nets under case analysis (test_mode, scan_en) keep their limits too,
# with a tenth of the slew limit in hand for what sign-off extracts more
repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]
      && $name ni $::eco_clock_resized} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold.tcl: [dict size $touched] nets to route again"
source flow/scripts/route_layers.tcl
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt

extract_corners $::env(ECO_DIR)/after
puts "eco_hold.tcl: after, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
set eco_cases [eco_free_cases]
report_worst_slack -max > /dev/null
puts [format "eco_hold.tcl: after, %d drivers with a pin over %.3f ns of slew" [dict size [eco_slow_drivers $eco_slew_limit]] $eco_slew_limit]
eco_restore_cases $eco_cases
write_db $::env(ECO_OUT)
