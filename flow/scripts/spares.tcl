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
        {*}$units --out $work/centres.txt]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# Every input is tied low, the flop's reset included, so a spare never
# switches. The flop's clock joins the clock port's net, so that the tree
# gives it a balanced branch and an ECO that uses it adds no sink. Each tie
# drives at most SPARE_TIE_LOADS pins.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin    [[lindex [$tie_master getMTerms] 0] getName]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}

set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}]
}
set groups 0
set spare_cells 0
set spare_area 0.0
set centres [open $work/centres.txt]
while {[gets $centres line] >= 0} {
  lassign $line cx cy
  set prefix [format "spare_g%02d" $groups]
  set insts {}
  foreach {kind master_name count} $::env(SPARE_GROUP) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares.tcl: no cell $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      lappend insts [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    }
  }

  # Inputs
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        lappend pins $iterm
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
    set net [odb::dbNet_create $block ${prefix}_low_$ties]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
    incr ties
  }

  # Three rows round the centre, widest cells first into the shortest row
  set rows {0 0 0}
  set row_cells {{} {} {}}
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    set shortest 0
    foreach index {1 2} {
      if {[lindex $rows $index] < [lindex $rows $shortest]} { set shortest $index }
    }
    lset rows $shortest [expr {[lindex $rows $shortest] + [[$inst getMaster] getWidth]}]
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $inst]]
  }
  set y [expr {$row_origin + (round($cy * $dbu) - $row_origin) / $row_height * $row_height - $row_height}]
  foreach width $rows cells $row_cells {
    set x [expr {round($cx * $dbu) - $width / 2}]
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {![string match "*_dff_*" [$inst getName]]} { $inst setDoNotTouch 1 }
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr spare_cells
    }
    incr y $row_height
  }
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
