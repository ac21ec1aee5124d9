# -----------------------------------------------------------------------------
# eco_hold.tcl : setup and hold repair on the routed layout
# -----------------------------------------------------------------------------
# The flow repairs on estimated wires. This stage repairs what the extracted
# layout still misses, each corner with sign-off's wire values, and routes
# the changed nets again with the clock trunk rules. At the top it also sets
# the partition pins' tree against the top's own sinks at both corners: once
# on the wires of the first routing, and again on the wires that its own
# routing gave (the balance sections below).

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)

source flow/scripts/corner_rc.tcl
source flow/scripts/extract_corners.tcl
source flow/scripts/fastroute.tcl
source flow/scripts/read_constraints.tcl
extract_corners $::env(ECO_DIR)/before
# The SDC on the extracted wires, and again after each routing below
# (flow/scripts/read_constraints.tcl)
read_constraints $::env(ECO_SDC)

set block [ord::get_db_block]
if {[info exists ::env(SPARE_TOPUP_UM)] && $::env(SPARE_TOPUP_UM) ne ""} {
  source flow/scripts/spare_reach.tcl
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
puts "eco_hold.tcl: before, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
# -----------------------------------------------------------------------------
# The partitions' clock pins against the top's own sinks
# -----------------------------------------------------------------------------
# The partition pins' tree (flow/scripts/part_clock_pins.tcl) has a chain of
# stages ahead of its root, and its root and pairs may take other drives.
# Each choice is timed at both corners on this layout, as flat timing times
# it: the partitions' mean leaf arrival is the mean, over the four pins, of
# the pin's latest arrival plus the partition's mean leaf arrival from its
# pin at that pin's transition (the views' tables, flow/scripts/
# write_views.tcl); the top's own sinks are taken at their latest arrivals.
# A choice's distance is that of the farthest top sink from the mean at the
# worse corner, and the nearest choice within the clock slew limit is kept.
set ::eco_clock_resized {}
set ::eco_extra_nets {}
set ::eco_balance [expr {[info exists ::env(ECO_PART_ROOT_CELLS)] && $::env(ECO_PART_ROOT_CELLS) ne ""}]
if {$::eco_balance} {
  # A view's table: transition and mean leaf arrival, in ns
  proc eco_read_leaf {file} {
    if {![file exists $file]} { error "eco_hold.tcl: no partition leaf arrivals $file" }
    set table {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      lassign $line clock slew mean count
      if {$clock ne "clk" || ![string is double -strict $slew] || ![string is double -strict $mean]} {
        close $stream
        error "eco_hold.tcl: cannot read '$line' in $file"
      }
      lappend table [list $slew $mean]
    }
    close $stream
    if {[llength $table] < 2} { error "eco_hold.tcl: fewer than two rows in $file" }
    return [lsort -real -index 0 $table]
  }
  # Linear between the rows, and along the last two rows beyond them
  proc eco_leaf_at {table slew} {
    set last [expr {[llength $table] - 2}]
    for {set i 0} {$i < $last} {incr i} {
      if {$slew <= [lindex $table [expr {$i + 1}] 0]} break
    }
    lassign [lindex $table $i] s0 m0
    lassign [lindex $table [expr {$i + 1}]] s1 m1
    return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  set ::eco_leaf [dict create slow [eco_read_leaf $::env(ECO_PART_LEAF_SLOW)] fast [eco_read_leaf $::env(ECO_PART_LEAF_FAST)]]

  # The timer keeps the latest arrival over the corners (the slow one) and
  # the earliest (the fast one). The fast corner's latest arrival is read as
  # its earliest with the grade's late derates set as early ones.
  proc eco_grade_late_as_early {} {
    rename ::set_timing_derate ::eco_set_timing_derate
    proc ::set_timing_derate {args} {
      if {"-late" ni $args} return
      uplevel 1 [list eco_set_timing_derate {*}[lmap arg $args {expr {$arg eq "-late" ? "-early" : $arg}}]]
    }
    set failed [catch {source constraints/grade.tcl} message]
    rename ::set_timing_derate {}
    rename ::eco_set_timing_derate ::set_timing_derate
    if {$failed} { error $message }
  }
  proc eco_late_arrivals {pins} {
    report_worst_slack -max > /dev/null
    set slow [lmap pin $pins {expr {[lindex [[lindex [$pin vertices] end] arrival_delays rise max] 0] * 1e9}}]
    eco_grade_late_as_early
    report_worst_slack -max > /dev/null
    set fast [lmap pin $pins {expr {[lindex [[lindex [$pin vertices] end] arrival_delays rise min] 0] * 1e9}}]
    source constraints/grade.tcl
    report_worst_slack -max > /dev/null
    foreach value [concat $slow $fast] {
      if {abs($value) > 1e3} { error "eco_hold.tcl: a clock sink has no arrival" }
    }
    return [dict create slow $slow fast $fast]
  }

  set ::eco_part_pins [get_pins {u_part0/clk u_part1/clk u_part2/clk u_part3/clk}]
  set ::eco_top_sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match u_part* [get_full_name $pin]]} { lappend ::eco_top_sinks $pin }
  }
  if {[llength $::eco_top_sinks] < 10} {
    error "eco_hold.tcl: only [llength $::eco_top_sinks] top clock sinks"
  }

  # Both corners: the partitions' mean leaf arrival, the top sinks' range and
  # the farthest top sink, and the worse corner's distance
  proc eco_balance {} {
    set pins [eco_late_arrivals $::eco_part_pins]
    set tops [eco_late_arrivals $::eco_top_sinks]
    set result [dict create]
    set worst 0.0
    foreach corner {slow fast} slew_property {slew_max_rise slew_min_rise} {
      set sum 0.0
      foreach pin $::eco_part_pins arrival [dict get $pins $corner] {
        set sum [expr {$sum + $arrival + [eco_leaf_at [dict get $::eco_leaf $corner] [get_property $pin $slew_property]]}]
      }
      set mean [expr {$sum / [llength $::eco_part_pins]}]
      set low [tcl::mathfunc::min {*}[dict get $tops $corner]]
      set high [tcl::mathfunc::max {*}[dict get $tops $corner]]
      set offset [expr {max($high - $mean, $mean - $low)}]
      set worst [expr {max($worst, $offset)}]
      dict set result $corner [list $mean $low $high $offset [lmap a [dict get $pins $corner] {format %.3f $a}]]
    }
    dict set result worst $worst
    return $result
  }
  proc eco_balance_text {balance} {
    set text {}
    foreach corner {slow fast} {
      lassign [dict get $balance $corner] mean low high offset
      lappend text [format "%s: mean %.3f ns, top sinks %.3f to %.3f ns, farthest %.3f ns" $corner $mean $low $high $offset]
    }
    return [join $text {; }]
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
    foreach inst [[ord::get_db_block] getInsts] {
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
    lappend ::eco_extra_nets [$input getName] [$output getName]
    return 1
  }
  # A stage fed by the clock port stays, unless this repair put it in:
  # taking out or giving another cell to a stage of the tree stage would route
  # the top's clock trunk again. One that the repair added ahead of the root
  # can go again once its routed wires show the pins late (run
  # release_1_1_1), which moves the port net's load back to the root beside
  # it, as adding it had moved it.
  proc eco_port_fed {inst} {
    return [expr {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0}]
  }
  proc eco_remove_stage {} {
    set stage [eco_last_stage]
    if {$stage eq ""} { return 0 }
    if {[eco_port_fed $stage] && [eco_stage_count] <= $::eco_stage_floor} { return 0 }
    set root  [[ord::get_db_block] findInst clkbuf_part_root]
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $input
    lappend ::eco_extra_nets [$input getName]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return 1
  }
  # Stages go in (or out) next to the root while each brings the worse
  # corner nearer by more than 2 ps; only the stages' own short nets change.
  proc eco_balance_stages {} {
    set before [eco_stage_count]
    set balance [eco_balance]
    foreach {step undo} {eco_add_stage eco_remove_stage eco_remove_stage eco_add_stage} {
      while {1} {
        if {$step eq "eco_add_stage" && [eco_stage_count] >= $::env(ECO_PART_STAGES_MAX)} break
        if {![$step]} break
        set next [eco_balance]
        if {[dict get $next worst] >= [dict get $balance worst] - 0.002} {
          $undo
          break
        }
        set balance $next
      }
      if {[eco_stage_count] != $before} break
    }
    return [list $before [eco_stage_count] $balance]
  }

  # A stage net without wires: a search took a stage out and built a new one
  # in its place, which is not yet placed in its row or routed
  proc eco_stage_unrouted {} {
    foreach inst [eco_stage_chain] {
      foreach pin {A X} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} { return 1 }
      }
    }
    return 0
  }

  proc eco_set_stages {count} {
    while {[eco_stage_count] < $count} { eco_add_stage }
    while {[eco_stage_count] > $count} {
      if {![eco_remove_stage]} break
    }
    return [expr {[eco_stage_count] == $count}]
  }

  # The stages from the root back, nearest first
  proc eco_stage_chain {} {
    set chain {}
    set inst [[ord::get_db_block] findInst clkbuf_part_root]
    while {1} {
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_part_stage* [[$iterm getInst] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      lappend chain $driver
      set inst $driver
    }
    return $chain
  }
  # Cells of the stages next to the root, nearest first; the others take the
  # stage cell, and a stage fed by the clock port keeps its own
  proc eco_set_stage_cells {cells} {
    set index 0
    foreach inst [eco_stage_chain] {
      set cell [expr {$index < [llength $cells] ? [lindex $cells $index] : $::env(ECO_PART_STAGE_CELL)}]
      incr index
      if {[eco_port_fed $inst] || [[$inst getMaster] getName] eq $cell} continue
      replace_cell [get_cells [$inst getName]] $cell
      foreach pin {A X} {
        lappend ::eco_extra_nets [[[$inst findITerm $pin] getNet] getName]
      }
    }
  }
  proc eco_stage_cells {} {
    return [lmap inst [lrange [eco_stage_chain] 0 1] {[$inst getMaster] getName}]
  }

  # One stage more, as many or one fewer, with each of the stage cells
  # (ECO_PART_STAGE_CELLS) on the two stages next to the root, which moves
  # the mean in steps of some ps; the nearest choice at the worse corner is
  # kept, if it is nearer by more than 2 ps. Returns the choice, the one
  # before and both distances.
  proc eco_stage_search {label} {
    set balance [eco_balance]
    set before [list [eco_stage_count] [eco_stage_cells]]
    set best $before
    set best_offset [dict get $balance worst]
    set choices [list $before]
    set count_before [lindex $before 0]
    foreach count [list [expr {$count_before - 1}] $count_before [expr {$count_before + 1}]] {
      if {$count < 0 || $count > $::env(ECO_PART_STAGES_MAX)} continue
      eco_set_stage_cells {}
      if {![eco_set_stages $count]} continue
      foreach first $::env(ECO_PART_STAGE_CELLS) {
        foreach second [expr {$count >= 2 ? $::env(ECO_PART_STAGE_CELLS) : "-"}] {
          eco_set_stage_cells [lrange [list $first $second] 0 [expr {min($count, 2) - 1}]]
          set choice [list $count [eco_stage_cells]]
          if {$choice in $choices} continue
          lappend choices $choice
          set next [eco_balance]
          puts [format "eco_hold.tcl: %s, %d stages, next to the root %s: %s" $label $count [lindex $choice 1] [eco_balance_text $next]]
          if {[dict get $next worst] < $best_offset - 0.002} {
            set best $choice
            set best_offset [dict get $next worst]
          }
        }
      }
    }
    eco_set_stage_cells {}
    eco_set_stages [lindex $best 0]
    eco_set_stage_cells [lindex $best 1]
    return [list $best $before $best_offset [dict get $balance worst]]
  }

  # Root and pair drives together, each with the stages that suit it best; a
  # pair of drives whose clock nets break the clock slew limit less the
  # margin is not taken.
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
  # Drives first (each with its stages), then the stages' cells. The tree's
  # present cells are the choice to beat, by more than 2 ps. Returns whether
  # anything changed, and the distance at the worse corner.
  set ::eco_tree {clkbuf_part_root clkbuf_part_west clkbuf_part_east}
  proc eco_choose {label} {
    set tree $::eco_tree
    set masters [lmap name $tree {get_property [get_cells $name] ref_name}]
    set stages_before [eco_stage_count]
    set cells_before [eco_stage_cells]
    set candidates [list [lrange $masters 0 1]]
    foreach cell $::env(ECO_PART_ROOT_CELLS) {
      foreach pair $::env(ECO_PART_PAIR_CELLS) {
        if {[list $cell $pair] ni $candidates} { lappend candidates [list $cell $pair] }
      }
    }
    set best ""
    set best_offset 1e9
    foreach candidate $candidates {
      lassign $candidate cell pair
      replace_cell [get_cells clkbuf_part_root] $cell
      replace_cell [get_cells {clkbuf_part_west clkbuf_part_east}] $pair
      lassign [eco_balance_stages] - stages balance
      set offset [dict get $balance worst]
      set slew [eco_tree_slew $tree]
      set fits [expr {$slew <= $::eco_clock_slew_limit}]
      puts [format "eco_hold.tcl: %s, root %s, pairs %s, %d stages, partition pins %s ns (slow), %s, clock slew %.3f ns%s" \
              $label $cell $pair $stages [lindex [dict get $balance slow] 4] [eco_balance_text $balance] $slew [expr {$fits ? "" : " (over the limit)"}]]
      if {$fits && $offset < $best_offset - 0.002} {
        set best [list $cell $pair $stages]
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      set best [list [lindex $masters 0] [lindex $masters 1] $stages_before]
      puts "eco_hold.tcl: $label, no drive of the partition pins' tree holds the clock slew limit; the tree keeps its cells and stages"
    }
    replace_cell [get_cells clkbuf_part_root] [lindex $best 0]
    replace_cell [get_cells {clkbuf_part_west clkbuf_part_east}] [lindex $best 1]
    eco_set_stage_cells {}
    eco_set_stages $stages_before
    eco_set_stage_cells $cells_before
    eco_set_stages [lindex $best 2]
    set changed 0
    foreach name $tree master $masters new [list [lindex $best 0] [lindex $best 1] [lindex $best 1]] {
      if {$master ne $new} {
        lappend ::eco_clock_resized $name
        set changed 1
      }
    }
    lassign [eco_stage_search $label] choice - offset
    if {$choice ne [list $stages_before $cells_before]} { set changed 1 }
    puts [format "eco_hold.tcl: %s, clkbuf_part_root %s to %s, pairs %s to %s, %d stages ahead of the root in place of %d, next to the root %s, top sinks within %.3f ns of the partitions' mean leaf arrival at the worse corner (before routing)" \
            $label [lindex $masters 0] [lindex $best 0] [lindex $masters 1] [lindex $best 1] [lindex $choice 0] $stages_before [lindex $choice 1] $offset]
    return [list $changed $offset]
  }
  set ::eco_clock_slew_limit $clock_slew_limit
  set ::eco_stage_floor [eco_stage_count]
  eco_choose placed
}

# -----------------------------------------------------------------------------
# The partition's clock skew
# -----------------------------------------------------------------------------
# The branches of the partition's tree are sized on the extracted wires
# until the latest register arrivals at the slow corner spread least
# (flow/scripts/eco_skew.tcl), before the repair below times the layout with
# them, and once more on the wires that their routing gives.
set ::eco_skew [expr {[info exists ::env(ECO_SKEW_ROUNDS)] && $::env(ECO_SKEW_ROUNDS) ne ""}]
if {$::eco_skew} {
  source flow/scripts/eco_skew.tcl
  set ::eco_skew_sinks [eco_skew_sinks]
  set ::eco_skew_slew_limit [expr {$::env(ECO_CLOCK_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  foreach name [eco_skew_repair placed $::eco_skew_sinks $::env(ECO_SKEW_ROUNDS) $::env(ECO_SKEW_STEP_NS) $::eco_skew_slew_limit $::env(ECO_SKEW_SETUP_FLOOR)] {
    lappend ::eco_clock_resized $name
  }
}
# Hold cells no larger than the extracted layout needs
# (flow/scripts/eco_hold_trim.tcl)
if {[info exists ::env(ECO_HOLD_TRIM_MARGIN)] && $::env(ECO_HOLD_TRIM_MARGIN) ne ""} {
  source flow/scripts/eco_hold_trim.tcl
  foreach name [eco_hold_trim $::env(ECO_HOLD_TRIM_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_TRIM_CELLS)] {
    lappend ::eco_clock_resized $name
  }
}
# Cells were sized on estimated wires with the setup margin of the stages
# before routing (0.3 ns). On the extracted layout the slack beyond the
# routed repair's margin goes to area, among cells of one footprint; the
# resized cells' nets are routed again below.
if {[info exists ::env(ECO_AREA_RECOVERY)] && $::env(ECO_AREA_RECOVERY) ne ""} {
  set masters [dict create]
  set area_before 0.0
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  proc eco_cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
  }
  # The recovery sizes up to the transition limit, which the extraction at
  # sign-off read 2 % higher on a net that it left at 0.99 ns (trial t5 of
  # run layout_targets); it works to the slew margin of this stage instead,
  # and the slew repair below follows it.
  set area_before [eco_cell_area]
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  repair_timing -recover_power $::env(ECO_AREA_RECOVERY) -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set recovered 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {$name ni $::eco_clock_resized} { lappend ::eco_clock_resized $name }
      incr recovered
    }
  }
  puts [format "eco_hold.tcl: area recovery, %d cells resized, cell area %.0f to %.0f um2, setup %s, hold %s" $recovered \
          $area_before [eco_cell_area] [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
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
# A buffer or inverter that drives such a pin takes the next drive of its
# kind, for up to four rounds; the routed repair below runs this again after
# its own changes, whose new buffers and inverters are sized on estimates
# (trial t5 of run layout_targets left an sg13g2_inv_2 driving 1.02 ns).
proc eco_fix_slew {label} {
  set block [ord::get_db_block]
  set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set cases [eco_free_cases]
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    report_worst_slack -max > /dev/null
    set slow [eco_slow_drivers $limit]
    if {[dict size $slow] == 0} break
    set changed 0
    dict for {name slew} $slow {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set bigger ""
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master - kind drive]} {
        set drives {1 2 4 8 16}
        set at [lsearch -exact $drives $drive]
        if {$at >= 0 && $at < [llength $drives] - 1} { set bigger sg13g2_${kind}_[lindex $drives [expr {$at + 1}]] }
      }
      if {$bigger eq "" || [$inst isDoNotTouch]} {
        puts [format "eco_hold.tcl: %s, %s (%s) drives a pin at %.3f ns and is not resized here" $label $name $master $slew]
        continue
      }
      replace_cell [get_cells $name] $bigger
      if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
      if {$name ni $::eco_clock_resized} { lappend ::eco_clock_resized $name }
      puts [format "eco_hold.tcl: %s, round %d, %s %s to %s (worst pin slew %.3f ns)" $label $round $name $master $bigger $slew]
      incr changed
      incr resized
    }
    if {$changed == 0} break
  }
  puts [format "eco_hold.tcl: %s, %d buffers and inverters resized for slew on the extracted layout, %d drivers still over %.3f ns (case values of %s lifted)" \
          $label $resized [dict size [eco_slow_drivers $limit]] $limit [dict keys $cases]]
  eco_restore_cases $cases
  return $resized
}
eco_fix_slew extracted

# Port nets under case analysis (test_mode, scan_en) keep their limits too,
# with a tenth of the slew limit in hand for what sign-off extracts more
repair_design -case_ports -slew_margin 10

# Repair, placement of new and moved cells, and routing of their nets again
proc eco_repair_and_route {placed folder} {
  set block [ord::get_db_block]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_fix_slew [file tail $folder]
  detailed_placement
  # Function cells that the repair moved beyond the spares' reach get a
  # group, whose nets are routed below with the others
  if {[info exists ::env(SPARE_TOPUP_UM)] && $::env(SPARE_TOPUP_UM) ne ""} {
    spare_reach_repair [file tail $folder] $::env(ECO_DIR) 1
  }

  # Nets of new or moved cells lose their wires and are routed again
  # and so do the nets that the balance connected again (by name, since
  # some of them were taken out again)
  set touched [dict create]
  foreach name [lsort -unique $::eco_extra_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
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

  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 0
  check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt

  extract_corners $folder
  read_constraints $::env(ECO_SDC)
}
eco_repair_and_route $placed $::env(ECO_DIR)/after
puts "eco_hold.tcl: after, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

# -----------------------------------------------------------------------------
# The balance on the routed wires
# -----------------------------------------------------------------------------
# The drives above were timed on the wires of the first routing, and their
# nets were routed again, which moved the arrivals by some tens of ps. The
# stages ahead of the root are chosen again on the new wires, at both
# corners: one stage more, as many or one fewer, with each of the stage
# cells (ECO_PART_STAGE_CELLS) on the two stages next to the root, which
# moves the mean in steps of some ps. The root's and pairs' nets keep their
# wires. A change moves the partitions' clocks against the top's, so repair
# runs again before the changed nets are routed. Routing the stages again
# moved the mean by up to 24 ps (run trunk_taper), so the stages are chosen
# once more on those wires ("settled"), unless a pass changed nothing.
if {$::eco_balance} {
  foreach pass {routed trimmed settled} {
    set balance [eco_balance]
    puts "eco_hold.tcl: $pass, [eco_balance_text $balance]"
    set placed [dict create]
    foreach inst [$block getInsts] {
      dict set placed [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    set ::eco_clock_resized {}
    set ::eco_extra_nets {}
    if {$pass eq "routed"} {
      lassign [eco_choose $pass] changed offset
    } else {
      lassign [eco_stage_search $pass] best before offset
      set changed [expr {$best ne $before}]
    }
    # The same choice as before, but with a stage that the search built
    # again (run trunk_taper): it is placed and routed like a change
    if {!$changed && [eco_stage_unrouted]} {
      set changed 1
      puts "eco_hold.tcl: $pass, the same choice with a stage built again, placed and routed again"
    }
    if {!$changed} {
      global_route -end_incremental
      puts "eco_hold.tcl: $pass, the partition pins' tree stays"
      break
    }
    eco_repair_and_route $placed $::env(ECO_DIR)/$pass
    puts "eco_hold.tcl: $pass, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
  }
  puts "eco_hold.tcl: balanced, [eco_balance_text [eco_balance]]"
}

# The partition's skew on the wires that the resized branches' routing gave
if {$::eco_skew} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set ::eco_clock_resized [eco_skew_repair settled $::eco_skew_sinks $::env(ECO_SKEW_ROUNDS) $::env(ECO_SKEW_STEP_NS) $::eco_skew_slew_limit $::env(ECO_SKEW_SETUP_FLOOR)]
  set ::eco_extra_nets {}
  if {[llength $::eco_clock_resized]} {
    eco_repair_and_route $placed $::env(ECO_DIR)/skew_settled
    puts "eco_hold.tcl: skew settled, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
  } else {
    global_route -end_incremental
  }
  lassign [eco_skew_state $::eco_skew_sinks] spread low high
  puts [format "eco_hold.tcl: skew on the routed wires %.3f ns, earliest %s %.3f ns, latest %s %.3f ns" \
          $spread [[lindex $low 1] getName] [lindex $low 0] [[lindex $high 1] getName] [lindex $high 0]]
}

set eco_cases [eco_free_cases]
report_worst_slack -max > /dev/null
puts [format "eco_hold.tcl: after, %d drivers with a pin over %.3f ns of slew" [dict size [eco_slow_drivers $eco_slew_limit]] $eco_slew_limit]
eco_restore_cases $eco_cases
write_db $::env(ECO_OUT)
