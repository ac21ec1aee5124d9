# -----------------------------------------------------------------------------
# report_place.tcl : slow-corner timing and checks of a placed stage
# -----------------------------------------------------------------------------
# Reads one stage in functional mode at the slow corner, with the grade
# derates and the SDC's uncertainty, and writes the reports named below into
# REPORT_DIR. The checks that a flow run must pass go to checks.rpt.

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(REPORT_SDC)
source constraints/grade.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/fastroute.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
report_worst_slack -max -digits 3 > $report_dir/wns.rpt
report_tns -digits 3             >> $report_dir/wns.rpt
report_worst_slack -min -digits 3 >> $report_dir/wns.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set block    [ord::get_db_block]
set findings {}

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
foreach line [split $unconstrained \n] {
  if {[regexp {^\s+(\S+)} $line -> pin] && ![string match *Warning* $line]} {
    lappend findings "unconstrained endpoint $pin"
  }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend findings "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend findings "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend findings "macro [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set stream [open $report_dir/checks.rpt w]
foreach finding $findings {
  puts $stream $finding
}
close $stream
puts "report_place.tcl: [llength $findings] findings, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3]"
