# -----------------------------------------------------------------------------
# lane_buffers.tcl : lane port buffers straight below their pins
# -----------------------------------------------------------------------------
# The placer spreads the 1,664 lane buffers sideways in the band under the
# partitions, and the band then overflows horizontally. Each buffer is put
# above its die pin instead, in one of the band's lower rows, so that every
# lane runs straight up to its partition pin. Detailed placement legalizes
# them later.
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $fp_core core_left core_bottom core_right core_top

set site_w [expr {round(0.48 * $dbu)}]
set row_h  [expr {round(3.78 * $dbu)}]
set rows   5
set bottom [expr {round($core_bottom * $dbu)}]

# Lane ports in order along the edge
set lanes {}
foreach bterm [$block getBTerms] {
  if {![string match "pix_valid*" [$bterm getName]] && ![string match "pix_time*" [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} continue
  lappend lanes [list $x $bterm]
}
set lanes [lsort -integer -index 0 $lanes]

set moved 0
set index 0
foreach entry $lanes {
  lassign $entry x bterm
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue

    set width [[$inst getMaster] getWidth]
    set left  [expr {(($x - $width / 2) / $site_w) * $site_w}]
    set row   [expr {$index % $rows}]
    $inst setLocation $left [expr {$bottom + $row * $row_h}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  incr index
}
puts "lane_buffers.tcl: $moved lane buffers below their pins"
