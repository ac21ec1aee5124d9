# -----------------------------------------------------------------------------
# eco_hot.tcl : hot-pixel interrupt on spare cells, metal only
# -----------------------------------------------------------------------------
# Change request ECO 1 (specification section 13.1): IRQ_STATUS bit 4 and
# IRQ_ENABLE bit 4. Only connections change: spare cells are joined to nets of
# the routed top, no cell is added, removed or moved, and only the nets whose
# pins changed are routed again.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)

source flow/scripts/corner_rc.tcl
source flow/scripts/fastroute.tcl
source flow/scripts/extract_corners.tcl
source flow/scripts/read_constraints.tcl

# The base as extracted, so that each join below sees the setup slack of the
# copies it chooses from (flow/scripts/read_constraints.tcl)
extract_corners $::env(ECO_DIR)/base_rc
read_constraints $::env(ECO_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set max_fanout 8
set log   [open $::env(ECO_DIR)/eco_hot.rpt w]

proc note {text} {
  puts "eco_hot.tcl: $text"
  puts $::log $text
}

# -----------------------------------------------------------------------------
# Nets of the base
# -----------------------------------------------------------------------------
proc base_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco_hot.tcl: no net $name in the base" }
  if {[llength [$net getITerms]] == 0} { error "eco_hot.tcl: the net $name has no pins" }
  return $net
}

proc base_inst {name {master ""}} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco_hot.tcl: no cell $name in the base" }
  if {$master ne "" && ![string match $master [[$inst getMaster] getName]]} {
    error "eco_hot.tcl: $name is a [[$inst getMaster] getName], not $master"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco_hot.tcl: [$inst getName]/$pin is open" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# -----------------------------------------------------------------------------
# Spare groups, nearest first
# -----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] - group kind index]} {
    dict set groups $group $kind$index $inst
  }
}
set used {}

proc take_group {x y} {
  set best ""
  dict for {group cells} $::groups {
    if {$group in $::used} continue
    lassign [centre [dict get $cells dff0]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
  }
  if {$best eq ""} { error "eco_hot.tcl: no spare group left" }
  lassign $best group distance
  lappend ::used $group

  # The base keeps spares and their ties under dont_touch
  dict for {kind inst} [dict get $::groups $group] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 0 }
    }
  }
  note [format "group %s at %.0f um from (%.0f, %.0f)" $group $distance $x $y]
  return [dict get $::groups $group]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
set touched [dict create]
set connections 0

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Input PIN of a spare (or of a base cell) to NET
# Sinks of a net, antenna diodes included as the flow's report counts them
proc net_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc is_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Every net of the buffer tree that carries the same signal: up to the
# driver that is not a buffer, then down through all buffers
proc copies {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $load]} {
        set output [output_iterm $load]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
      }
    }
  }
  return $found
}

# Setup slack (ns) at the slow corner of the paths through a net's driver
proc copy_slack {copy} {
  set driver [$copy getFirstOutput]
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} { error "eco_hot.tcl: no timing pin for the driver of [$copy getName]" }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return 1e3 }
  return $slack
}

# The copy of a base net nearest INST with a sink to spare under the limit,
# among those whose setup slack is at least ECO_JOIN_SLACK_NS. A join loads
# the copy and every path through it: the nearest copy can lie on a trunk
# whose far end binds (run release_1_5, section ECO 1). With no copy at that
# slack, the one with the most slack.
proc roomy_copy {net inst} {
  lassign [centre $inst] x y
  set floor $::env(ECO_JOIN_SLACK_NS)
  set best ""
  set most ""
  foreach copy [copies $net] {
    if {[net_sinks $copy] >= $::max_fanout} continue
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set slack [copy_slack $copy]
    if {$slack >= $floor && ($best eq "" || $distance < [lindex $best 1])} { set best [list $copy $distance $slack] }
    if {$most eq "" || $slack > [lindex $most 2]} { set most [list $copy $distance $slack] }
  }
  if {$most eq ""} { error "eco_hot.tcl: every copy of [$net getName] is at the fanout limit" }
  if {$best eq ""} {
    set best $most
    note [format "%s: no copy of %s has %.2f ns of setup slack; the one with the most taken" [$inst getName] [$net getName] $floor]
  }
  lassign $best copy distance slack
  if {$copy ne $net} {
    note [format "%s: %s taken from its copy %s (%.0f um, setup slack %.3f ns)" [$inst getName] [$net getName] [$copy getName] \
            $distance $slack]
  }
  return $copy
}

# A base net is taken from a copy with room under the fanout limit, and
# reset and clock nets stay under dont_touch once joined
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  # A spare flop's reset is on the reset tree in the base
  # (flow/scripts/spare_groups.tcl): a pin already on a copy of the net
  # stays where it is
  if {$old ne "NULL" && ![string match eco_hot_* [$net getName]]
      && [lsearch -exact [lmap copy [copies $net] {$copy getName}] [$old getName]] >= 0} {
    note "[$inst getName]: $pin already on [$old getName], a copy of [$net getName]"
    return
  }
  if {![string match eco_hot_* [$net getName]]} { set net [roomy_copy $net $inst] }
  touch $old
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
  incr ::connections
}

# Output of a spare onto a new net
proc output_net {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  touch $net
  incr ::connections
  return $net
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Hot write beside each statistics SRAM
# -----------------------------------------------------------------------------
# The port B registers hold a flush write that sets a mask bit: write_enable
# high, access_done low (an indirect write raises it with its own write) and
# a mask bit written with data 1. The reset clear writes 0. A unit's port B
# registers spread along its SRAM over up to 1.4 mm, and a mask register's
# Q taken 1 mm away reached 1.7 ns of slew, so each unit takes two groups:
# one among the mask and data registers for t = m15 & d15 | m31 & d31, sent
# inverted through its buf_4, and one between write_enable and access_done
# for f = we & ~done & t, registered with the unit's reset.
proc midpoint {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco_hot.tcl: [$net getName] has no driver" }
  return [$driver getInst]
}

set flags {}
foreach part {0 1 2 3} {
  set unit "g_stats\\\[$part\\\].u_stats"
  set enable_flop [base_inst "$unit.write_enable\$_DFF_PP0_"]
  set we     [base_net "$unit.write_enable"]
  set done   [base_net "$unit.access_done"]
  set mask15 [base_net "$unit.write_mask\\\[15\\\]"]
  set data15 [base_net "$unit.write_data\\\[15\\\]"]
  set mask31 [base_net "$unit.write_mask\\\[31\\\]"]
  set data31 [base_net "$unit.write_data\\\[31\\\]"]
  set reset  [pin_net $enable_flop RESET_B]
  set prefix eco_hot_stats$part

  # Mask terms among the mask and data registers
  set cells [take_group {*}[midpoint [lmap net [list $mask15 $data15 $mask31 $data31] {driver_inst $net}]]]
  join_pin [dict get $cells nand20] A $mask15
  join_pin [dict get $cells nand20] B $data15
  set even_n [output_net [dict get $cells nand20] Y ${prefix}_even_n]
  join_pin [dict get $cells nand21] A $mask31
  join_pin [dict get $cells nand21] B $data31
  set odd_n [output_net [dict get $cells nand21] Y ${prefix}_odd_n]
  join_pin [dict get $cells inv0] A $even_n
  set even [output_net [dict get $cells inv0] Y ${prefix}_even]
  join_pin [dict get $cells inv1] A $odd_n
  set odd [output_net [dict get $cells inv1] Y ${prefix}_odd]
  join_pin [dict get $cells nor20] A $even
  join_pin [dict get $cells nor20] B $odd
  set mask_n [output_net [dict get $cells nor20] Y ${prefix}_mask_n]
  join_pin [dict get $cells buf0] A $mask_n
  set mask_n_far [output_net [dict get $cells buf0] X ${prefix}_mask_n_buf]

  # Flag between write_enable and access_done
  set cells [take_group {*}[midpoint [list [driver_inst $we] [driver_inst $done]]]]
  join_pin [dict get $cells inv0] A $we
  set we_n [output_net [dict get $cells inv0] Y ${prefix}_we_n]
  join_pin [dict get $cells nor20] A $we_n
  join_pin [dict get $cells nor20] B $done
  set write [output_net [dict get $cells nor20] Y ${prefix}_write]
  join_pin [dict get $cells inv1] A $write
  set write_n [output_net [dict get $cells inv1] Y ${prefix}_write_n]
  join_pin [dict get $cells nor21] A $write_n
  join_pin [dict get $cells nor21] B $mask_n_far
  set hot [output_net [dict get $cells nor21] Y ${prefix}_hot]
  join_pin [dict get $cells dff0] D $hot
  join_pin [dict get $cells dff0] RESET_B $reset
  set flag [output_net [dict get $cells dff0] Q ${prefix}_flag]
  join_pin [dict get $cells buf0] A $flag
  lappend flags [output_net [dict get $cells buf0] X ${prefix}_flag_buf]
}

# -----------------------------------------------------------------------------
# Register block
# -----------------------------------------------------------------------------
# The decodes are found by their function in the base netlist
# (flow/scripts/eco_taps.py): access_complete, the read selects of IRQ_STATUS
# and IRQ_ENABLE, the IRQ_STATUS write and the inverted IRQ_ENABLE write.
write_verilog $::env(ECO_DIR)/base.v
puts [exec python3 flow/scripts/eco_taps.py $::env(ECO_DIR)/base.v --liberty [lindex $::env(SLOW_LIB_FILES) 0] \
        --out $::env(ECO_DIR)/taps.txt]
set taps [dict create]
foreach line [split [string trim [exec cat $::env(ECO_DIR)/taps.txt]] "\n"] {
  lassign $line name net
  dict set taps $name [base_net [string map {[ \\[ ] \\]} $net]]
}
set complete     [dict get $taps access_complete]
set status_read  [dict get $taps read_status]
set enable_read  [dict get $taps read_enable]
set status_write [dict get $taps write_status]
set enable_load  [dict get $taps write_enable_n]
set wdata4       [base_net "u_regs.access_wdata\\\[4\\\]"]
set status_flop  [base_inst "u_regs.irq_status\\\[0\\\]\$_DFF_PP0_"]
set level_flop   [base_inst "u_regs.irq_level\$_DFF_PP0_"]
set level_next   [pin_net $level_flop D]
set read_flop    [base_inst "u_regs.hs_rdata\\\[4\\\]\$_DFFE_PP_"]
set read_next    [pin_net $read_flop D]
set reset        [pin_net $status_flop RESET_B]
lassign [centre $status_flop] x y
# The three groups lie near each other, since most of their nets join them
set first  [take_group $x $y]
lassign [centre [dict get $first dff0]] x y
set second [take_group $x $y]
set third  [take_group $x $y]

# IRQ_STATUS bit 4: next = (s4 & ~(write & wdata4)) | hot, the set winning
# over the clear as for bits 0 to 3
join_pin [dict get $first nor20] A [lindex $flags 0]
join_pin [dict get $first nor20] B [lindex $flags 1]
set low_n [output_net [dict get $first nor20] Y eco_hot_set_low_n]
join_pin [dict get $first nor21] A [lindex $flags 2]
join_pin [dict get $first nor21] B [lindex $flags 3]
set high_n [output_net [dict get $first nor21] Y eco_hot_set_high_n]
join_pin [dict get $first nand20] A $low_n
join_pin [dict get $first nand20] B $high_n
set hot_set [output_net [dict get $first nand20] Y eco_hot_set]
join_pin [dict get $first nand21] A $status_write
join_pin [dict get $first nand21] B $wdata4
set keep [output_net [dict get $first nand21] Y eco_hot_keep]
set status4 [output_net [dict get $first dff0] Q eco_hot_status]
join_pin [dict get $second nand20] A $keep
join_pin [dict get $second nand20] B $status4
set hold_n [output_net [dict get $second nand20] Y eco_hot_hold_n]
join_pin [dict get $first inv0] A $hold_n
set hold [output_net [dict get $first inv0] Y eco_hot_hold]
join_pin [dict get $first mux20] A0 $hold
join_pin [dict get $first mux20] A1 $hot_set
join_pin [dict get $first mux20] S $hold_n
set status_next [output_net [dict get $first mux20] X eco_hot_status_next]
join_pin [dict get $first dff0] D $status_next
join_pin [dict get $first dff0] RESET_B $reset

# IRQ_ENABLE bit 4, loaded from wdata4 while the inverted write is low
set enable4 [output_net [dict get $second dff0] Q eco_hot_enable]
join_pin [dict get $second mux20] A0 $wdata4
join_pin [dict get $second mux20] A1 $enable4
join_pin [dict get $second mux20] S $enable_load
set enable_next [output_net [dict get $second mux20] X eco_hot_enable_next]
join_pin [dict get $second dff0] D $enable_next
join_pin [dict get $second dff0] RESET_B $reset

# irq_level: next = base next | (s4 & e4)
join_pin [dict get $second nand21] A $status4
join_pin [dict get $second nand21] B $enable4
set pending_n [output_net [dict get $second nand21] Y eco_hot_pending_n]
join_pin [dict get $second inv0] A $level_next
set level_next_n [output_net [dict get $second inv0] Y eco_hot_level_next_n]
join_pin [dict get $third nand20] A $pending_n
join_pin [dict get $third nand20] B $level_next_n
set level_hot [output_net [dict get $third nand20] Y eco_hot_level_next]
join_pin $level_flop D $level_hot

# Read data bit 4: next = base next | (complete & m), where m is s4 at
# IRQ_STATUS and e4 at IRQ_ENABLE. The base reads 0 at both addresses.
join_pin [dict get $third mux20] A0 $enable_read
join_pin [dict get $third mux20] A1 $enable4
join_pin [dict get $third mux20] S $enable_read
set enable_bit [output_net [dict get $third mux20] X eco_hot_read_enable]
join_pin [dict get $first inv1] A $status_read
set status_read_n [output_net [dict get $first inv1] Y eco_hot_status_read_n]
join_pin [dict get $second inv1] A $status4
set status4_n [output_net [dict get $second inv1] Y eco_hot_status_n]
join_pin [dict get $second nor20] A $status_read_n
join_pin [dict get $second nor20] B $status4_n
set status_bit [output_net [dict get $second nor20] Y eco_hot_read_status]
join_pin [dict get $second nor21] A $status_bit
join_pin [dict get $second nor21] B $enable_bit
set read_n [output_net [dict get $second nor21] Y eco_hot_read_n]
join_pin [dict get $third inv0] A $complete
set complete_n [output_net [dict get $third inv0] Y eco_hot_complete_n]
join_pin [dict get $third nor20] A $complete_n
join_pin [dict get $third nor20] B $read_n
set read_set [output_net [dict get $third nor20] Y eco_hot_read_set]
join_pin [dict get $third nor21] A $read_next
join_pin [dict get $third nor21] B $read_set
set read_next_n [output_net [dict get $third nor21] Y eco_hot_read_next_n]
join_pin [dict get $third inv1] A $read_next_n
set read_hot [output_net [dict get $third inv1] Y eco_hot_read_next]
join_pin $read_flop D $read_hot

# A long net of a spare gate is driven through a free buf_4 of a used group,
# the nearest to its driver: such a net of 240 um reached 1.01 ns of slew
set buffer_span 120
set free_buffers {}
foreach group $used {
  set buffer [dict get $groups $group buf0]
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    lappend free_buffers $buffer
  }
}
set long_nets {}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {![string match eco_hot_* $name] || [string match *_flag* $name]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    lappend xs $px
    lappend ys $py
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $buffer_span} { lappend long_nets [list $span $name] }
}
foreach entry [lsort -real -decreasing -index 0 $long_nets] {
  lassign $entry span name
  set net [dict get $touched $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![llength $free_buffers]} continue
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [centre [$driver getInst]] dx dy
  set best 0
  set best_distance ""
  foreach buffer $free_buffers index [lsearch -all $free_buffers *] {
    lassign [centre $buffer] bx by
    set distance [expr {abs($bx - $dx) + abs($by - $dy)}]
    if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
  }
  set buffer [lindex $free_buffers $best]
  set free_buffers [lreplace $free_buffers $best $best]
  set driven [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    $iterm disconnect
    $iterm connect $driven
    incr connections
  }
  join_pin $buffer A $net
  [$buffer findITerm X] connect $driven
  touch $driven
  note [format "%s spans %.0f um, driven through %s" $name $span [$buffer getName]]
}

note "[llength $used] spare groups used, $connections connections, [dict size $touched] nets touched"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source flow/scripts/route_layers.tcl
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt

set stream [open $::env(ECO_DIR)/rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
close $log
write_db $::env(ECO_OUT)
