# -----------------------------------------------------------------------------
# extract_corners.tcl : routed parasitics of the slow and fast corners
# -----------------------------------------------------------------------------
# The router's own extraction read 2 to 4% more capacitance than sign-off's
# on the same layout, and the partition's setup slack 0.12 ns worse (run
# flow_correlation), so the layout goes to OpenROAD's extraction as a DEF.
# Each corner then reads a copy of the result whose capacitance unit
# carries the corner's factor. EXTRACT_LEFS lists the layout's LEF files.
source flow/scripts/rc_values.tcl

proc extract_nominal {folder} {
  file mkdir $folder
  write_def $folder/layout.def
  exec env EXTRACT_DEF=$folder/layout.def EXTRACT_SPEF=$folder/nominal.spef \
    EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
    openroad -exit -no_init -threads 4 flow/scripts/extract_nominal.tcl > $folder/extract.log 2>@1
  return $folder/nominal.spef
}

# A copy of a nominal SPEF file with the capacitance unit scaled, read for
# one corner or, with no corner given, for all
proc read_scaled_spef {nominal scaled factor {corner ""}} {
  set source [open $nominal]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text -> unit unit_name]} {
    error "read_scaled_spef: no C_UNIT line in $nominal"
  }
  set sink [open $scaled w]
  puts -nonewline $sink [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [expr {$unit * $factor}] $unit_name"]
  close $sink
  if {$corner eq ""} {
    read_spef $scaled
  } else {
    read_spef -corner $corner $scaled
  }
}

proc extract_corners {folder} {
  set nominal [extract_nominal $folder]
  dict for {corner factor} $::rc_scale {
    read_scaled_spef $nominal $folder/$corner.spef $factor $corner
  }
}
