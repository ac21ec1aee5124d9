# -----------------------------------------------------------------------------
# clock_nets.tcl : upper clock nets on Metal4/Metal5 with the wide rule
# -----------------------------------------------------------------------------
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform [env_or PLATFORM_DIR "[env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2"]
set sram_lef "[env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

set trunk_layers  {Metal4 Metal5}
set clock_ports   [env_or CLOCK_PORTS "clk hclk"]
set partitions    [env_or PARTITION_MASTERS "hist_part"]
set clock_cells   [env_or CLOCK_CELLS "sg13g2_buf_* sg13g2_inv_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*"]
set clock_gates   [env_or CLOCK_GATES "sg13g2_lgcp_* sg13g2_slgcp_*"]
set lefs          [env_or CLOCK_LEFS "$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_lef"]

# Pin access needs short jogs below Metal4, and the router narrows a wide
# wire to the default width where it meets a pin. Segments up to this length
# are taken as pin access or taper, on any layer and width; longer ones are
# listed.
set stub_um       [env_or CLOCK_STUB_UM 4.0]

proc fail {message} {
  puts "clock_nets: FAIL, $message"
  exit 1
}

# =============================================================================
# Self-test: a clean and a faulty layout, each checked in its own session
# =============================================================================
proc test_def {routes} {
  set text "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN tiny ;\n"
  append text "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
  append text "NONDEFAULTRULES 1 ;\n- trunk\n"
  foreach {layer width spacing} {Metal1 160 180 Metal2 200 210 Metal3 200 210 Metal4 400 420
                                 Metal5 400 420 TopMetal1 1640 1640} {
    append text "  + LAYER $layer WIDTH $width SPACING $spacing\n"
  }
  append text " ;\nEND NONDEFAULTRULES\n"
  append text "COMPONENTS 4 ;\n- b1 sg13g2_buf_8 + PLACED ( 10000 10080 ) N ;\n"
  append text "- b2 sg13g2_buf_8 + PLACED ( 50000 10080 ) N ;\n- b3 sg13g2_buf_8 + PLACED ( 50000 30240 ) N ;\n"
  append text "- f1 sg13g2_dfrbpq_1 + PLACED ( 70000 10080 ) N ;\nEND COMPONENTS\n"
  append text "PINS 1 ;\n- clk + NET clk + DIRECTION INPUT + USE CLOCK\n"
  append text "  + PORT + LAYER Metal4 ( -100 0 ) ( 100 200 ) + PLACED ( 0 50000 ) N ;\nEND PINS\n"
  append text "NETS 3 ;\n"
  append text "- clk ( PIN clk ) ( b1 A ) + USE CLOCK + NONDEFAULTRULE trunk\n  + ROUTED [dict get $routes clk] ;\n"
  append text "- n1 ( b1 X ) ( b2 A ) ( b3 A ) + USE CLOCK [dict get $routes n1_rule]\n"
  append text "  + ROUTED [dict get $routes n1] ;\n"
  append text "- n2 ( b2 X ) ( f1 CLK ) + USE CLOCK\n  + ROUTED Metal2 ( 55000 11500 ) ( 70500 * ) ;\n"
  append text "END NETS\nEND DESIGN\n"
  return $text
}

proc self_test {} {
  set folder build/clock_nets/self_test
  file mkdir $folder
  set clean [dict create \
    clk     "Metal4 ( 0 50000 ) ( 10500 * ) Via3_YX NEW Metal4 ( 10500 50000 ) ( * 11500 ) Via3_YX\
             NEW Metal3 ( 10500 11500 ) ( 11000 * )" \
    n1_rule "+ NONDEFAULTRULE trunk" \
    n1      "Metal5 ( 15000 11500 ) ( 50500 * ) Via4_YX NEW Metal5 ( 30000 11500 ) ( * 31600 )\
             NEW Metal5 ( 30000 31600 ) ( 50500 * )"]
  set faulty [dict create \
    clk     "Metal4 ( 0 50000 ) ( 10500 * ) Via3_YX NEW Metal3 ( 10500 50000 ) ( * 11500 )" \
    n1_rule "" \
    n1      "Metal2 ( 15000 11500 ) ( 50500 * ) NEW Metal5 ( 30000 11500 ) ( * 31600 )"]
  set staircase [dict replace $clean n1 "[dict get $clean n1]\
             NEW Metal5 TAPER ( 50500 11500 ) ( 53000 * ) Via4_YX ( * 14000 ) Via4_YX ( 55500 * )"]
  set wrong 0
  foreach {name routes must} [list clean $clean pass faulty $faulty fail staircase $staircase fail] {
    set def [file join $folder $name.def]
    set stream [open $def w]
    puts -nonewline $stream [test_def $routes]
    close $stream
    set failed [catch {exec env CLOCK_DEF=$def CLOCK_NETS_SELF_TEST= CLOCK_PORTS=clk \
                          [info nameofexecutable] -exit -no_init [info script]} output]
    puts "--- self-test $name (must $must)"
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(clock_nets|  )}] "\n"]
    if {($must eq "pass") == $failed} { incr wrong }
  }
  if {$wrong} {
    fail "self-test, $wrong of 3 layouts judged wrongly"
  }
  puts "clock_nets self-test: PASS"
  exit 0
}

if {[env_or CLOCK_NETS_SELF_TEST ""] ne ""} {
  self_test
}

# =============================================================================
# Layout
# =============================================================================
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
  if {![file exists $::env(CLOCK_ODB)]} { fail "missing database $::env(CLOCK_ODB)" }
  read_db $::env(CLOCK_ODB)
} else {
  set def [env_or CLOCK_DEF ""]
  if {$def eq ""} { fail "set CLOCK_DEF to the layout after clock tree synthesis or routing" }
  if {![file exists $def]} { fail "missing layout $def" }
  foreach lef $lefs {
    if {![file exists $lef]} { fail "missing LEF $lef" }
    read_lef $lef
  }
  read_def $def
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# =============================================================================
# Upper clock nets, traced from the clock ports
# =============================================================================
# A net is at the leaf level when it drives the clock pin of a register, a
# clock gate or an SRAM, as the router and the tree builder count it; any
# other net that the walk reaches from a clock port, through buffers,
# inverters and clock gates, is above it. A partition's clock pin counts as
# above the leaf level, since the partition's tree continues it.
set roots {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
if {![llength $roots]} { fail "none of the clock ports ($clock_ports) is in the layout" }

set upper   [dict create]
set visited [dict create]
set queue   $roots
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    if {[matches $name $partitions]} continue
    if {[matches $name $clock_gates]} {
      set leaf 1
    }
    if {[matches $name $clock_cells]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {A CLK}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      # Only LEF is read, so any other load is a register's or an SRAM's
      # clock pin
      set leaf 1
    }
  }
  if {!$leaf} {
    dict set upper [$net getName] $net
  }
}
if {![dict size $upper]} { fail "no clock net above the leaf level was found from $clock_ports" }

# =============================================================================
# Wires of each upper net
# =============================================================================
proc rule_is_wide {rule layer} {
  if {$rule eq "NULL" || $rule eq ""} { return 0 }
  set width   [$rule getWidth]
  set spacing [$rule getSpacing]
  return [expr {$width >= 2 * [$layer getWidth] && $spacing >= 2 * [$layer getSpacing]}]
}

set exceptions {}
set longest    [list 0.0 "" "" 0 0]

# A run of several narrow pieces over the allowance; a single piece is
# listed by itself
proc close_run {name} {
  upvar run run problems problems stub_um stub_um
  lassign $run um pieces x y
  if {$pieces > 1 && $um > $stub_um} {
    lappend problems [format "%.2f um without the wide rule in %d pieces joined by vias from (%.2f %.2f)" \
                        $um $pieces $x $y]
  }
  if {$pieces > 1 && $um > [lindex $::longest 0]} {
    set ::longest [list $um $name "$pieces pieces" $x $y]
  }
  set run [list 0.0 0 0 0]
}
puts [format "%-40s %-14s %10s %10s %10s" net rule Metal4_um Metal5_um other_um]
foreach name [lsort [dict keys $upper]] {
  set net  [dict get $upper $name]
  set ndr  [$net getNonDefaultRule]
  set wire [$net getWire]
  set rule_name [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}]
  set length [dict create Metal4 0 Metal5 0 other 0]
  set problems {}

  if {$ndr eq "NULL"} {
    lappend problems "no non-default rule"
  } else {
    foreach layer_name $trunk_layers {
      set layer [$tech findLayer $layer_name]
      if {![rule_is_wide [$ndr getLayerRule $layer] $layer]} {
        lappend problems "rule $rule_name is not double width and spacing on $layer_name"
      }
    }
  }

  if {$wire eq "NULL"} {
    lappend problems "not routed"
  } else {
    # Segments are runs between points of one path; a RULE op marks a wide path
    # Narrow pieces joined by vias form one run, so that a staircase of
    # short pieces counts as the stretch it is
    set decoder  [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set wide 0
    set run      [list 0.0 0 0 0]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE || $op == $odb::dbWireDecoder_PATH
          || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
          || $op == $odb::dbWireDecoder_VWIRE} {
        close_run $name
      }
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set previous ""
        set wide 0
        continue
      }
      if {$op == $odb::dbWireDecoder_RULE} {
        set wide 1
        continue
      }
      # A via stands at the last point, and the path goes on from there on
      # the via's other layer
      if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set um [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        if {$layer in $trunk_layers && $wide} {
          close_run $name
        } else {
          lassign $run run_um pieces run_x run_y
          if {$pieces == 0} {
            set run [list $um 1 [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
          } else {
            set run [list [expr {$run_um + $um}] [expr {$pieces + 1}] $run_x $run_y]
          }
        }
        if {$layer in $trunk_layers} {
          dict set length $layer [expr {[dict get $length $layer] + $um}]
          if {!$wide && $um > [lindex $longest 0]} {
            set longest [list $um $name $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
          }
          if {!$wide && $um > $stub_um} {
            lappend problems [format "%.2f um on %s without the wide rule at (%.2f %.2f)" \
                                $um $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
          }
        } else {
          dict set length other [expr {[dict get $length other] + $um}]
          if {$um > $stub_um} {
            lappend problems [format "%.2f um on %s at (%.2f %.2f)" \
                                $um $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
          }
        }
      }
      set previous $point
    }
    if {[dict get $length Metal4] + [dict get $length Metal5] == 0} {
      lappend problems "no wire on Metal4 or Metal5"
    }
  }

  puts [format "%-40s %-14s %10.1f %10.1f %10.1f" $name $rule_name \
          [dict get $length Metal4] [dict get $length Metal5] [dict get $length other]]
  foreach problem $problems {
    lappend exceptions "$name: $problem"
  }
}

# =============================================================================
# Verdict
# =============================================================================
if {[lindex $longest 1] eq ""} {
  puts "clock_nets: no stretch of Metal4 or Metal5 without the wide rule"
} else {
  puts [format "clock_nets: longest stretch without the wide rule %.2f um (allowed %.1f at a pin), %s on %s at (%.2f %.2f)" \
          [lindex $longest 0] $stub_um {*}[lrange $longest 1 end]]
}
puts "clock_nets: [dict size $upper] clock nets above the leaf level, [llength $exceptions] exceptions"
foreach exception $exceptions {
  puts "  $exception"
}
if {[llength $exceptions]} {
  fail "[llength $exceptions] exceptions"
}
puts "clock_nets: PASS"
exit 0
