.. ----------------------------------------------------------------------------
.. layout_targets.rst : run layout_targets, the causes of release 1.3's
.. layout misses and the trials of their repairs
.. ----------------------------------------------------------------------------

===========================================================================
Run layout_targets: skew, cell area, utilisation and spare reach
===========================================================================

Release 1.3 (run release_1_3) missed four layout figures that release 1.2
met or that were capped at its value: the partition's clock skew (0.316 ns
against 0.3 ns), its utilisation (51.2 % against 51.0 % at most), its cell
area (873,938 um2 against the 872,030 um2 of release 1.2) and the top's
spare reach (308.8 um against 200 um). This run finds the cause of each in
the release 1.3 layout, and tries the repairs in full layouts of the
partition and the top. Its outcome is the flow of release 1.4 (run
``release_1_4``).

Every trial below was built from the sources in a copy of the working tree
with its own build folder under ``/var/cache``, on the 15-core, 47 GB host,
on 26 December 2026 from 02:50 UTC. The figures are the flow's unless a row
says sign-off. Setup and hold are those of the final report (trial 1: the
routed repair's last reading, its build folder was reused), skew that of
the routed repair's last reading at the slow corner. Cell area is that of
the final DEF, fill and SRAMs aside, as ``scripts/check_targets.py``
measures it.

1. Causes in the release 1.3 layout
===================================

**Skew.** The routed partition of release 1.3 was read again with the slow
corner's extracted wires. The tap's inverter (``clkbuf_tap0_clk``,
sg13g2_inv_16) chosen on the placement puts the 1,407 registers behind it
at 1.585 to 1.749 ns and the other 5,902 at 1.727 to 1.922 ns, a spread of
0.336 ns. The same layout with only the tap's cell changed reads as
follows:

==============  ===========  ====================  ====================
Tap cell        Spread (ns)  Tap's registers (ns)  Others (ns)
==============  ===========  ====================  ====================
sg13g2_inv_16   0.336        1.585 to 1.749        1.727 to 1.922
sg13g2_inv_8    0.330        1.578 to 1.742        1.713 to 1.908
sg13g2_inv_4    0.293        1.602 to 1.766        1.699 to 1.895
sg13g2_inv_2    0.217        1.671 to 1.834        1.693 to 1.888
sg13g2_inv_1    0.260        1.786 to 1.950        1.689 to 1.885
==============  ===========  ====================  ====================

The choice on the placement is therefore wrong on the routed wires, and
the tap's input load also moves every other register, since the tap
hangs on a trunk stage. A placement with another outline (trial 1 below)
showed a second cause: there a single subtree behind the tap held 1,670
registers from 1.492 to 1.852 ns, so that no cell of the tap could help.
Its earliest registers (a branch in the bank channel, 1.49 to 1.53 ns) and
its latest (one leaf of 44 registers along the west channel, 1.81 to
1.85 ns) were both inside it. The tree builder balances on placement
estimates, and the wires that pass the SRAMs differ from them by up to
0.2 ns.

**Cell area and utilisation.** The cells of the routed partitions of
release 1.3 and of the trials were counted by origin from their DEF
(``scripts/netlist_dump.tcl``; the prefixes of ``scripts/cell_origins.py``,
with the spares counted apart). Against release 1.2, the gap-end mend
registers the lanes straight from the pins, so each of the 416 lane pins
(``pix_time`` and ``pix_valid``) now reaches a register through its port
buffer alone. The repair at the clock tree gave each of them an
sg13g2_dlygate4sd3_1 (16.3 um2, 6,800 um2 in all). On the extracted layout
that cell brings 0.24 ns at the fast corner, where the path without it
needs 0 to 36 ps (slack +0.236 to +0.245 ns with it). Of the partition's
957 hold cells, 573 were that cell.

The rest of the difference between layouts comes from the placement
repair, whose setup repair at ideal clocks rebuilt 803 cones of logic in
release 1.3 and 1,649 in trial 1 (an outline 3.78 um taller), for 11,500
and 17,800 um2: the cell area moves by several thousand um2 from one
placement to the next. The outline cannot take the excess either: the
largest outline within the die area goal holds 51.1 %.

**Spare reach.** The top's inverter ``_09493_`` (``pix_busy`` path) stood
at (2103.8, 2547.7) um in the spare plan's placement as sg13g2_inv_2. The
repair after the clock tree sized it to sg13g2_inv_4 and moved it to
(1947.4, 2362.5) um, 341 um away, into the middle channel (the repair
moves cells along late paths; legalisation moved cells by up to 220 um
in that step). The spare plan is made before the tree, so no later step
looked at the reach again.

2. Trials
=========

======  =============================================  ===========  ==========  =========  ============
Trial   Change against release 1.3                     Cell area    Skew (ns)   Setup      Result
======  =============================================  ===========  ==========  =========  ============
1       Outline 3.78 um taller; setup margin 0.2 ns;   880,893      0.359       +0.254     area worse
        tap chosen again on the routed wires
2       Outline 3.78 um taller; SRAM hold margin       879,777      0.237       +0.325     area worse
        apart; tree sized on the routed wires;
        spare top-up
t3      Release 1.3 outline; as trial 2, with hold     -            0.286       -0.625     stopped
        cells trimmed; 7 threads
t4      As t3 without the separate SRAM hold margin;   871,881      0.206       +0.010     51.1 %
        7 threads
t5      As t4 with area recovery, the setup guard of   865,681      0.165       +0.023     slew missed
        the sizing, hold margin 0.03 ns; 8 threads
======  =============================================  ===========  ==========  =========  ============

* **Trial 1** chose the tap again on the routed wires, among drives of the
  inverter and a delay stage ahead of it. No choice helped (0.360 ns),
  because the extremes lay inside one subtree (section 1). The taller
  outline and the smaller setup margin gave 7,000 um2 more area, most of
  it logic rebuilt by the placement repair.
* **Trial 2** sized the tree's own buffers and inverters on the routed
  wires (``flow/scripts/eco_skew.tcl``): 0.366 to 0.235 ns, and 0.237 ns
  after its nets were routed again. The hold margin of the repairs before
  routing was split, 0.1 ns into the SRAMs (their clock pins' hold
  uncertainty) and 0.02 ns elsewhere. The lane pins kept their
  sg13g2_dlygate4sd3_1: the repair at the clock tree still took the
  largest delay cell. The top's spare plan gave 29 groups with 60
  restarts as with 30, and no function cell left the reach.
* **t3** added the hold cell trim (``flow/scripts/eco_hold_trim.tcl``)
  with an ECO hold margin of 0.02 ns. The sizing resized the front
  region's branch stage and the tap, and the routed layout missed setup by
  0.625 ns on the SRAM read path; the final report stopped the build.
  The sizing now keeps the worst setup slack (section 3), and a cell fixed
  in place takes no wider cell.
* **t4** dropped the split hold margin (it gave 1,112 hold cells against
  822). Cell area 871,881 um2, utilisation 51.06 %, which rounds above the
  band. At seven threads its global route differed from the release's.
* **t5** (commit e640778), at eight threads. The spare top-up built one
  group in the partition at the clock tree (the release 1.3 plan left one
  cell 198.5 um from a group), the sizing took 0.295 to 0.163 ns in eight
  steps, three of them on the tap (sg13g2_inv_16 to sg13g2_inv_2), the trim
  gave 526 of 822 hold cells a smaller cell (1,746 um2), and the area
  recovery resized 1,429 cells (868,114 to 863,099 um2), with 4,584 nets
  routed again. The top's plan gave 27 groups (0.93 % of the top's
  393,483 um2), its farthest function cell 184.3 um from a group.
  Sign-off's clocks, slack and electrical checks of the partition: slack
  passed, and electrical failed on one pin, ``rebuffer28798/A`` at
  1.021 ns against 1 ns, driven by an sg13g2_inv_2 that the routed repair
  inserted after its slew pass. The slew pass now runs after each repair
  of the routed stage too, on buffers and inverters, and the area recovery
  works to the stage's slew margin of 0.9 ns (commit 9b23497).
* **First build of release 1.4** (commit 9b23497, clean clone, eight
  threads). The partition's final report stopped the build: setup
  -0.019 ns from ``cfg_win_addr[4]`` to ``u_window_table.read_data[2]``.
  The port budgets count from the registers' mean clock arrival, which
  the sizing moved (the tap's registers came later), while the routed
  repair still timed the ports against the SDC read before the sizing; it
  read +0.097 ns. The sizing now reads the SDC again after each step and
  judges its setup guard on the budgets of the tree as it is (commit
  740d325). Its stages up to routing were kept for the second build, whose
  inputs were the same.

Offline readings on the routed databases, which decided the trials: the
hold cell trim on trial 2 gave 633 of 880 cells a smaller cell at a margin
of 0.02 ns (3,310 um2) and 605 at 0.04 ns (2,225 um2); area recovery
(``repair_timing -recover_power 100`` among cells of one footprint) on t4
resized 1,444 cells for 4,917 um2 less, with the worst setup slack from
+0.010 to +0.119 ns.

3. Repairs
==========

* **Skew** (``flow/scripts/eco_skew.tcl``, in the partition's routed
  repair). On the extracted wires at the slow corner, the tree's buffers
  and inverters are sized one drive step at a time: a cell that carries the
  latest register but not the earliest takes a stronger cell, one that
  carries the earliest but not the latest a weaker one, the step that
  narrows the spread most first. A step must gain more than 2 ps, keep the
  clock transition within 90 % of its limit and the worst setup slack at
  the smaller of its value before and 0.1 ns; cells fixed in place take no
  wider cell. It runs before the repair and again on the wires that its
  routing gives. This mends any branch that the routed wires put early or
  late, the tap's among them.
* **Spare reach** (``flow/scripts/spare_reach.tcl``, ``spare_plan.py
  --top-up``). After the repair at the clock tree and after each routed
  repair, at both levels, every function cell is measured as the targets
  check measures it, and a group is built at each cell beyond 198 um of a
  complete group. A group built after the tree takes its flop's clock from
  the nearest leaf net of ``clk`` with a pin to spare.
* **Cell area and utilisation** (``flow/scripts/eco_hold_trim.tcl`` and the
  area recovery in ``flow/scripts/eco_hold.tcl``, partition only). Before
  its repair, the partition's routed stage gives each hold cell the
  smallest cell that keeps 0.03 ns of hold slack through it at both
  corners, and gives the setup slack beyond 0.05 ns to area. The routed
  repair of the partition keeps 0.03 ns of hold, which covers what flat
  timing at the top reads worse inside a partition; the top keeps 0.05 ns.
* **The targets check** (``scripts/check_targets.py``) now also judges the
  partition's skew (sign-off's figure, 0.3 ns) and its cell area (at most
  872,030 um2, the figure of release 1.2, while the goal of 790,000 um2
  is missed). On the layouts of release 1.3 it fails on all four figures:
  utilisation 51.2 %, cell area 873,938 um2, skew 0.316 ns and the top's
  spare reach 308.8 um. Its self-test has cases for both new judges.

4. Left alone
=============

* The setup slack of the partition is smaller than in release 1.3
  (section Figures of run ``release_1_4``): the area recovery gives the
  slack beyond the routed repair's margin to area.
* The repair at the clock tree still chooses the largest delay cell for
  small hold needs; the trim mends that after routing, not at its source.
* The placement repair's rebuilt logic varies by several thousand um2 from
  one placement to the next, which the outline's plan does not model.
* The partition's outline is unchanged (935.52 x 2502.36 um).
* The top's spare plan gave 29 groups with 60 restarts on the trial
  placement; with the top's cell area of the release, a 30th group would
  take the spare area to about 1.0 %.
