# -----------------------------------------------------------------------------
# clock_ndr.tcl : wide, spaced clock trunks on Metal4 and Metal5
# -----------------------------------------------------------------------------
# Every net from a clock port through buffers, inverters and clock gates is a
# clock net. One that drives the clock pin of a register, a clock gate or an
# SRAM is a leaf net and keeps the default rule, as the router counts it;
# every other one, a partition's clock pin and a clock gate's output into its
# own buffers included, takes double width and double spacing on the two
# upper signal layers. The rule and the layer range are not kept from one
# stage to the next for nets that a repair or an ECO makes, so every stage
# that creates or routes clock nets sources this file again.

set block      [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
}

set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_lgcp_* sg13g2_slgcp_*}
set queue      {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}

set seen        [dict create]
set trunk_names {}
set trunk_nets  0
set leaf_nets  0
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  $net setSigType CLOCK

  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set tree   0
    foreach pattern $tree_cells {
      if {[string match $pattern [$master getName]]} { set tree 1 }
    }
    if {$tree} {
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      if {[string match "sg13g2_*lgcp_*" [$master getName]]} {
        set leaf 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[$master isSequential] || ([$master isBlock] && [$master getName] ne "hist_part")} {
      set leaf 1
    }
  }

  if {$leaf} {
    incr leaf_nets
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_names [$net getName]
    incr trunk_nets
  }
}
# A trunk that lies within one routing cell gets no layer range from
# set_routing_layers -clock, so each trunk net gets its own through the
# router's hook.
set layer_nets  $trunk_names
set layer_range Metal4-Metal5
source tools/net_layers.tcl
puts "clock_ndr.tcl: $trunk_nets trunk nets on clock_trunk, $leaf_nets leaf nets"
