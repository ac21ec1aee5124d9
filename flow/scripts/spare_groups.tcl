# -----------------------------------------------------------------------------
# spare_groups.tcl : one group of spare cells round a centre
# -----------------------------------------------------------------------------
# spare_build_group PREFIX X Y CLOCK_NET RESET_NET builds the cells of
# SPARE_GROUP (KIND MASTER COUNT ...) as PREFIX_KIND_I round the centre (um),
# joins the flop's clock to CLOCK_NET and its reset to RESET_NET, ties every
# other input low with SPARE_TIE cells of at most SPARE_TIE_LOADS pins each,
# and returns the number of cells and their area (um2). With its data input
# tied low the flop's output stays low out of reset, so no spare output ever
# switches. The flop's reset is on the level's reset tree in the base, as
# its clock is on the clock tree, so that an ECO that uses the flop adds no
# load to a reset net, whose trunk runs to the partitions' reset pins (run
# release_1_5, section ECO 1). With RESET_NET empty the reset is tied low
# too. The gates, ties and tie nets are dont_touch; the flop stays free,
# since the tree builder does not take a dont_touch sink. The cells stand in three rows
# round the centre, the widest first into the shortest row, and are
# legalised by the caller.

# The level's reset net, as SPARE_RESET names it: "port NAME" (the net after
# the port's input buffer) or "load INSTANCE PIN" (up from that load to the
# first driver that is not a buffer), as flow/scripts/reset_tree.tcl finds
# it for the tree
proc spare_reset_net {} {
  set block [ord::get_db_block]
  set words $::env(SPARE_RESET)
  switch -- [lindex $words 0] {
    port {
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spare_groups.tcl: no port net [lindex $words 1]" }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
    }
    load {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} { error "spare_groups.tcl: no instance [lindex $words 1]" }
      set net [[$inst findITerm [lindex $words 2]] getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    default { error "spare_groups.tcl: SPARE_RESET is '$words', not 'port NAME' or 'load INSTANCE PIN'" }
  }
  if {$net eq "NULL"} { error "spare_groups.tcl: no reset net for '$words'" }
  return $net
}

proc spare_build_group {prefix cx cy clock_net reset_net} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set tie_master [$db findMaster $::env(SPARE_TIE)]
  if {$tie_master eq "NULL"} { error "spare_groups.tcl: no cell $::env(SPARE_TIE)" }
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
  }

  set insts {}
  foreach {kind master_name count} $::env(SPARE_GROUP) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare_groups.tcl: no cell $master_name" }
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
      } elseif {[$mterm getName] eq "RESET_B" && $reset_net ne ""} {
        # The reset tree's nets are dont_touch once built
        set held [$reset_net isDoNotTouch]
        $reset_net setDoNotTouch 0
        $iterm connect $reset_net
        $reset_net setDoNotTouch $held
      } else {
        lappend pins $iterm
      }
    }
  }
  set tie_loads $::env(SPARE_TIE_LOADS)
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
  set first_row  [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set row_origin [lindex [$first_row getOrigin] 1]
  foreach row [$block getRows] {
    set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}]
  }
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
  set cells 0
  set area 0.0
  set y [expr {$row_origin + (round($cy * $dbu) - $row_origin) / $row_height * $row_height - $row_height}]
  foreach width $rows members $row_cells {
    set x [expr {round($cx * $dbu) - $width / 2}]
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {![string match "*_dff_*" [$inst getName]]} { $inst setDoNotTouch 1 }
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cells
    }
    incr y $row_height
  }
  return [list $cells $area]
}
