# -----------------------------------------------------------------------------
# clock_ndr.tcl : wide, spaced clock trunks on Metal4 and Metal5
# -----------------------------------------------------------------------------
# A net above the leaf level drives no clock pin of a register or macro. Those
# nets take double width and double spacing on the two upper signal layers,
# and the leaf nets keep the default rule.

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock_ndr.tcl: $trunk_nets trunk nets on clock_trunk"
