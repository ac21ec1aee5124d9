# -----------------------------------------------------------------------------
# clock_sink_fault.tcl : a layout with one clock leaf cut off
# -----------------------------------------------------------------------------
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# The first leaf buffer of the tree loses its input, so its sinks have no clock
set leaf ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} { set leaf $inst; break }
}
if {$leaf eq ""} { error "clock_sink_fault.tcl: no leaf buffer in $::env(FAULT_IN)" }
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    puts "clock_sink_fault.tcl: [$leaf getName] cut from [[$iterm getNet] getName]"
    $iterm disconnect
  }
}
write_db $::env(FAULT_OUT)
