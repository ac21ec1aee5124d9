# -----------------------------------------------------------------------------
# eco_trunks.tcl : clock trunks routed again where the router tapered them
# -----------------------------------------------------------------------------
# The router narrows a wide clock wire to the default width inside a box
# round each pin that the net enters. A trunk that passes one of its loads'
# pins on its way to another narrows there for up to 15 um, where the
# specification allows 4 um at a pin. This stage finds the trunk nets with a
# narrowed stretch longer than TRUNK_TAPER_MAX_UM on Metal4 or Metal5, takes
# their wires out and routes them again ahead of all others, up to
# TRUNK_TAPER_PASSES times, and stops with an error if a stretch is left.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source constraints/grade.tcl
set_propagated_clock [all_clocks]
source flow/scripts/corner_rc.tcl
source flow/scripts/route_layers.tcl

set block     [ord::get_db_block]
set max_um    $::env(TRUNK_TAPER_MAX_UM)
set passes    $::env(TRUNK_TAPER_PASSES)
set work      $::env(ECO_DIR)

proc trunk_tapers {def} {
  write_def $def
  set lines [exec python3 flow/scripts/def_tapers.py $def --layers Metal4,Metal5 --min-um $::max_um]
  set stretches {}
  foreach line [split $lines "\n"] {
    if {[llength $line] == 7} { lappend stretches $line }
  }
  return $stretches
}

set pass 0
while 1 {
  set stretches [trunk_tapers $work/trunks_$pass.def]
  set nets [lsort -unique [lmap stretch $stretches {lindex $stretch 0}]]
  foreach stretch $stretches {
    puts "eco_trunks.tcl: pass $pass, [lindex $stretch 0] tapered for [lindex $stretch 2] um on [lindex $stretch 1]\
          at ([lindex $stretch 3], [lindex $stretch 4]) - ([lindex $stretch 5], [lindex $stretch 6])"
  }
  if {![llength $nets]} {
    puts "eco_trunks.tcl: pass $pass, no trunk tapered over $max_um um"
    break
  }
  if {$pass == $passes} {
    error "eco_trunks.tcl: [llength $nets] trunk nets still tapered over $max_um um after $passes passes"
  }
  incr pass
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  source flow/scripts/route_layers.tcl
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $work/trunks_drc_$pass.rpt -droute_end_iter 64 -verbose 0 -first_nets $nets
  puts "eco_trunks.tcl: pass $pass, [llength $nets] trunk nets routed again: [join $nets {, }]"
}
write_db $::env(ECO_OUT)
