.. ----------------------------------------------------------------------------
.. flow_reference.rst : run flow_reference, the port budgets' reference pin
.. ----------------------------------------------------------------------------

=====================================================================
Run flow_reference: where the flow and sign-off start the port paths
=====================================================================

In release 1.4 the flow's final report read the partition's binding setup
path 42 ps worse than sign-off (+0.133 ns against +0.175 ns). That path
runs from a port, ``cfg_win_addr[4]``, to ``u_window_table.read_data[1]``.
The data and capture sides of the path were the same in both, to the
picosecond. Only the start differed: the input delay counts from the clock
arrival at one register clock pin. The SDC picks that pin, the one nearest
the mean clock arrival, at the moment it is read (specification, section
9.4).

Set-up
======

* Layout: the final partition of release 1.4 (run release_1_4), with
  sign-off's SPEF files of the slow and fast corners from that run.
* Probe: ``make reference-probe`` (``scripts/reference_probe.tcl``), from a
  clone of commit 1f5c6a4 that links to release 1.4's build folder, on
  26 December 2026. It reads the layout with the router's own timer in
  four kinds of session and prints the reference arrival and the setup
  slack of the worst path from ``cfg_win_addr[4]`` at the slow corner
  (``build/reference_probe/probe.rpt``).

Sessions
========

The results are given in the following table. The arrivals are the late
arrivals at the slow corner, with the grade's derates. Sign-off's slow
corner took ``u_mask_count.g_count_row[1].g_count_lane[13].value[5]`` (its
constraints as read, ``timing/func/slow_1p08V_125C/effective.sdc``).

=========================================  ==============  ==========  ============
Session                                    Reference (ns)  Setup (ns)  Off sign-off
=========================================  ==============  ==========  ============
One corner, SPEF then SDC (as sign-off)    1.855           +0.175      0 ps
Two corners, SDC then SPEF                 1.897           +0.133      42 ps
Two corners, SPEF then SDC                 1.852           +0.178      3 ps
Tree stage's written SDC, on the final     1.825           +0.205      30 ps
wires
=========================================  ==============  ==========  ============

* **SDC before the parasitics.** The final report of release 1.4, and the
  routed repair until its tree sizing read the SDC again, read the SDC
  first and extracted after. The pin was then chosen with no wire delay
  at all, and on the extracted wires it lies 42 ps after sign-off's. This
  is the 42 ps of release 1.4. The run record of that release put it down
  to the two corners of the flow's session. This run shows that the order
  of the reads was the cause.
* **Two corners.** With the SPEF first, the flow's session takes a pin
  that lies nearest the mean at both corners together
  (``u_window_table.g_row[3].g_entry[3].entry[5]`` on this layout), 3 ps
  before sign-off's at the slow corner. Sign-off takes one pin a corner:
  at the fast corner it took ``g_bank[0].g_slot[6].u_bin_unit.event_addr[7]``.
  One pin serves both corners of a flow session, so this much is left.
* **A written SDC.** The clock tree stage writes its SDC with the pin
  that it chose on the placement estimate (here
  ``u_window_table.g_row[0].g_entry[1].entry[4]``). The global route stage
  read that SDC and repaired against it. On the final wires that pin
  arrives 30 ps before sign-off's, so the port paths read 30 ps better
  than sign-off finds them.
* With the grade's derates set before the SDC is read a second time, a
  two-corner session chose the same pin and the same slack (+0.178 ns).
  Sign-off reads the SDC with no derate set. The flow now does the same.

Fix
===

``flow/scripts/read_constraints.tcl`` reads the mode's SDC with no derate
set and the grade after it. Every stage that times the layout calls it
once its parasitics are in place:

* the clock tree stage, after the tree and after the estimate ahead of its
  repair (``flow/scripts/post_cts.tcl``);
* each timing repair of the global route stage, at both levels (a
  PRE_GLOBAL_ROUTE_TCL hook, ``flow/scripts/pre_grt_part.tcl`` and
  ``flow/scripts/pre_grt_top.tcl``);
* the routed repair, after the first extraction and after each later one,
  and the tree's sizing after each step (``flow/scripts/eco_hold.tcl``,
  ``flow/scripts/eco_skew.tcl``);
* the final report and the reports of the stages after the tree
  (``flow/scripts/report_routed.tcl``).

The area recovery and the hold trim run inside the routed repair and time
against the same reading.

The stages of ECO 1 and the trunk ECO read the SDC but do not time the
layout, so their order of reads is unchanged.

Result
======

Release 1.5 (run release_1_5) is laid out with this flow. The flow's
final report and sign-off agree to within 2 ps on the setup slack of every
level and mode, and to 0 ps on hold. The partition's binding path is a port
path again, at +0.091 ns in the flow and +0.089 ns in sign-off. On that
build the probe gives the following:

* two corners with the SPEF first: 1 ps from sign-off's reference;
* two corners with the SDC first: 40 ps;
* the tree stage's written pin: 57 ps.

The record of that run has the tables.
