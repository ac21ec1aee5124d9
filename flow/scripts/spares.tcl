# -----------------------------------------------------------------------------
# spares.tcl : shared ties and spare cell groups before the tree
# -----------------------------------------------------------------------------
read_db $::env(SPARE_IN)

set db        [ord::get_db]
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set work      $::env(SPARE_DIR)
set tie_loads $::env(SPARE_TIE_LOADS)

# -----------------------------------------------------------------------------
# Shared ties
# -----------------------------------------------------------------------------
# The floorplan gives every tied pin a tie cell of its own. Ties of one kind
# within a square of SPARE_TIE_SHARE_UM now drive up to SPARE_TIE_LOADS pins
# (the library's fanout limit), and the others go.
set share [expr {round($::env(SPARE_TIE_SHARE_UM) * $dbu)}]
set ties_before 0
set ties_removed 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr ties_before
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr {$x / $share}] [expr {$y / $share}]" [list $x $inst $net $loads]
  }

  # Loads of a square are packed onto the fewest of its ties
  dict for {key members} $buckets {
    set members [lsort -integer -index 0 $members]
    set loads {}
    foreach member $members { lappend loads {*}[lindex $member 3] }
    set keep [expr {max(1, ([llength $loads] + $tie_loads - 1) / $tie_loads)}]
    if {$keep >= [llength $members]} continue
    set step [expr {double([llength $members]) / $keep}]
    set keepers {}
    for {set index 0} {$index < $keep} {incr index} {
      lappend keepers [lindex $members [expr {int(($index + 0.5) * $step)}]]
    }
    set slot 0
    foreach load $loads {
      set keeper_net [lindex $keepers [expr {$slot / $tie_loads}] 2]
      if {[$load getNet] ne $keeper_net} {
        $load disconnect
        $load connect $keeper_net
      }
      incr slot
    }
    # The repair would split the shared nets again and buffer them
    foreach keeper $keepers { [lindex $keeper 2] setDoNotTouch 1 }
    foreach member $members {
      if {$member in $keepers} continue
      lassign $member - inst net -
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
puts "spares.tcl: $ties_before tie cells, $ties_removed removed, [expr {$ties_before - $ties_removed}] left"

# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------
set dump [open $work/cells.txt w]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $dump "[$inst getName] [[$inst getMaster] getName] $x $y"
}
close $dump
set units {}
foreach unit $::env(SPARE_UNITS) { lappend units --unit $unit }
puts [exec python3 flow/scripts/spare_plan.py $work/cells.txt --radius $::env(SPARE_PLAN_UM) \
        --restarts $::env(SPARE_PLAN_RESTARTS) {*}$units --out $work/centres.txt]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# The flop's clock joins the clock port's net, so that the tree gives it a
# balanced branch and an ECO that uses it adds no sink, and its reset joins
# the reset net for the same reason (flow/scripts/spare_groups.tcl).
source flow/scripts/spare_groups.tcl
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
# The flop's reset joins the level's reset net, which the tree of the reset
# (flow/scripts/reset_tree.tcl) then takes with the other reset pins
set reset_net [spare_reset_net]
puts "spares.tcl: spare flops' reset on [$reset_net getName]"
set groups 0
set spare_cells 0
set spare_area 0.0
set centres [open $work/centres.txt]
while {[gets $centres line] >= 0} {
  lassign $line cx cy
  lassign [spare_build_group [format "spare_g%02d" $groups] $cx $cy $clock_net $reset_net] cells area
  incr spare_cells $cells
  set spare_area [expr {$spare_area + $area}]
  incr groups
}
close $centres

detailed_placement
check_placement -verbose

# Later legalisation and the repairs moved a free spare flop by up to 130 um
# away from its group, so every spare stays where it was legalised
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
puts [format "spares.tcl: %d groups, %d cells, %.1f um2" $groups $spare_cells $spare_area]

write_db $::env(SPARE_OUT)
