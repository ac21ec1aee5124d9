# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR SDC_FILE MACRO_LIBS MACRO_LEFS BOXES RTL..
# MACRO_LIBS, MACRO_LEFS and BOXES are Tcl lists; RTL files come last.

lassign $argv top out_dir sdc_file macro_libs macro_lefs boxes
set rtl_files [lrange $argv 6 end]

set platform $::env(PLATFORM_DIR)
set threads  [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

file mkdir $out_dir
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries, slow corner; macros last
# -----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Scan twins are swapped in after the floorplan, so synthesis keeps to plain
# flops. The platform bars the rest.
set_dont_use -quiet {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file
source constraints/grade.tcl

# Clock gates from the enables of registers (SYNTH_CLOCK_GATING = 1). The
# gate's test enable is tied off here; the scan swap after the floorplan
# joins it to test_mode.
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) eq "1"}]
if {$clock_gating} {
  set gating_args [list -cells sg13g2_slgcp_1]
  if {[info exists ::env(SYNTH_CLOCK_GATE_MIN_BITS)]} {
    lappend gating_args -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
  }
  if {[info exists ::env(SYNTH_CLOCK_GATE_MAX_BITS)]} {
    lappend gating_args -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
  }
  set_clock_gating {*}$gating_args
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
set synth_args [list -stages $out_dir/stages]
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend synth_args -effort $::env(SYNTH_EFFORT)
}
synthesize {*}$synth_args

write_netlist $out_dir/$top.v
if {$clock_gating} {
  write_hints $out_dir/hints
}

report_results
report_results                    > $out_dir/results.rpt
report_cell_usage -flat           > $out_dir/cells.rpt
report_checks -path_count 20      > $out_dir/timing.rpt
report_check_types -violators     > $out_dir/limits.rpt

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------
# Only registers, clock gates and macros keep their instance path in the flat
# netlist. Every other cell is counted with the unit whose registers it loads
# most, or, where it loads only ports and black boxes, with the unit whose
# registers drive it most. The netlist is written before this and is not
# touched by it.
proc unit_of {name top} {
  foreach level [split [lindex [split $name /] 0] .] {
    if {[string match u_* $level]} {
      return [regsub {[\[$].*} $level ""]
    }
  }
  return $top
}

proc busiest_unit {pins top outside} {
  array set tally {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || [lindex [split $name /] 0] in $outside} {
      continue
    }
    incr tally([unit_of $name $top])
  }
  set best ""
  set most 0
  foreach unit [lsort [array names tally]] {
    if {$tally($unit) > $most} {
      set best $unit
      set most $tally($unit)
    }
  }
  return $best
}

# Black boxes and flip-flops
set box_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $boxes} {
    lappend box_cells [get_full_name $cell]
  }
}

foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro]} {
    set is_flop([get_full_name $cell]) 1
  }
}

# Tally
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set traced [regexp {^_[0-9]+_$} $name]
  if {$traced} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set unit [busiest_unit [get_fanout -from $outputs -endpoints_only] $top $box_cells]
    if {$unit eq ""} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set unit [busiest_unit [get_fanin -to $inputs -startpoints_only] $top $box_cells]
    }
    if {$unit eq ""} {
      set unit $top
    }
  } else {
    set unit [unit_of $name $top]
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit)  0
    set unit_flops($unit)  0
    set unit_area($unit)   0.0
    set unit_traced($unit) 0
  }
  incr unit_cells($unit)
  incr unit_flops($unit) [info exists is_flop($name)]
  incr unit_traced($unit) $traced
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}

# Report
set row_format "%-20s %8s %10s %14s %8s"
set report [open $out_dir/units.rpt w]
puts $report [format $row_format unit cells registers area traced]
set total_cells  0
set total_flops  0
set total_area   0.0
set total_traced 0
foreach unit [lsort [array names unit_cells]] {
  puts $report [format $row_format $unit $unit_cells($unit) $unit_flops($unit) \
    [format %.3f $unit_area($unit)] $unit_traced($unit)]
  incr total_cells  $unit_cells($unit)
  incr total_flops  $unit_flops($unit)
  incr total_traced $unit_traced($unit)
  set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $report [format $row_format total $total_cells $total_flops [format %.3f $total_area] $total_traced]
close $report
