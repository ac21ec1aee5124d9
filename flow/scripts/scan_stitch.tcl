# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# -----------------------------------------------------------------------------
# SCAN_CHAINS lists each clock port with its first and last chain index, as
# "clk 0 31". Flops of one clock are cut into bands by height, one chain a
# band, and each band runs west to east. A synchroniser's first stage never
# ends a chain (SCAN_NO_END), because the chain's output would then carry a
# metastable value off the domain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_length 300

# -----------------------------------------------------------------------------
# A first placement, if the pins were fixed in the floorplan
# -----------------------------------------------------------------------------
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# -----------------------------------------------------------------------------
# Scan flops by clock port
# -----------------------------------------------------------------------------
# Follows a clock pin back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch.tcl: no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Takes a port off its constant driver, and removes the driver once unread.
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set readers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr readers }
    }
    if {$readers || $driver eq ""} break
    set inst     [$driver getInst]
    set input    [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {*meta* *stage1*}}]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
set report {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan_stitch.tcl: no scan flop on clock $clock"
  }
  set flops  [lsort -integer -index 1 [dict get $domains $clock]]
  set chains [expr {$last - $first + 1}]
  set total  [llength $flops]
  if {$total > $chains * $max_length} {
    error "scan_stitch.tcl: $total flops on $clock exceed $chains chains of $max_length"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $total / $chains}]
    set to   [expr {($chain + 1) * $total / $chains - 1}]
    set band [lsort -integer -index 0 [lrange $flops $from $to]]
    if {![llength $band]} continue
    set band [lmap entry $band { lindex $entry 2 }]

    set end [lindex $band end]
    if {[matches_any [$end getName] $no_end]} {
      for {set index [expr {[llength $band] - 2}]} {$index >= 0} {incr index -1} {
        if {![matches_any [[lindex $band $index] getName] $no_end]} break
      }
      if {$index < 0} {
        error "scan_stitch.tcl: chain [expr {$first + $chain}] holds only synchroniser stages"
      }
      set band [concat [lreplace $band $index $index] [list [lindex $band $index]]]
    }

    set index [expr {$first + $chain}]
    set net [port_net "scan_in\[$index\]"]
    foreach inst $band {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    free_output "scan_out\[$index\]"
    [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $net
    lappend report [list $index $clock [llength $band]]
  }
}

set stream [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $report {
  puts $stream [join $entry " "]
}
close $stream
puts "scan_stitch.tcl: [llength $report] chains, longest [tcl::mathfunc::max {*}[lmap entry $report { lindex $entry 2 }]]"
