.. ----------------------------------------------------------------------------
.. flow_correlation.rst : run flow_correlation, the flow timed as sign-off
.. ----------------------------------------------------------------------------

======================================================
Run flow_correlation: the flow's timing and sign-off's
======================================================

Sign-off extracts the routed layout once with the kit's nominal rules and
per-cut via resistances, then times the slow corner with 12 % more wire
capacitance (maximum RC) and the fast corner with 12 % less (minimum RC).
The flow timed both corners with the platform's nominal values and the
router's own extraction, and a setup margin of 0.3 ns stood in for the
difference.

Cause and fix
=============

On the partition of run signoff_first, the flow's final report read a
setup slack of +0.404 ns and a hold slack of +0.089 ns, against sign-off's
+0.268 and +0.068. The corner factors alone moved the flow's setup slack
to +0.145 ns, now 0.12 ns worse than sign-off. On the worst path the
router's own extraction gave 2 to 4 % more capacitance per net than
sign-off's (60 fF for 58.2, 41 fF for 39.6), and each stage 1 to 2 % more
delay. The router's timer, given sign-off's own SPEF files of that
layout, read +0.268 and +0.068 ns, exactly sign-off's figures. The
difference therefore lies in the extraction, not in the timer.

The flow now works as follows.

* Estimates before routing (``flow/scripts/corner_rc.tcl``) take the
  platform's nominal layer values with each corner's capacitance factor,
  and sign-off's via resistances.
* After routing, the ECO, the final report and the partition's timing
  views write the layout as DEF and extract it with OpenROAD
  (``flow/scripts/extract_nominal.tcl``) with the rules and via
  resistances that sign-off uses. Each corner reads a copy of the SPEF
  file whose capacitance unit carries the corner's factor
  (``flow/scripts/extract_corners.tcl``). The factors and via values are
  kept once, in ``flow/scripts/rc_values.tcl``.

With this, the partition of run signoff_first read +0.268 and +0.068 ns
in the flow as well.

Flow against sign-off
=====================

The worst slack of each level, mode and corner on the layouts of run
closure, in the flow's final report and in sign-off, is given in the
following table (ns).

=========  =====  ======  ============  ============  =============  =============  ======
Level      Mode   Corner  Setup, flow   Setup, s/o    Hold, flow     Hold, s/o      Diff.
=========  =====  ======  ============  ============  =============  =============  ======
hist_part  func   slow    +0.567        +0.577        +0.213         +0.213         0.010
hist_part  func   fast    +3.060        +3.092        +0.070         +0.069         0.032
hist_part  shift  slow    +31.872       +31.882       +0.213         +0.213         0.010
hist_part  shift  fast    +34.365       +34.397       +0.070         +0.069         0.032
hist_top   func   slow    +0.566        +0.567        +0.190         +0.174         0.016
hist_top   func   fast    +3.372        +3.387        +0.096         +0.084         0.015
hist_top   shift  slow    +3.862        +3.862        +0.190         +0.174         0.016
hist_top   shift  fast    +6.329        +6.329        +0.096         +0.084         0.012
=========  =====  ======  ============  ============  =============  =============  ======

The last column is the largest difference in the row. The binding figures
(setup at the slow corner, hold at the fast corner) agree within 16 ps.
Fast-corner setup of the partition reads 32 ps pessimistic in the flow,
with 3 ns of slack. The top's hold reads 12 to 16 ps better in the flow,
which times the partitions by their Liberty views. The flow's shift-mode
figures come from ``make report-routed-part STAGE=final REPORT_MODE=shift``
and its top-level twin.

Margins
=======

The margins that stay are given in the following table.

======================  ========  ===========================================
Margin                  Size      Reason
======================  ========  ===========================================
SETUP_SLACK_MARGIN      0.3 ns    Placement and the tree repair against
                                  estimated wires, which the global and
                                  detailed routes lengthen. It was not tuned
                                  down: sign-off ends at +0.577 (partition)
                                  and +0.567 ns (top), so it could be smaller.
HOLD_SLACK_MARGIN       0.1 ns    Hold into the SRAMs' inputs, which needed
                                  0.1 ns before routing on this kit.
ECO_SETUP_MARGIN        0.05 ns   Nets that the ECO routes again are timed on
                                  estimates until they are extracted.
ECO_HOLD_MARGIN         0.05 ns   The top reads the partitions' hold through
                                  their Liberty views, which flat timing
                                  reads a few picoseconds worse.
======================  ========  ===========================================

Not checked
===========

The typical corner is not tabulated, since neither the flow nor the limits
bind it. The partitions' timing views take the nominal SPEF with each
corner's factor (slow 1.12, typical 1.0, fast 0.88).
