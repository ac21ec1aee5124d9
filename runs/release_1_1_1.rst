.. ----------------------------------------------------------------------------
.. release_1_1_1.rst : run release_1_1_1, the release 1.1.1 build
.. ----------------------------------------------------------------------------

===========================================================
Release 1.1.1: run release_1_1_1 from a clean clone
===========================================================

Release 1.1.1 mends the two serious findings of the release 1.1 review
(design review, section 7). The partition's clock trunk is designed in
the clock scripts, so that every clock net above the leaf level keeps the
wide rule at both levels (K2, run clock_plan), and ``scan_en`` is bounded
into the ``hclk`` flops by the shift clock and not by the functional
crossing bound (K1). The flow's final report stops a build with a negative
slack in either mode (K3), the top's extra hold cells are traced (K4, run
hold_cells), and the routed repair's mend of commit 35fd398 ran in this
full build (K5). The RTL, ``tb/`` and ``tests/cases/`` are unchanged.

Run release_1_1_1 built commit 1e0fdca by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone, on the 15-core, 47 GB host,
on 25 December 2026 from 05:01 UTC, with its build folder under
``/var/cache``. The release bars ran on each level from a clone of
17797ed (which adds the figures that ``--record`` wrote to
``runs/signoff.csv``), beside the locked limits, with that build folder and
their own output folders::

    signoff run signoff/hist_part.toml --release --out build/signoff/hist_part_release
    signoff run signoff/hist_top.toml --release --out build/signoff/hist_top_release

Two earlier builds of this release were stopped. The first, from commit
8ea8824, was stopped at the top's placement when the early check in CI
failed its ``scan_en`` constraints (review K1). The second, from commit
1b4e01a, was stopped after the top's routed repair, which left the top's
sinks 0.232 ns (slow) from the partitions' mean leaf arrival: its first
pass had put a stage ahead of the partition pins' root, and a rule kept
that stage once the routed wires showed the pins late. Commit 1e0fdca lets
the repair take out a stage that it put in; on that route it ended at
0.132 and 0.148 ns. Its partition is the layout of this run.

Stages
======

The time of each stage, read from the time stamps of the build folder, is
given in the following table.

======================================  ==========  ==========
Stage                                   Ended       Took
======================================  ==========  ==========
Partition, synthesis to placement       05:02:03    0:32
Partition, clock tree                   05:02:23    0:20
Partition, routing                      05:03:17    0:54
Partition, routed repair, trunk ECO     05:04:26    1:09
Partition, fill, reports, GDS           05:05:36    1:10
Partition views                         05:06:15    0:39
Top, synthesis to placement             05:07:47    1:32
Top, clock tree, routing                05:08:14    0:27
Top, routed repair, trunk ECO           05:08:57    0:43
Top, fill, reports, GDS                 05:09:36    0:39
Hand-off folder, views, SDC             05:17:36    8:00
Sign-off, hist_part                     05:29:38    12:02
Sign-off, hist_top                      05:44:33    14:55
Own checks                              06:39:40    55:07
======================================  ==========  ==========

Times are in minutes and seconds.

Sign-off
========

Both levels signed off, the lock included:

.. code-block:: text

   SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars, run beside each other (05:51 to 06:08 for the
partition and to 06:11 for the top, while the own checks ran), passed
both levels, the lock and the record included:

.. code-block:: text

   SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks (``make own-checks``) ended as follows (excerpt):

.. code-block:: text

   xcheck: PASS, 3 seeds
   scan hist_part: 32 chains, 7433 scan flops, 0 on no chain
   scan hist_part: PASS
   scan hist_top: 144 chains, 33173 scan flops, 0 on no chain
   scan hist_top: PASS
   clock_nets: longest stretch without the wide rule 2.31 um (allowed 4.0 at a pin), _00329_ on Metal4 at (400.54 1131.06)
   clock_nets: 942 clock nets above the leaf level, 0 exceptions
   clock_nets: PASS
   clock_nets: longest stretch without the wide rule 2.31 um (allowed 4.0 at a pin), clknet_12_2_0_clk on Metal4 at (2047.20 2824.29)
   clock_nets: 169 clock nets above the leaf level, 0 exceptions
   clock_nets: PASS
   flat_timing func slow: clk   33164 sinks, insertion 2.038 to 2.844 ns, skew 0.502 ns (latest arrivals), early to late 0.806 ns
   flat_timing func slow: clk   partitions' mean leaf arrival 2.690 ns, top sinks within 0.132 ns
                          (g_stats[3].u_stats.u_sram.u_macro/B_CLK), their latest arrivals 2.558 to 2.799 ns
   flat_timing func slow: partition clock pins u_part0 0.819, u_part1 0.832, u_part2 0.802, u_part3 0.804, spread 0.029 ns
   flat_timing func slow: worst setup slack 0.443 ns
   flat_timing func fast: clk   33164 sinks, insertion 0.846 to 1.255 ns, skew 0.286 ns (latest arrivals), early to late 0.409 ns
   flat_timing func fast: clk   partitions' mean leaf arrival 1.178 ns, top sinks within 0.147 ns
                          (u_peak_search.s2_part[0]$_DFFE_PP_/CLK), their latest arrivals 1.031 to 1.145 ns
   flat_timing func fast: partition clock pins u_part0 0.367, u_part1 0.379, u_part2 0.358, u_part3 0.359, spread 0.020 ns
   flat_timing func fast: worst hold slack 0.093 ns
   flat_timing shift slow: worst setup slack 2.461 ns
   flat_timing: PASS
   handoff_sta: PASS
   view_check: PASS, no view optimistic by more than 10.0 ps
   pin_reach: PASS
   VDD      39     39      4.830     0.402       0.047  clkbuf_leaf_6_clk at (1843.0, 2728.7)
   VSS      40     40      5.001     0.417       0.051  clkbuf_0__00756_ at (1859.0, 2725.1)
   ir_edges: PASS
   utilisation: 50.9% (870838 um2 of cells over 2313485 um2 of core less 602601 um2 of SRAM), 49.0% to 51.0%
   channels: u_part0 to u_part1 29.76 um, at most 30 um
   ir: VDD 0.064 + 0.074 = 0.139%, at most 3%
   ir: VSS 0.060 + 0.079 = 0.140%, at most 3%
   targets: PASS
   check_antenna: PASS hist_part: 0 items
   check_antenna: PASS hist_top: 0 items

The command ended with ``make`` exit 0 at 06:39:40, 1 h 38 min after it
started. The hand-off timing agreed with sign-off within 1.8 ps at the partition
and 1.9 ps at the top. The pin and strap tables of the integration notes
were written again from this run's LEF views (``scripts/lef_figures.py``
with ``--run release_1_1_1``), and the routed pictures with
``flow/scripts/save_image.tcl``, as ``make images`` does, from this run's
final DEFs.

The worst slacks of sign-off, in ns, are given in the following table.

==============================  ==========  ==========
Check                           1.1         1.1.1
==============================  ==========  ==========
hist_part setup, slow           +0.190      +0.442
hist_part hold, fast            +0.100      +0.101
hist_top setup ``func``, slow   +0.515      +0.550
hist_top setup ``shift``, slow  +0.115      +3.984
hist_top hold, fast             +0.098      +0.093
==============================  ==========  ==========

The top's worst ``shift`` setup is now the 8 ns bound on the assertion of
``rst_n``. ``scan_en`` into the ``hclk`` flops is bounded by the 40 ns
shift period; the flow's ``shift`` report (``scan_en.rpt``) gives:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ahb_bridge...  (rising edge-triggered flip-flop clocked by hclk)
   Path Group: path delay
     40.000   40.000   max_delay
              31.452   slack (MET)

and into the ``clk`` flops, at the 40 ns ``clk`` edge, +31.988 ns.

Clock tree
==========

The partition's clock tree of releases 1.1 and 1.1.1 is given in the
following table (sign-off's figures, and the flow's extraction at the slow
corner for the stages).

============================================  =====================  ======================
Figure                                        1.1                    1.1.1
============================================  =====================  ======================
Insertion / skew, sign-off                    1.831 / 0.291 ns       1.726 / 0.261 ns
Whole-clock stages                            root, 2 repeaters,     root, 2 repeaters on
                                              branch; path across    the west channel,
                                              the bank channel       branch
Net into the branch: wire, delay, edge        1,184 um, 85 ps,       555 um, 35 ps,
                                              0.189 ns               0.109 ns
Branch net: wire, delay, edge                 2,476 um, 104 ps,      1,281 um, 84 ps,
                                              0.279 ns               0.186 ns
Tap net to the channels' subtrees             -                      622 um, 26 ps,
                                                                     sg13g2_buf_16
Longest stretch without the wide rule         10.08 um               2.31 um (at a pin)
Exceptions, partition / top                   3 of 941 / 0 of 161    0 of 942 / 0 of 169
Trunk ECO, partition / top                    -                      2 nets in one pass
                                                                     (7.88, 7.05, 4.57 um)
                                                                     / none
Global-route overflow, partition              2,966                  3,377
============================================  =====================  ======================

The partition's mean leaf arrival is 1.847 ns in the flow's final report
(1.888 ns in release 1.1). The top's own sinks lie at 2.558 to 2.799 ns
(slow) in flat timing, and the partitions' mean leaf arrival at 2.690 ns,
0.132 ns from the farthest, against 0.2 ns; at the fast corner 0.147 ns.
The top's tree was built for 0.25 ns clock edges.

Routed repair of the top (review K5)
====================================

In this build the first pass chose pairs of sg13g2_buf_8 and no stage
ahead of the root (0.151 ns before routing), and the pass on the routed
wires kept that choice: ``eco_hold.tcl: routed, the partition pins' tree
stays``. The trimmed and settled passes therefore did not run here. They
ran in trial t16 of run clock_plan, a full build of the top from its
synthesis with the mend of commit 35fd398: both found the same choice with
a stage built again, placed and routed it, and the settled pass left the
balance at 0.137 ns (slow) and 0.165 ns (fast).

Release 1.1 against release 1.1.1
=================================

Cells by class
--------------

Classes come from the routed DEF through ``scripts/netlist_dump.tcl`` and
``scripts/cell_origins.py``. The partition's and the top's own cells are
given in the following tables.

================================  =================  =================
Partition class                   1.1 cells, um2     1.1.1 cells, um2
================================  =================  =================
register                          7,433   472,453    7,433   472,415
synthesized logic                 27,183  264,028    26,938  261,370
repair: setup buffers             4,508   35,009     4,140   32,218
repair: slew and capacitance      2,361   19,412     2,423   19,897
repair: fanout                    1,329   9,798      1,414   10,415
clock gate                        587     18,106     587     18,106
clock tree                        1,614   17,460     1,615   17,505
tie cell                          1,609   11,677     1,609   11,677
setup: rebuilt logic              655     6,196      988     9,683
reset tree                        570     5,804      570     5,804
hold                              550     5,857      631     6,702
port buffer                       589     4,663      590     4,734
antenna diode                     56      305        57      310
all, fill aside                   49,044  870,768    48,995  870,837
================================  =================  =================

================================  =================  =================
Top class (own cells)             1.1 cells, um2     1.1.1 cells, um2
================================  =================  =================
register                          3,441   218,982    3,441   218,789
synthesized logic                 7,841   70,904     7,788   70,497
repair: slew and capacitance      2,074   21,704     2,049   20,252
repair: setup buffers             1,526   12,726     1,675   13,285
repair: fanout                    345     2,947      300     2,473
hold                              1,364   14,982     1,173   12,911
port buffer                       2,086   17,282     2,085   16,114
antenna diode                     2,725   14,833     2,720   14,806
tie cell                          1,280   9,290      1,262   9,159
clock tree                        588     7,225      599     7,013
reset tree, clock gates, rebuilt  167     2,024      172     2,054
all, fill aside                   23,437  392,897    23,264  387,353
================================  =================  =================

The top's hold cells fall by 191 (2,071 um2). The routed repair's first
pass no longer puts in a stage that a later pass takes out, which caused
196 of release 1.1's extra cells (run hold_cells).

Power at the bench workload, typical corner
-------------------------------------------

Sign-off's power check gives 21.454 mW for the partition (21.44 mW in
release 1.1), of which 7.79 mW in the clock network, and 101.01 mW for the
block (101.03 mW).

Targets
=======

Every target, at both levels, against its figure in release 1.1 and in
this run (sign-off unless the row names an own check), is given in the
following table. Misses are marked.

=====================================================  ==========================  ==============================  ===========================
Target                                                 Limit                       1.1                             1.1.1
=====================================================  ==========================  ==============================  ===========================
Setup, slow, partition / top ``func`` / top ``shift``  >= 0                        +0.190 / +0.515 / +0.115 ns     +0.442 / +0.550 / +3.984 ns
Hold, fast, partition / top                            >= 0                        +0.100 / +0.098 ns              +0.101 / +0.093 ns
Recovery / removal, partition                          >= 0                        +1.874 / +0.446 ns              +1.753 / +0.493 ns
Recovery / removal, top                                >= 0                        +5.137 / +0.399 ns              +5.163 / +0.366 ns
Partition insertion / skew (sign-off figures)          2.7 / 0.3 ns                1.831 / 0.291 ns                1.726 / 0.261 ns
Block insertion / skew, flat, slow                     5.1 / 0.6 ns                3.286 / 0.480 ns                2.844 / 0.502 ns
Block insertion / skew, flat, fast                     5.1 / 0.6 ns                1.464 / 0.286 ns                1.255 / 0.286 ns
Top sinks from partitions' mean leaf, slow / fast      0.2 ns                      0.166 / 0.162 ns                0.132 / 0.147 ns
Partition clock pins, spread, slow / fast              0.1 ns                      0.026 / 0.014 ns                0.029 / 0.020 ns
Clock nets above the leaves, wide, partition / top     no exception                **3 of 941 (miss)** / 0 of 161  0 of 942 / 0 of 169
Longest narrowed stretch on a trunk net                4 um, at a pin              10.08 um                        2.31 um, at a pin
Utilization, core less SRAMs                           50 % +- 1 point             50.9 %                          50.9 %
Die, partition / top                                   2,345,000 / 11,450,000 um2  2,344,544 / 11,402,551 um2      2,344,544 / 11,402,551 um2
Channels between partitions                            30 um                       29.76 um                        29.76 um
Scan chains, longest, partition / top                  300 flops                   233 / 240                       233 / 240
Updates per cycle / latency (bench)                    16 / 9 cycles               16 / 9                          16 / 9
IR drop, sign-off, partition / top / summed (VDD)      1.5 / 1.5 / 3 %             0.095 / 0.101 / 0.195 %         0.064 / 0.074 / 0.139 %
IR drop, top fed at the strap ends (own), VDD / VSS    1.5 %                       0.414 / 0.423 %                 0.402 / 0.417 %
Hand-off folder against sign-off, partition / top      10 ps                       0.3 / 5.3 ps                    1.8 / 1.9 ps
Views against flat timing, optimistic                  10 ps                       none over 0.0 ps                none over 10 ps
Flow against sign-off, binding slack                   about 25 ps                 **36 ps on top shift (miss)**   1 ps
Coverage, lines and branches                           90 %                        100 %                           100 %
Mutants, partition (all, control)                      85 %, 70 %                  100 %, 90 %                     100 %, 90 %
Mutants, top (all, control)                            85 %, 70 %                  86.7 %, 100 %                   86.7 %, 100 %
DRC main deck, LVS, antennas                           clean                       clean                           clean
Stricter antenna deck (own)                            clean                       clean                           clean
Partition cell area, fill and SRAMs aside              790,000 um2                 **870,768 um2 (miss)**          **870,837 um2 (miss)**
Power, partition / block, bench workload, typical      27.7 / 124.5 mW             21.44 / 101.03 mW               21.45 / 101.01 mW
=====================================================  ==========================  ==============================  ===========================

The flow's final reports against sign-off, both modes, are given in the
following table (ns; the worse difference of setup and hold in the last
column).

=========  =====  ======  ===========  ==========  ==========  =========  =====
Level      Mode   Corner  Setup, flow  Setup, s/o  Hold, flow  Hold, s/o  Diff.
=========  =====  ======  ===========  ==========  ==========  =========  =====
hist_part  func   slow    +0.442       +0.442      +0.233      +0.229     0.004
hist_part  func   fast    +3.065       +3.124      +0.101      +0.101     0.059
hist_part  shift  slow    +31.747      +31.747     +0.233      +0.229     0.004
hist_part  shift  fast    +34.370      +34.429     +0.101      +0.101     0.059
hist_top   func   slow    +0.549       +0.550      +0.204      +0.203     0.001
hist_top   func   fast    +3.399       +3.367      +0.093      +0.093     0.032
hist_top   shift  slow    +3.985       +3.984      +0.204      +0.203     0.001
hist_top   shift  fast    +6.312       +6.312      +0.093      +0.093     0.000
=========  =====  ======  ===========  ==========  ==========  =========  =====

The binding figures agree within 1 ps. The top's binding ``shift`` setup
is now the ``rst_n`` bound, which both read +3.984 ns; the 36 ps of release
1.1 lay on the ``scan_en`` path that K1 took out of that bound, and the
row is closed. The differences at the fast corner's setup are on paths
with over 3 ns of slack.

Open items
==========

The area target
---------------

The partition's cells take 870,837 um2 (fill and SRAMs aside), against
790,000 um2. Registers (472,415 um2) and the synthesized logic
(261,370 um2) alone take 733,785 um2. This release made no new attempt;
the five attempts of run power_recovery and the reasoning of run
release_1_1 stand. It stays open (``signoff/pending``).

Not run or not checked
----------------------

* The kit's extra DRC rules were not run on this release's GDS; they passed
  on the top of release 1.1 (run extra_deck) and on the partition of
  release 1.0. The twelve density minimums are left to the chip's fill and
  were not measured again.
* The tap's cell is chosen at the slow corner, on the placement, with a
  bias of 0.13 ns measured on one trial (run clock_plan, L8). At the fast
  corner the partition's sign-off skew was not read apart.
* Two stages of the channels' subtrees still lie in the front region's top
  rows (for example the leaf buffer behind ``clknet_8_4__f_clk``), so their
  trunk nets cross the region's edge beside bank 0's corner. In this build
  they kept the wide rule; moving them to the front region's nets raised
  the skew or closed a clock loop (run clock_plan, t9 to t15).
* Narrowed stretches at pins are taken by routing the net again after the
  repair (2 nets here); the stage stops the build if one is left after
  three passes.
* In trial t15 a loop in the partition's clock network passed the flow's
  reports and sign-off's clock check (skew 0.321 ns); only the count of
  sinks with an arrival (7,387 of 7,441) showed it. The flow now has no
  stage that rewires the tree's loads.
* Flat timing reads the top's ``shift`` setup at +2.461 ns, against
  sign-off's +3.984 ns at the top alone: it is the 8 ns bound on the
  assertion of ``rst_n``, timed through the top's and a partition's reset
  trees to ``u_part3/g_bank[0].u_staging.report_low[0]`` (5.105 ns of
  arrival), which each level's sign-off times up to its own boundary.
  Release 1.1 read +0.120 ns there, on the ``scan_en`` path of K1.
* The top keeps 1,173 hold cells, 179 more than release 1.0.1; the causes
  of run hold_cells other than the first-pass stage were not changed.
