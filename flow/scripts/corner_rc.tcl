# -----------------------------------------------------------------------------
# corner_rc.tcl : estimated wire values of the slow and fast corners
# -----------------------------------------------------------------------------
# The platform's nominal layer values, read from its own file, take each
# corner's capacitance factor; vias take sign-off's resistances.
source flow/scripts/rc_values.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file

# Resistance is in kilohms here, as in the cell libraries
dict for {corner scale} $::rc_scale {
  foreach line [split $rc_text "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
  }
  dict for {via ohms} $::rc_cuts {
    if {$via eq "Cont"} continue
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
}
