# -----------------------------------------------------------------------------
# read_constraints.tcl : the mode's SDC on the session's own parasitics
# -----------------------------------------------------------------------------
# The port budgets count from one register clock pin, the one nearest the
# mean clock arrival, which the SDC chooses when it is read (specification,
# section 9.4). Sign-off reads the SDC on the extracted parasitics, with no
# derate set, and the grade after it. A flow session that read the SDC
# before its parasitics chose a pin 42 ps later at the slow corner than
# sign-off's, and a pin chosen on the placement estimate was 30 ps earlier
# on the routed wires (run flow_reference). So every stage that times the
# layout reads the SDC with read_constraints once its parasitics are in
# place, and again after each change of the clock tree or of the wires.
#
# A flow session holds the slow and the fast corner, and one pin serves
# both; sign-off, one corner a session, may choose another pin at each.
# On the layout of run release_1_4 the two-corner pin lay 3 ps from
# sign-off's at the slow corner (run flow_reference).

proc read_constraints {sdc} {
  unset_timing_derate
  set ::clock_tree_built 1
  read_sdc $sdc
  source constraints/grade.tcl
  set_propagated_clock [all_clocks]
}

# The stock global route stage reads the SDC that the clock tree stage
# wrote, whose pin was chosen on the placement estimate, and repairs on the
# global routes. In its PRE_GLOBAL_ROUTE_TCL hook this makes each of its
# timing repairs read the SDC (HIST_SDC) again on the parasitics of the
# moment.
proc read_constraints_at_repair {} {
  if {[info commands ::read_constraints_stock_repair] ne ""} return
  rename ::repair_timing_helper ::read_constraints_stock_repair
  proc ::repair_timing_helper {args} {
    read_constraints $::env(HIST_SDC)
    puts "read_constraints.tcl: $::env(HIST_SDC) read again on the present parasitics before timing repair"
    ::read_constraints_stock_repair {*}$args
  }
}
