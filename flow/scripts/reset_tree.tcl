# -----------------------------------------------------------------------------
# reset_tree.tcl : balanced buffer tree of the reset net
# -----------------------------------------------------------------------------
# Left to repair, the reset net of about 4,000 registers became chains of up
# to 21 slew buffers. Once the tree of the clock is built, the buffers that
# repair put on the reset net are taken out, the reset pins are grouped by
# place, eight to a buffer at the group's centre, and the groups' buffers
# again, until eight loads or fewer remain.

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffers below a net, and the pins that they end on
proc buffer_cone {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      buffer_cone [[$inst findITerm X] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $fanout pins, halving along the longer side
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  # Whole groups on each side, so that no group is left short
  set groups [expr {int(ceil([llength $items] / double($fanout)))}]
  set half [expr {($groups / 2) * $fanout}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_groups [lrange $sorted $half end] $fanout]]
}

set block  [ord::get_db_block]
set fanout 8
set cells  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16}

# The reset net is named by a port (RESET_PORT) or by one of its loads
# (RESET_LOAD, instance and pin), since synthesis keeps no name for it. The
# port keeps its input buffer; from a load, the walk goes up to the first
# driver that is not a buffer.
if {[info exists ::env(RESET_PORT)]} {
  set reset_net [[$block findBTerm $::env(RESET_PORT)] getNet]
  set loads [input_loads $reset_net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set reset_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
} else {
  lassign $::env(RESET_LOAD) load_inst load_pin
  set reset_net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
  while {[driver_of $reset_net] ne "NULL" && [is_buffer [driver_of $reset_net]]} {
    set reset_net [[[driver_of $reset_net] findITerm A] getNet]
  }
}
if {$reset_net eq "NULL"} {
  error "reset_tree.tcl: no reset net"
}

# Repair's buffers out
set buffers {}
set loads {}
buffer_cone $reset_net buffers loads
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $reset_net
}
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "reset_tree.tcl: [llength $buffers] buffers taken out of [$reset_net getName], [llength $loads] loads"

# Tree, one level a pass
set level 0
set made 0
while {[llength $loads] > $fanout} {
  set items [lmap iterm $loads {concat [list $iterm] [pin_center $iterm]}]
  set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
  set next {}
  set index 0
  foreach group [split_groups $items $fanout] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set name rstbuf_${level}_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $reset_net
    lappend next [$inst findITerm A]
    incr index
    incr made
  }
  puts "reset_tree.tcl: level $level, $index [$master getName] for [llength $loads] loads"
  set loads $next
  incr level
}

# The tree stays as built. Repair may still buffer the net above it, which
# spans the level.
foreach inst [$block getInsts] {
  if {[string match rstbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
global_connect
puts "reset_tree.tcl: $made buffers in $level levels under [$reset_net getName]"
