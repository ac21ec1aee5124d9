# -----------------------------------------------------------------------------
# spare_reach.tcl : spare groups for function cells that a repair moved away
# -----------------------------------------------------------------------------
# The spare plan is made on the placement, before the tree and the repairs.
# A repair sizes cells and moves them along late paths, and legalisation
# moves others round them, which can take a function cell far from where
# the plan saw it (run layout_targets). After each repair
# that places cells, spare_reach_repair measures every function cell's reach
# to a complete group as the targets check does, and builds a group at each
# cell still beyond SPARE_TOPUP_UM (flow/scripts/spare_plan.py --top-up). A
# group built after the tree takes the clock from the nearest leaf net of
# the clock port's tree that has a pin to spare under the fanout limit, so
# that its flop is a balanced sink like the others, and the reset from the
# nearest leaf of the reset tree with a pin to spare. The new cells are
# legalised and fixed in place; the caller routes their nets.
source flow/scripts/spare_groups.tcl

# Leaf nets of the port's tree, through buffers and inverters (not through
# clock gates), that drive a register's clock pin and fewer than
# SPARE_TIE_LOADS pins (the library's fanout limit)
proc spare_leaf_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spare_reach.tcl: no $port port net" }
  return [spare_leaf_nets_of [$bterm getNet]]
}

# The same below a net: the reset tree's leaves, with a pin to spare
proc spare_leaf_nets_of {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match *lgcp* $master]} {
        set leaf 1
      }
    }
    if {$leaf && $loads < $::env(SPARE_TIE_LOADS)} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  return $leaves
}

# Returns the number of groups built
proc spare_reach_repair {label folder tree_built} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  file mkdir $folder
  set cells_file   $folder/spare_reach_${label}_cells.txt
  set centres_file $folder/spare_reach_${label}_centres.txt
  set dump [open $cells_file w]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isBlock]} continue
    set box [$inst getBBox]
    puts $dump [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  close $dump
  set report [exec python3 flow/scripts/spare_plan.py $cells_file --top-up --group $::env(SPARE_GROUP) \
                --reach $::env(SPARE_TOPUP_UM) --out $centres_file]
  puts "spare_reach.tcl: $label, $report"
  regexp {from number (\d+)} $report - next

  set centres {}
  set stream [open $centres_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} { error "spare_reach.tcl: cannot read '$line' in $centres_file" }
    lappend centres $line
  }
  close $stream
  if {[llength $centres] == 0} { return 0 }

  set leaves [expr {$tree_built ? [spare_leaf_nets $::env(SPARE_CLOCK_PORT)] : {}}]
  set reset_leaves [expr {$tree_built ? [spare_leaf_nets_of [spare_reset_net]] : {}}]
  set built {}
  foreach centre $centres {
    lassign $centre cx cy
    if {$tree_built} {
      set best ""
      foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x / double($dbu) - $cx) + abs($y / double($dbu) - $cy)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
      }
      if {$best eq ""} { error "spare_reach.tcl: no leaf net of $::env(SPARE_CLOCK_PORT) with a pin to spare" }
      set clock_net [lindex $best 0]
      # The leaf has one pin fewer to spare now
      set leaves [lsearch -all -inline -not -index 0 $leaves $clock_net]
      # The reset from the nearest leaf of the reset tree with a pin to
      # spare; with none, the flop's reset is tied low and an ECO that uses
      # it joins the reset itself
      set best ""
      foreach leaf $reset_leaves {
        lassign $leaf net x y
        set distance [expr {abs($x / double($dbu) - $cx) + abs($y / double($dbu) - $cy)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
      }
      set reset_net [lindex $best 0]
      if {$reset_net ne ""} { set reset_leaves [lsearch -all -inline -not -index 0 $reset_leaves $reset_net] }
    } else {
      set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
      set reset_net [spare_reset_net]
    }
    set prefix [format "spare_g%02d" $next]
    lassign [spare_build_group $prefix $cx $cy $clock_net $reset_net] cells area
    puts [format "spare_reach.tcl: %s, group %s at (%.1f %.1f), %d cells, %.1f um2, clock from %s, reset %s" \
            $label $prefix $cx $cy $cells $area [$clock_net getName] [expr {$reset_net eq "" ? "tied low" : "from [$reset_net getName]"}]]
    lappend built $prefix
    incr next
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
  return [llength $built]
}
