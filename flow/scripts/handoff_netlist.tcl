# -----------------------------------------------------------------------------
# handoff_netlist.tcl : routed netlists of a final layout
# -----------------------------------------------------------------------------
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block  [ord::get_db_block]
set design [$block getName]

# Cells without signal pins (fill, decap)
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}

# The logical netlist leaves out the cells without signal pins, as the
# sign-off netlist does. The one with supply pins keeps every cell, so that
# it matches the GDS device for device.
write_verilog -remove_cells $physical $::env(NETLIST_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(NETLIST_DIR)/$design.pg.v
puts "handoff_netlist.tcl: $design written without [llength $physical] physical masters ([join $physical {, }])"
