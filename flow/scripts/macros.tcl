# -----------------------------------------------------------------------------
# macros.tcl : macro placement and keep-outs from the plan
# -----------------------------------------------------------------------------
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Slots are given in instance order: bank 0 first, partition 0 first.
proc place_in_slots {master slots} {
  set names [instances_of $master]
  if {[llength $names] != [llength $slots]} {
    error "macros.tcl: [llength $names] instances of $master for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "macros.tcl: $name at $x $y $orientation"
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
if {[info exists fp_parts]} {
  place_in_slots $fp_part $fp_parts
  place_in_slots $fp_sram $fp_stats
} else {
  place_in_slots $fp_sram $fp_stack
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
foreach box $fp_halos {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# The side channel carries the bank buses and the clock trunk past the SRAMs,
# so it takes repeaters but no bulk logic.
foreach entry $fp_partial {
  lassign $entry left bottom right top density
  lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
}
