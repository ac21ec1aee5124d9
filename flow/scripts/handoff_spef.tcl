# -----------------------------------------------------------------------------
# handoff_spef.tcl : SPEF of a final layout, one per corner
# -----------------------------------------------------------------------------
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)
set design [[ord::get_db_block] getName]

# -----------------------------------------------------------------------------
# Extraction, as sign-off runs it
# -----------------------------------------------------------------------------
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file readable $rules]} {
  error "handoff_spef.tcl: no extraction rules at $rules"
}

# The technology LEF gives the cuts no resistance; these are the values
# that the sign-off extraction sets.
set cuts {
  Cont    22.0
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1  4.0
  TopVia2  2.2
}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

set nominal $::env(SPEF_DIR)/$design.nominal.spef
write_spef $nominal

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# One extraction serves all three. Only the capacitance unit in the header
# changes, so slow carries max RC and fast min RC, with resistance unchanged.
set stream [open $nominal r]
set text   [read $stream]
close $stream
file delete $nominal

set unit_line {^\*C_UNIT 1 PF$}
if {[regexp -all -line $unit_line $text] != 1} {
  error "handoff_spef.tcl: $nominal has no single '*C_UNIT 1 PF' line"
}

foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
  regsub -line $unit_line $text "*C_UNIT $unit PF" scaled
  set stream [open $::env(SPEF_DIR)/${design}_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
puts "handoff_spef.tcl: $design slow, typ and fast SPEF written"
