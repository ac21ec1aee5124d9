# -----------------------------------------------------------------------------
# reference_probe.tcl : the port budgets' reference as a session reads it
# -----------------------------------------------------------------------------
# Reads a routed partition with sign-off's SPEF files in one of the ways a
# flow session can: one corner or two (PROBE_CORNERS = one or two), and the
# SDC before or after the parasitics (PROBE_ORDER = sdc_first or
# spef_first). With PROBE_FIRST_SDC, that SDC (a stage's written one) is
# read first, before the parasitics, and the mode's SDC read again after
# them. Prints the reference arrival and the setup slack of the worst path
# from PROBE_FROM at the slow corner, and the latest and earliest clock arrival
# over the session's corners at each pin of PROBE_PINS, as lines that start with 'probe'. Used by run
# flow_reference; 'make reference-probe' runs the four sessions of that run.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "reference_probe.tcl: $name is not set" }
  return $::env($name)
}
set corners [need PROBE_CORNERS]
set order   [need PROBE_ORDER]
if {$corners ni {one two}} { error "reference_probe.tcl: PROBE_CORNERS is '$corners', not one or two" }
if {$order ni {sdc_first spef_first}} { error "reference_probe.tcl: PROBE_ORDER is '$order', not sdc_first or spef_first" }

if {$corners eq "one"} {
  foreach lib [need SLOW_LIB_FILES] { read_liberty $lib }
} else {
  define_corners slow fast
  foreach lib [need SLOW_LIB_FILES] { read_liberty -corner slow $lib }
  foreach lib [need FAST_LIB_FILES] { read_liberty -corner fast $lib }
}
read_db [need PROBE_ODB]

proc read_parasitics {} {
  if {$::corners eq "one"} {
    read_spef [need PROBE_SPEF_SLOW]
  } else {
    read_spef -corner slow [need PROBE_SPEF_SLOW]
    read_spef -corner fast [need PROBE_SPEF_FAST]
  }
}
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  source constraints/grade.tcl
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(PROBE_FIRST_SDC)] && $::env(PROBE_FIRST_SDC) ne ""} {
  read_mode $::env(PROBE_FIRST_SDC)
  read_parasitics
  if {$order eq "spef_first"} { unset_timing_derate; read_mode [need PROBE_SDC] }
} elseif {$order eq "spef_first"} {
  read_parasitics
  read_mode [need PROBE_SDC]
} else {
  read_mode [need PROBE_SDC]
  read_parasitics
}

set corner_args [expr {$corners eq "one" ? {} : {-corner slow}}]
with_output_to_variable text {report_checks -path_delay max -from [get_ports [need PROBE_FROM]] {*}$corner_args -digits 3}
# The input delay's line gives the reference pin's late clock arrival plus
# the input delay (PROBE_INPUT_NS)
if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+\S\s+input external delay} $text -> delay start]
    || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]
    || ![regexp -line {^Endpoint:\s*(\S+)} $text -> endpoint]} {
  error "reference_probe.tcl: cannot read the path from [need PROBE_FROM]:\n$text"
}
if {abs($delay - [need PROBE_INPUT_NS]) > 1e-6} { error "reference_probe.tcl: input delay $delay ns, not [need PROBE_INPUT_NS]" }
set first [expr {[info exists ::env(PROBE_FIRST_SDC)] && $::env(PROBE_FIRST_SDC) ne "" ? " after $::env(PROBE_FIRST_SDC)" : ""}]
puts [format "probe %s %s%s: reference arrival %.3f ns, setup slack %.3f ns to %s" $corners $order $first \
        [expr {$start - $delay}] $slack $endpoint]
foreach name [split [need PROBE_PINS] ","] {
  set pin [get_pins $name]
  if {$pin eq ""} { error "reference_probe.tcl: no pin $name" }
  puts [format "probe pin %s: latest %.3f ns, earliest %.3f ns (over the session's corners)" $name \
          [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
