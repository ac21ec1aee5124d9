# -----------------------------------------------------------------------------
# part_antennas.tcl : diodes at the partitions' pins before routing
# -----------------------------------------------------------------------------
# The partition's abstract has no antenna values, so the router cannot see a
# long top wire into a partition gate, or from a partition driver into a top
# gate. Each partition input gets a diode beside its pin, and each top gate
# that a partition drives gets one beside it.
source $::env(PLAN_TCL)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master "part_antenna_$::diode_count"]
  incr ::diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The reset tree's nets are kept from repair, not from diodes
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fp_part} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition's edge
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set margin [expr {round(2.0 * $dbu)}]
      if {$y <= [$box yMin] + $margin} {
        set y [expr {[$box yMin] - round(4.0 * $dbu)}]
      } elseif {$y >= [$box yMax] - $margin} {
        set y [expr {[$box yMax] + $margin}]
      } elseif {$x <= [$box xMin] + $margin} {
        set x [expr {[$box xMin] - round(2.0 * $dbu)}]
      } else {
        set x [expr {[$box xMax] + $margin}]
      }
      add_diode $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      # Beside each top gate that the partition drives
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $diode $net $x $y
      }
    }
  }
}

global_connect
detailed_placement
puts "part_antennas.tcl: $::diode_count diodes at the partitions' pins"
