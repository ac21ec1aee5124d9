# -----------------------------------------------------------------------------
# report_routed.tcl : timing and clock tree of a stage after placement
# -----------------------------------------------------------------------------
# Reads one saved stage in functional mode with the slow and fast corners and
# propagated clocks. Wires are estimated from placement after the tree, from
# the global routes after global routing, and extracted on the final layout.

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

source flow/scripts/corner_rc.tcl
source flow/scripts/extract_corners.tcl
source flow/scripts/read_constraints.tcl

if {$::env(REPORT_STAGE) eq "final"} {
  extract_corners $report_dir/spef
} elseif {$::env(REPORT_STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# The SDC on these parasitics, as sign-off reads it (flow/scripts/read_constraints.tcl)
read_constraints $::env(REPORT_SDC)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
set stream [open $report_dir/wns.rpt w]
puts $stream "setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $stream "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $stream "hold_wns  [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $stream "hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 3]"

# Worst slack of each corner, and of the reset's recovery and removal
proc worst_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return none }
  return [sta::format_time [[lindex $paths 0] slack] 3]
}
foreach corner {slow fast} {
  puts $stream "setup_$corner [worst_slack max $corner]"
  puts $stream "hold_$corner [worst_slack min $corner]"
  puts $stream "recovery_$corner [worst_slack max $corner -path_group asynchronous]"
  puts $stream "removal_$corner [worst_slack min $corner -path_group asynchronous]"
}
close $stream

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt

# An ECO, which no repair follows, stops on a pin over the slew or
# capacitance limit. The fanout here counts antenna diodes, which sign-off
# does not, so the base's reset buffers read 9 of 8.
if {[info exists ::env(REPORT_LIMITS_FAIL)] && $::env(REPORT_LIMITS_FAIL) eq "1"} {
  report_check_types -max_slew -max_capacitance -violators > $report_dir/slew_cap.rpt
  set violations [regexp -all {VIOLATED} [exec cat $report_dir/slew_cap.rpt]]
  if {$violations} {
    puts "report_routed.tcl: FAIL, $violations pins over the slew or capacitance limit ($report_dir/slew_cap.rpt)"
    exit 1
  }
  puts "report_routed.tcl: no pin over the slew or capacitance limit"
}

# scan_en into the flops of each clock, at that clock's shift period
if {[string match *shift* $::env(REPORT_SDC)] && [llength [get_ports -quiet scan_en]]} {
  set stream [open $report_dir/scan_en.rpt w]
  close $stream
  foreach clock [all_clocks] {
    report_checks -from [get_ports scan_en] -to $clock -path_delay max -digits 3 >> $report_dir/scan_en.rpt
  }
}

# Paths into registers whose D net carries REPORT_NET_PREFIX (an ECO's nets),
# and out of the ECO's own registers
if {[info exists ::env(REPORT_NET_PREFIX)] && $::env(REPORT_NET_PREFIX) ne ""} {
  set ends {}
  set starts {}
  foreach pin [all_registers -data_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![catch {get_full_name $net} name] && [string match "$::env(REPORT_NET_PREFIX)*" $name]} {
      lappend ends $pin
    }
  }
  foreach pin [all_registers -output_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![catch {get_full_name $net} name] && [string match "$::env(REPORT_NET_PREFIX)*" $name]} {
      lappend starts $pin
    }
  }
  if {![llength $ends] || ![llength $starts]} {
    puts "report_routed.tcl: FAIL, no register on a net named $::env(REPORT_NET_PREFIX)*"
    exit 1
  }
  set stream [open $report_dir/eco_paths.rpt w]
  foreach {side name} {max setup min hold} {
    foreach corner {slow fast} {
      set into [find_timing_paths -to $ends -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      set from [find_timing_paths -from $starts -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      set line [format "%s %s: into the ECO's registers %s ns, from them %s ns" $name $corner \
        [sta::format_time [[lindex $into 0] slack] 3] [sta::format_time [[lindex $from 0] slack] 3]]
      puts $stream $line
      puts "report_routed.tcl: eco paths, $line"
    }
  }
  close $stream
  report_checks -to $ends -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_dir/eco_paths.rpt
  report_checks -from $starts -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_dir/eco_paths.rpt
}

# -----------------------------------------------------------------------------
# Clock tree, slow corner
# -----------------------------------------------------------------------------
report_clock_latency -scenes slow -digits 3 > $report_dir/clock.rpt
report_clock_latency -scenes fast -digits 3 >> $report_dir/clock.rpt
report_clock_skew -setup -scenes slow -digits 3 >> $report_dir/clock.rpt

puts "report_routed.tcl: [join [split [string trim [exec cat $report_dir/wns.rpt]] \n] {, }]"

# -----------------------------------------------------------------------------
# Mean leaf arrival of clk (REPORT_LEAF_MEAN = 1, the partition's final
# layout): the latest rising arrival at every register and SRAM clock pin,
# from the clk pin, averaged, at the slow corner. The top's clock tree stage
# sets the stages ahead of the partition pins' tree from the pins' estimated
# arrival plus this mean (flow/scripts/part_clock_pins.tcl); the routed repair
# then uses the views' tables of both corners (flow/scripts/write_views.tcl).
# -----------------------------------------------------------------------------
if {[info exists ::env(REPORT_LEAF_MEAN)] && $::env(REPORT_LEAF_MEAN) eq "1"} {
  report_worst_slack -max > /dev/null
  set lates {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path in {NULL ""}} continue
    lappend lates [expr {[$path arrival] * 1e9}]
  }

  if {[llength $lates] < 100} {
    puts "report_routed.tcl: FAIL, only [llength $lates] clock sinks of clk have an arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set stream [open $report_dir/leaf_mean.rpt w]
  puts $stream [format "clk %.4f %d" $mean [llength $lates]]
  close $stream
  puts [format "report_routed.tcl: clk mean leaf arrival %.4f ns over %d sinks (slow)" $mean [llength $lates]]
}

# -----------------------------------------------------------------------------
# Final layout: no negative slack in the mode reported
# -----------------------------------------------------------------------------
# The layout flow repairs the functional mode alone, so the shift report is
# the first place where a shift path can show a miss; it stops the build.
if {$::env(REPORT_STAGE) eq "final"} {

  # Every register and macro clock pin has a clock arrival. A loop or a cut
  # in a tree leaves sinks without one, and neither the slacks nor the skew
  # report shows them.
  report_worst_slack -max > /dev/null
  set sinks [all_registers -clock_pins]
  foreach inst [get_cells -quiet -filter "is_macro"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
  }
  set unclocked {}
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path in {NULL ""}} { lappend unclocked [get_full_name $pin] }
  }
  if {[llength $unclocked]} {
    puts "report_routed.tcl: FAIL, [llength $unclocked] of [llength $sinks] clock sinks have no clock arrival,\
      first [lrange $unclocked 0 4]"
    exit 1
  }
  puts "report_routed.tcl: [llength $sinks] clock sinks, each with a clock arrival"

  set misses {}
  foreach {side name} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack < 0} {
      lappend misses "$name [sta::format_time $slack 3] ns"
    }
  }
  set mode [file tail [file rootname $::env(REPORT_SDC)]]
  if {[llength $misses]} {
    puts "report_routed.tcl: FAIL, $mode: [join $misses {, }]"
    exit 1
  }
  puts "report_routed.tcl: $mode setup and hold met"
}
