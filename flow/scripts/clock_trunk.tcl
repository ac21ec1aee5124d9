# -----------------------------------------------------------------------------
# clock_trunk.tcl : whole-clock stages down the west side channel
# -----------------------------------------------------------------------------
# The tree builder places the stages that carry the whole clock on a path
# from the pin to the tree's centre below bank 0, across the bank channel and
# along the SRAM pin rows, where the router narrows the wide wire beside the
# pins. Those stages are placed again here, evenly spaced along a corridor
# down the middle of the west side channel and then east, at a set clearance
# below the front region's top edge, to the branch stage that feeds the
# rest of the tree. The stages are found from the clock port, so the script
# holds no instance name.
source $::env(PLAN_TCL)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set port      $::env(CLOCK_TRUNK_PORT)
set clearance $::env(CLOCK_TRUNK_CLEARANCE)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_stage {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# Stages from the port while each drives one stage alone
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "clock_trunk.tcl: no $port port net"
}
set chain {}
set net [$bterm getNet]
while {1} {
  set loads [clock_loads $net]
  if {[llength $loads] != 1 || ![is_stage [lindex $loads 0]]} {
    break
  }
  set stage [lindex $loads 0]
  lappend chain $stage
  set net [output_net $stage]
  if {$net eq "NULL"} {
    error "clock_trunk.tcl: [$stage getName] drives no net"
  }
}
if {[llength $chain] < 3} {
  error "clock_trunk.tcl: [llength $chain] whole-clock stages from $port, expected a root, repeaters and a branch"
}

# The root stays straight below the pin, on a legal site, while the cells
# round it are legalized; a jog along the die edge to it would be a taper
lassign $fp_core core_left core_bottom core_right core_top
set root      [lindex $chain 0]
set site_w    [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$root getLocation] root_x root_y
set root_x    [expr {round(double($root_x - round($core_left * $dbu)) / $site_w) * $site_w + round($core_left * $dbu)}]
$root setLocation $root_x $root_y
$root setPlacementStatus FIRM

# Corridor: down the west channel, then east to the branch stage
set corridor_x [expr {($core_left + $fp_west_edge) / 2.0}]
set branch     [lindex $chain end]
set repeaters  [lrange $chain 1 end-1]
lassign [$branch getLocation] branch_x branch_y
set top_y      [expr {double($root_y) / $dbu}]
set bottom_y   [expr {$fp_front_top - $clearance}]
set branch_um  [expr {double($branch_x + [[$branch getMaster] getWidth] / 2) / $dbu}]

set drop       [expr {$top_y - $bottom_y}]
set run        [expr {abs($branch_um - $corridor_x)}]
set pitch      [expr {($drop + $run) / ([llength $chain] - 1)}]
set row_h      [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc place_centre {inst x y} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set index 1
foreach stage $repeaters {
  set along [expr {$index * $pitch}]
  if {$along <= $drop} {
    set x $corridor_x
    set y [expr {$top_y - $along}]
  } else {
    set x [expr {$corridor_x + ($branch_um > $corridor_x ? 1 : -1) * ($along - $drop)}]
    set y $bottom_y
  }
  set y [expr {floor(($y - $core_bottom) / $row_h) * $row_h + $core_bottom}]
  place_centre $stage $x $y
  puts [format "clock_trunk.tcl: %s at (%.2f %.2f)" [$stage getName] $x $y]
  incr index
}
set y [expr {floor(($bottom_y - $core_bottom) / $row_h) * $row_h + $core_bottom}]
place_centre $branch $branch_um $y
puts [format "clock_trunk.tcl: branch %s at (%.2f %.2f), %d stages %.0f um apart" \
        [$branch getName] $branch_um $y [llength $chain] $pitch]

# -----------------------------------------------------------------------------
# Tap for the subtrees above the front region
# -----------------------------------------------------------------------------
# The branch stage also feeds the subtrees that clock the bank and north
# channels, whose wires climb back past the SRAMs from the front region, so
# those registers were the latest of the partition. They take the clock from
# the corridor instead, through a tap beside the stage nearest their height,
# and the tap's cell and delay stages are chosen to bring the latest register
# arrivals of the whole partition closest together, timed on this placement.
# Registers whose latest arrival is compared, SRAMs and gates aside
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]
      || [string match *lgcp* [[$inst getMaster] getName]]} continue
  lappend register_pins [list $pin [$inst getName]]
}

# Placement estimates read the routed wires of the channels' subtrees short,
# since those wires pass the SRAMs in the side channels, so their registers
# count CLOCK_TAP_BIAS later than estimated
set ::tap_late [dict create]
proc tap_spread {pins} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set lates {}
  foreach entry $pins {
    lassign $entry pin name
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path in {NULL ""}} continue
    set late [expr {[dict exists $::tap_late $name] ? $::env(CLOCK_TAP_BIAS) : 0.0}]
    lappend lates [expr {[$path arrival] * 1e9 + $late}]
  }
  return [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
}

set upper {}
foreach inst [clock_loads [output_net $branch]] {
  lassign [$inst getLocation] x y
  if {[is_stage $inst] && $y > $fp_front_top * $dbu} {
    lappend upper $inst
  }
}

# Register clock pins behind the channels' subtrees
proc tap_members {upper} {
  set ::tap_late [dict create]
  set queue $upper
  set seen  [dict create]
  while {[llength $queue]} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] && ![string match *lgcp* [[$load getMaster] getName]]} {
        dict set ::tap_late [$load getName] 1
      } elseif {![[$load getMaster] isBlock]} {
        lappend queue $load
      }
    }
  }
}

proc inversions {chain stage} {
  set count 0
  foreach inst $chain {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr count }
    if {$inst eq $stage} break
  }
  return $count
}

if {[llength $upper]} {
  tap_members $upper

  set upper_y 0.0
  foreach inst $upper {
    lassign [$inst getLocation] x y
    set upper_y [expr {$upper_y + double($y) / $dbu / [llength $upper]}]
  }
  set feed ""
  foreach stage [lrange $chain 0 end-1] {
    lassign [$stage getLocation] x y
    set distance [expr {abs(double($y) / $dbu - $upper_y)}]
    if {$feed eq "" || $distance < $feed_distance} {
      set feed          $stage
      set feed_distance $distance
    }
  }
  set feed_net [output_net $feed]
  set invert   [expr {([inversions $chain $feed] + [inversions $chain $branch]) % 2}]
  set kind     [expr {$invert ? "inv" : "buf"}]
  set tap_y    [expr {floor(($upper_y - $core_bottom) / $row_h) * $row_h + $core_bottom}]
  set tap_x    [expr {$corridor_x + 10.0}]

  proc tap_build {feed_net upper kind size stages x y} {
    set block [ord::get_db_block]
    foreach inst $upper {
      [$inst findITerm A] disconnect
    }
    set index 0
    while {[set inst [$block findInst clkbuf_tap${index}_clk]] ne "NULL"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy [$block findNet clknet_tap${index}_clk]
      incr index
    }
    set input $feed_net
    for {set index 0} {$index <= $stages} {incr index} {
      set cell   [expr {$index == $stages ? "sg13g2_${kind}_$size" : "sg13g2_buf_2"}]
      set master [[ord::get_db] findMaster $cell]
      set inst   [odb::dbInst_create $block $master clkbuf_tap${index}_clk]
      $inst setLocation [expr {round(($x + 5.0 * $index) * [$block getDbUnitsPerMicron])}] \
        [expr {round($y * [$block getDbUnitsPerMicron])}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set input [odb::dbNet_create $block clknet_tap${index}_clk]
      $input setSigType CLOCK
      [$inst findITerm [expr {$kind eq "inv" && $index == $stages ? "Y" : "X"}]] connect $input
    }
    foreach inst $upper {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $input
    }
  }

  set before [tap_spread $register_pins]
  set best   ""
  foreach stages {0 1 2} {
    foreach size {1 2 4 8 16} {
      if {[[ord::get_db] findMaster sg13g2_${kind}_$size] eq "NULL"} continue
      tap_build $feed_net $upper $kind $size $stages $tap_x $tap_y
      set spread [tap_spread $register_pins]
      puts [format "clock_trunk.tcl: tap sg13g2_%s_%s after %d stages, spread %.3f ns" $kind $size $stages $spread]
      if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $size $stages]
      }
    }
  }
  lassign $best spread size stages
  tap_build $feed_net $upper $kind $size $stages $tap_x $tap_y
  puts [format "clock_trunk.tcl: %d subtrees on a tap from %s, sg13g2_%s_%s after %d stages, spread %.3f ns (%.3f from the branch)" \
          [llength $upper] [$feed getName] $kind $size $stages [tap_spread $register_pins] $before]
}

set trunk_fixed $chain
set index 0
while {[set inst [$block findInst clkbuf_tap${index}_clk]] ne "NULL"} {
  lappend trunk_fixed $inst
  incr index
}
