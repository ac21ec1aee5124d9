.. ----------------------------------------------------------------------------
.. release_1_1.rst : release 1.1, runs release_1_1 and release_1_1b
.. ----------------------------------------------------------------------------

=================================================================
Release 1.1: runs release_1_1 and release_1_1b from clean clones
=================================================================

Release 1.1 recovers power at the same function, clocks and targets: the
partition's data registers load only behind their stage's valid bit (run
clock_enables). It was built twice, each time from a fresh clone, with an
empty build folder (a link to a new folder under ``/var/cache``) and an
empty home, on the 15-core, 47 GB host, by::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

* Run release_1_1 built commit 1c145f1. Flat timing found the top's sinks
  0.203 ns (slow) and 0.243 ns (fast) from the partitions' mean leaf
  arrival, against 0.2 ns (review J1): the routed repair had balanced the
  partition pins' tree at the slow corner only. Its figures are kept in
  the section on the first build at the end of this record.
* Run release_1_1b built commit 96419bd, whose routed repair times that
  balance at both corners. It is the release. Its figures went to
  ``runs/signoff.csv`` with ``--record`` (commit 264d683).

The partition of run release_1_1b is the layout of run release_1_1: its
routed DEF is the same file, byte for byte, and so are its views. The top
differs in the partition pins' tree and in the repairs that follow it.
Every figure in this record is of run release_1_1b unless it names run
release_1_1.

The release bars ran on each level from a clone of 264d683 in the
project's folder, beside the locked limits, with that build folder and
their own output folders::

    signoff run signoff/hist_part.toml --release --out build/signoff/hist_part_release
    signoff run signoff/hist_top.toml --release --out build/signoff/hist_top_release

Commits after 96419bd change only documents, records, the pending list,
the extra-deck configuration and the figures in ``runs/signoff.csv``; a
flow stage added in commit 032f6f1 was taken out again in commit 47777a1
(run trunk_eco), and commit 35fd398 mends the top's routed repair, which
on the release's top route writes the same database as before, byte for
byte.
Release 1.0.1 stays buildable from its own commit (README, section
Release 1.0.1).

**Outcome in short.** The sign-off command passes both levels in full,
the lock included. The project's own checks find one miss, listed below
and in ``signoff/pending``: the partition has three short stretches of
clock trunk without the wide rule. Flat timing now puts the top's sinks
within 0.166 ns (slow) and 0.162 ns (fast) of the partitions' mean leaf
arrival. The area target is not met.

Stages
======

The time of each stage of run release_1_1b, read from the time stamps of
its results, is given in the following table. The run started at 21:21:19
UTC. From 21:57 the full deck of the top (section on the full deck) and
from 22:22 to 22:45 the release bars shared the host.

======================================  ==========  ==========
Stage                                   Ended       Took
======================================  ==========  ==========
hist_part synthesis                     21:21:25    0:06
hist_part floorplan to placement        21:21:59    0:34
hist_part clock tree                    21:22:18    0:19
hist_part global and detailed route     21:23:28    1:10
hist_part routed repair                 21:24:23    0:55
hist_part fill, report, GDS             21:24:39    0:16
hist_part graded views, both modes      21:26:14    1:35
hist_top synthesis                      21:27:55    1:41
hist_top placement                      21:28:11    0:16
hist_top clock tree                     21:28:23    0:12
hist_top global and detailed route      21:28:44    0:21
hist_top routed repair                  21:29:40    0:56
hist_top fill, report, GDS              21:29:57    0:17
Hand-off folder, views, SDC             21:39:24    9:27
Sign-off, hist_part                     21:51:15    11:51
Sign-off, hist_top                      22:06:16    15:01
Own checks                              23:11:45    65:29
======================================  ==========  ==========

Times are in minutes and seconds.

Sign-off
========

Both levels signed off, the lock included (the clone lay in the project's
folder, beside the locked limits):

.. code-block:: text

   SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars, run beside each other (22:22:44 to 22:43:19 for the partition, to 22:45:12 for the top, while the own checks
and the full deck ran), passed both levels, the lock and the record
included:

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
   clock_nets: 941 clock nets above the leaf level, 3 exceptions
     clknet_2_0_0_clk: 5.39 um on Metal5 without the wide rule at (757.86 1781.64)
     clknet_2_0_0_clk: 5.39 um on Metal5 without the wide rule at (763.25 1781.22)
     clknet_8_4__f_clk: 10.08 um on Metal4 without the wide rule at (104.23 1332.66)
   clock_nets: FAIL, 3 exceptions
   clock_nets: 161 clock nets above the leaf level, 0 exceptions
   clock_nets: PASS
   flat_timing func slow: clk   33164 sinks, insertion 2.444 to 3.286 ns, skew 0.480 ns (latest arrivals), early to late 0.842 ns
   flat_timing func slow: clk   partitions' mean leaf arrival 3.080 ns, top sinks within 0.166 ns
                          (g_stats[0].u_stats.write_mask[16]$_DFFE_PP0P_/CLK), their latest arrivals 3.012 to 3.246 ns
   flat_timing func slow: partition clock pins u_part0 1.071, u_part1 1.081, u_part2 1.083, u_part3 1.096, spread 0.026 ns
   flat_timing func slow: worst setup slack 0.190 ns
   flat_timing func slow: PASS
   flat_timing func fast: clk   33164 sinks, insertion 1.023 to 1.464 ns, skew 0.286 ns (latest arrivals), early to late 0.441 ns
   flat_timing func fast: clk   partitions' mean leaf arrival 1.341 ns, top sinks within 0.162 ns
                          (u_perf.slot_high[1]$_DFF_PP0_/CLK), their latest arrivals 1.178 to 1.346 ns
   flat_timing func fast: partition clock pins u_part0 0.445, u_part1 0.454, u_part2 0.447, u_part3 0.459, spread 0.014 ns
   flat_timing func fast: worst hold slack 0.098 ns
   flat_timing func fast: PASS
   flat_timing shift slow: worst setup slack 0.120 ns
   flat_timing: PASS
   handoff_sta: PASS
   view_check: PASS, no view optimistic by more than 10.0 ps
   pin_reach: PASS
   VDD      39     39      4.967     0.414       0.061  clkbuf_0__00758_ at (1659.8, 2767.4)
   VSS      40     40      5.082     0.423       0.066  u_link_fifo.g_entry\[15\].u_gate.u_cell at (1646.9, 2771.1)
   ir_edges: PASS
   ir: VDD 0.095 + 0.101 = 0.195%, at most 3%
   ir: VSS 0.066 + 0.075 = 0.141%, at most 3%
   utilisation: 50.9% (870769 um2 of cells over 2313485 um2 of core less 602601 um2 of SRAM), 49.0% to 51.0%
   channels: u_part0 to u_part1 29.76 um, at most 30 um
   targets: PASS
   check_antenna: PASS hist_part: 0 items
   check_antenna: PASS hist_top: 0 items

The command ended with ``make`` exit 2 at 23:11:45, 1 h 50 min after it
started: ``make -k own-checks`` ran every check, and the one that failed
(clock nets of the partition) stopped it. The hand-off timing agreed with
sign-off within 0.3 ps at the partition and 5.3 ps at the top. The view
check found no port of either level's views better than flat timing
(largest difference +0.0 ps) and equal clock latencies. The edge-fed IR
analysis counted 101.03 mW, the partitions' 4 x 21.44 mW among it. The pin
and strap tables of the integration notes, written again from this run's
LEF views (``make doc-figures FIGURES_RUN=release_1_1b``), changed only in
the run they name.

The worst slacks of sign-off, in ns, are given in the following table.

==============================  =================  ===========================================================
Check                           Slack (ns)         Path
==============================  =================  ===========================================================
hist_part setup, slow           +0.190             ``g_bank[2].u_staging.entry_valid[1]`` to ``entry_cnt_lo[1][7]``
hist_part hold, fast            +0.100             mask count, ``g_count_row[2]`` to ``g_count_row[3]`` lane 28, ``SCD``
hist_part recovery / removal    +1.874 / +0.446
hist_top setup ``func``, slow   +0.515             ``g_stats[1]`` SRAM ``A_DOUT[31]`` to ``read_data[31]``
hist_top setup ``shift``, slow  +0.115             ``scan_en`` to ``u_ahb_bridge.hs_wdata[5]``, ``SCE`` pin
hist_top hold, fast             +0.098             ``g_stats[3].u_stats.write_addr[5]`` to the SRAM
hist_top output hold, fast      +0.139             ``dl_data[49]``
hist_top recovery / removal     +5.137 / +0.399
==============================  =================  ===========================================================

Sign-off's IR drop is 0.095 % on ``VDD`` and 0.066 % on ``VSS`` at the
partition, and 0.101 % and 0.075 % at the top. Coverage is 100 % of lines
and branches at both levels. The mutant draws catch 100 % and 90 %
(control) at the partition and 86.7 % and 100 % at the top, against 85 %
and 70 %; the top's survivors are discussed below.

Release 1.0.1 against release 1.1
=================================

Cells by class, partition
-------------------------

Classes come from the routed DEF through ``scripts/netlist_dump.tcl`` and
``scripts/cell_origins.py``; release 1.0.1's are those of its layout
rebuilt in run power_recovery, whose slacks and power equal run
release_1_0_1's. The four SRAMs (602,601 um2) are left out.

================================  =================  =================
Class                             1.0.1 cells, um2   1.1 cells, um2
================================  =================  =================
register                          7,433   472,370    7,433   472,453
synthesized logic                 27,505  266,891    27,183  264,028
repair: setup buffers             4,224   31,854     4,508   35,009
repair: slew and capacitance      2,340   18,847     2,361   19,412
repair: fanout                    1,410   10,364     1,329   9,798
clock gate                        257     7,927      587     18,106
clock tree                        1,473   15,255     1,614   17,460
tie cell                          1,625   11,794     1,609   11,677
setup: rebuilt logic              725     7,241      655     6,196
reset tree                        570     5,804      570     5,804
hold                              441     4,910      550     5,857
port buffer                       583     4,734      589     4,663
antenna diode                     44      240        56      305
all, fill aside                   48,630  858,229    49,044  870,768
================================  =================  =================

The 330 clock gates that synthesis draws from the new enables add 10,179
um2, and the larger tree 2,205 um2 more; the total rises by 12,539 um2
(+1.5 %). The picture ``doc/images/hist_part_repair_buffers_1_1.png``
(2 um a pixel, the lanes at the bottom) shows the repair buffers of this
layout, as the one of run power_recovery does for release 1.0.1; the
routed pictures ``doc/images/hist_part_routed.png`` (run release_1_1, the
same layout) and ``doc/images/hist_top_routed.png`` (run release_1_1b) are
of this release (``make images``).

Cells by class, top (own cells)
-------------------------------

================================  =================  =================
Class                             1.0.1 cells, um2   1.1 cells, um2
================================  =================  =================
register                          3,441   218,933    3,441   218,982
synthesized logic                 7,823   70,907     7,841   70,904
repair: slew and capacitance      2,166   19,900     2,074   21,704
repair: setup buffers             1,672   12,325     1,526   12,726
repair: fanout                    295     2,177      345     2,947
hold                              994     12,068     1,364   14,982
port buffer                       2,096   16,150     2,086   17,282
antenna diode                     2,715   14,778     2,725   14,833
tie cell                          1,263   9,166      1,280   9,290
clock tree                        577     6,958      588     7,225
reset tree, clock gates, rebuilt  160     1,951      167     2,024
all, fill aside                   23,202  385,313    23,437  392,897
================================  =================  =================

The top takes 370 more hold cells than in release 1.0.1 (2,914 um2). In
run release_1_1, whose partition pins' tree arrived 0.13 ns later than the
top's sinks' middle at the fast corner, it took 1,767 (17,661 um2); with
the tree balanced at both corners, 403 of them are gone. The cause of the
rest was not traced.

Power at the bench workload, typical corner
-------------------------------------------

By class, from sign-off's power check (partition split by
``scripts/cell_origins.py``); leakage is part of each class and given
apart.

==============================  ==========  ==========
Class                           1.0.1 (mW)  1.1 (mW)
==============================  ==========  ==========
Partition: registers            21.498      12.873
Partition: clock tree           8.490       7.774
Partition: combinational        0.214       0.202
Partition: repair and ports     0.192       0.196
Partition: SRAM                 0.393       0.393
Partition: of it leakage        0.012       0.012
Partition: total                30.787      21.438
Block: total                    138.36      101.03
==============================  ==========  ==========

The units that the change reaches fell from 13.30 mW to 3.78 mW (merge
4.099 to 0.876, slot selection 3.725 to 1.136, bin units 2.992 to 1.415,
lane input 2.486 to 0.348); the staging (5.482 mW) and the banks
(6.705 mW) are now the largest.

Outline and die
---------------

==============================  ===========================  ===========================
Figure                          1.0.1                        1.1
==============================  ===========================  ===========================
Partition outline               935.52 x 2506.14 um          935.52 x 2506.14 um
Partition die area              2,344,544 um2                2,344,544 um2
Utilization, core less SRAMs    50.2 %                       50.9 %
Top outline                     3892.32 x 2929.50 um         3892.32 x 2929.50 um
Top die area                    11,402,551 um2               11,402,551 um2
Channels between partitions     29.76 um                     29.76 um
==============================  ===========================  ===========================

The outline was drawn again from the new netlist, at 50 % of the core less
the SRAMs with the planned growth. The clock gates' area made it four rows
taller (2,358,700 um2, over the specification's goal of 2,345,000 um2 for
the partition); the floorplan now gives up front rows until the die meets
that goal, which returns the outline of release 1.0.1. The cell area did
not fall, so no smaller outline holds it at 50 %; utilization rises to
50.9 %, within the point that the target allows. Both dies stay under the
locked goals.

Targets
=======

Every target of release 1.0.1, at both levels, against its figure in
release 1.0.1 and in this run (sign-off unless the row names an own check),
is given in the following table. Misses are marked.

=====================================================  ===================  ===============================  ===============================
Target                                                 Limit                1.0.1                            1.1
=====================================================  ===================  ===============================  ===============================
Setup, slow, partition / top ``func`` / top ``shift``  >= 0                 +0.577 / +0.564 / +0.407 ns      +0.190 / +0.515 / +0.115 ns
Hold, fast, partition / top                            >= 0                 +0.069 / +0.098 ns               +0.100 / +0.098 ns
Recovery / removal, partition                          >= 0                 +1.277 / +0.646 ns               +1.874 / +0.446 ns
Recovery / removal, top                                >= 0                 +5.319 / +0.531 ns               +5.137 / +0.399 ns
Partition insertion / skew (sign-off figures)          2.7 / 0.3 ns         1.579 / 0.212 ns                 1.831 / 0.291 ns
Block insertion / skew, flat, slow                     5.1 / 0.6 ns         2.733 / 0.412 ns                 3.286 / 0.480 ns
Block insertion / skew, flat, fast                     5.1 / 0.6 ns         1.235 / 0.266 ns                 1.464 / 0.286 ns
Top sinks from partitions' mean leaf, slow / fast      0.2 ns               0.143 / 0.111 ns                 0.166 / 0.162 ns
Partition clock pins, spread, slow / fast              0.1 ns               0.035 / 0.028 ns                 0.026 / 0.014 ns
Clock nets above the leaves, wide, partition / top     no exception         0 of 519 / 0 of 139              **3 of 941 (miss)** / 0 of 161
Utilization, core less SRAMs                           50 % +- 1 point      50.2 %                           50.9 %
Die, partition / top                                   2,345,000 /          2,344,544 / 11,402,551 um2       2,344,544 / 11,402,551 um2
                                                       11,450,000 um2
Channels between partitions                            30 um                29.76 um                         29.76 um
Scan chains, longest, partition / top                  300 flops            233 / 240                        233 / 240
Updates per cycle / latency (bench)                    16 / 9 cycles        16 / 9                           16 / 9
IR drop, sign-off, partition / top / summed (VDD)      1.5 / 1.5 / 3 %      0.066 / 0.074 / 0.140 %          0.095 / 0.101 / 0.195 %
IR drop, top fed at the strap ends (own), VDD / VSS    1.5 %                0.460 / 0.455 %                  0.414 / 0.423 %
Hand-off folder against sign-off, partition / top      10 ps                2.2 / 6.2 ps                     0.3 / 5.3 ps
Views against flat timing, optimistic                  10 ps                0.011 ps                         none over 0.0 ps
Flow against sign-off, binding slack                   about 25 ps          10 / 16 ps                       see the table below
Coverage, lines and branches                           90 %                 100 %                            100 %
Mutants, partition (all, control)                      85 %, 70 %           96.7 %, 95 %                     100 %, 90 %
Mutants, top (all, control)                            85 %, 70 %           90 %, 100 %                      86.7 %, 100 %
DRC main deck, LVS, antennas                           clean                clean                            clean
Stricter antenna deck (own)                            clean                clean                            clean
Partition cell area, fill and SRAMs aside              790,000 um2          858,229 um2                      **870,768 um2 (miss)**
Power, partition / block, bench workload, typical      27.7 / 124.5 mW      30.79 / 138.36 mW                21.44 / 101.03 mW
=====================================================  ===================  ===============================  ===============================

The flow's final reports against sign-off, both modes (review J2), are
given in the following table (ns; the worse of the two in the last column).

=========  =====  ======  ============  ============  =============  =============  ======
Level      Mode   Corner  Setup, flow   Setup, s/o    Hold, flow     Hold, s/o      Diff.
=========  =====  ======  ============  ============  =============  =============  ======
hist_part  func   slow    +0.189        +0.190        +0.316         +0.321         0.005
hist_part  func   fast    +3.027        +3.109        +0.100         +0.100         0.082
hist_part  shift  slow    +31.494       +31.495       +0.316         +0.321         0.005
hist_part  shift  fast    +34.332       +34.414       +0.100         +0.100         0.082
hist_top   func   slow    +0.515        +0.515        +0.206         +0.206         0.000
hist_top   func   fast    +3.184        +3.289        +0.098         +0.098         0.105
hist_top   shift  slow    +0.151        +0.115        +0.206         +0.206         0.036
hist_top   shift  fast    +2.705        +2.670        +0.098         +0.098         0.035
=========  =====  ======  ============  ============  =============  =============  ======

The binding figures agree within 10 ps, but for the top's ``shift`` setup
(``scan_en`` into the ``hclk`` registers), which the flow reads 36 ps
better than sign-off; flat timing under the grade reads +0.120 ns there,
near sign-off (run release_1_1: +0.153, +0.117 and +0.122 ns). The two
reports of that path differ in two places: sign-off counts 21 ps of delay
for the sg13g2_buf_4 that drives ``scan_en`` (the SDC's driving cell),
where the flow's report gives the port 0 ps (the flow's timer gives that
driver 0 ps on the falling edge, which this path takes, and 24 ps on the
rising edge; the release's top timed again on 25 December, slow corner),
and the budget counts from a
clock arrival of 3.117 ns in sign-off (at
``u_link_fifo.g_entry[7].entry_data[31]``) against 3.101 ns in the flow. That row is above the 25 ps that
the flow's margins assume (run flow_correlation), and is listed with the
misses; the flow was not changed for it in this release.

Open items
==========

The area target
---------------

The partition's cells take 870,768 um2 (fill and SRAMs aside), against
790,000 um2. Five attempts of run power_recovery missed it (best
857,980 um2), and release 1.1's clock gates add 12,539 um2. Registers
(472,453 um2) and the synthesized logic (264,028 um2) alone take
736,481 um2, which leaves 53,519 um2 for the tree, the gates, repair, ties,
hold and ports, which take 134,287 um2 now. The target needs fewer or
smaller registers, which the function and STAGE_ENTRIES fix, or a repair
that needs a third of today's buffers. It stays open (``signoff/pending``).

Top sinks against the partitions' mean leaf arrival (review J1)
---------------------------------------------------------------

In run release_1_1 the flow's routed repair measured, at the slow corner
and on its own extraction, a mean leaf arrival of 3.139 ns against top
sinks at 3.011 to 3.246 ns (0.128 ns), with three stages ahead of the root
and pair drives of sg13g2_buf_8. Flat timing under the grade read 3.214 ns
against 3.012 to 3.246 ns at the slow corner (0.203 ns, four SRAM clock
pins of ``g_stats[3]`` beyond 0.2 ns) and 1.421 ns against 1.178 to
1.346 ns at the fast corner (0.243 ns, 1,054 top sinks beyond). The causes,
found in the reports of that layout:

* The repair balanced the slow corner only. The clock gates lengthened the
  partition's own tree, and the fast corner's share of that length differs
  from the slow corner's, so a balance at one corner did not hold at the
  other.
* The partition's own mean leaf arrival (1.9575 ns, from the partition's
  report with a buf_4 driving its ``clk`` pin) was 39 ps early: the top's
  tree gives the pins a transition of 0.18 to 0.23 ns, and at 0.2 ns the
  partition's mean leaf arrival is 1.996 ns, as in flat timing.
* The repair timed its drives on the wires of the first routing, and then
  routed the tree's nets again: the root net's resistance rose from 1.82 to
  2.23 kOhm (mostly Metal5 both times, with 48 um more Metal4 and seven
  more vias after), and the pins arrived 38 ps later than the repair had
  estimated.

Commit 96419bd mends all three. The partition's views write, for each
corner in a session of its own, the mean leaf arrival against the ``clk``
pin's transition (``build/hist_part/views/leaf_mean_CORNER.rpt``). The
routed repair reads the fast corner's latest arrivals as its earliest with
the grade's late derates set as early ones (in one session the timer keeps
only the latest arrival over the corners and the earliest), adds each
pin's leaf arrival at its own transition, and chooses by the worse corner:
first the root and pair drives, each with the stage count that suits it,
then one stage more, as many or one fewer with each of
sg13g2_buf_1, _2 and _4 on the two stages next to the root. It chooses
again on the wires of its own routing, where only the stages' short nets
change; a stage fed by the ``clk`` port stays, so that the top's trunk is
not routed again. In run release_1_1b:

===========================================  ===============  ===============
Step                                         Slow (ns)        Fast (ns)
===========================================  ===============  ===============
First routing, root buf_16, pairs buf_8,     0.176            0.177
2 stages (estimate)
Routed again, then chosen: root buf_8,       0.174            0.172
pairs buf_8, 1 stage (estimate)
Routed again (the repair's own timing)       0.165            0.162
Flat timing under the grade                  0.166            0.162
===========================================  ===============  ===============

The figure is the farthest top sink from the partitions' mean leaf
arrival. The repair's last figure agrees with flat timing within 1 ps. The
partitions' mean is 3.080 ns against top sinks at 3.012 to 3.246 ns (slow)
and 1.341 ns against 1.178 to 1.346 ns (fast). The window left at the fast
corner is narrow: the partition pins' path (wire on Metal5 and large
drives) gains less delay from the slow corner to the fast than the top's
tree of small buffers (2.3 against 2.5 times), so no choice of stages
puts the mean in the middle of the top's sinks at both corners; the best
choices lie near 0.16 to 0.18 ns.

Clock nets
----------

The clock net check finds three stretches of the partition's trunk nets
without the wide rule: 5.39 um on Metal5 twice on ``clknet_2_0_0_clk`` near
(757.9, 1781.6) um and 10.08 um on Metal4 on ``clknet_8_4__f_clk`` near
(104.2, 1332.7) um, among 941 clock nets above the leaves (519 in release
1.0.1, before the gates). The top's 161 pass. The partition is the layout
of run release_1_1. The DEF shows the cause: the router wrote those
stretches as ``TAPER`` segments, at the default width, where the trunk
runs along an SRAM's edge, 0.2 um above the top edge of bank 1
(y = 1781.44 um) and at the lower left corner of bank 0 (105.12,
1334.34 um), where the wide rule's spacing to the SRAM does not fit. The
first net joins ``clkbuf_2_0_0_clk`` at (353.8, 1822.0) um to
``clkbuf_3_0_0_clk`` at (548.6, 1315.4) um, across banks 0 and 1, and its
wire goes round them to the east. It is the stage of the trunk through
which the whole clock passes, from the clock pin at the north-west corner
to the logic below bank 0, and the stretches lie at the SRAMs' pin rows,
where the router narrows a wide wire near pins.

Five attempts followed (runs trunk_eco and trunk_taper, record
``runs/trunk_taper.rst``). Routing the trunk nets first changed nothing.
Routing the tapered trunks again after the routed repair cleared them, but
made a staircase of 72 vias that added 127 ps and a 0.415 ns transition to
every leaf, and the top's balance then missed at the fast corner
(0.256 ns). Global routing room along the pin rows cleared them too, but
moved enough other trunk routes to raise the partition's sign-off skew
from 0.291 to 0.413 ns, against 0.3 ns. Moving the trunks' routing guides
off the pin rows left two stretches. Placing the whole-clock stage beside
the SRAM column met the partition's targets (0 exceptions after the trunk
ECO, skew 0.282 ns), but the top built on it failed its ``shift`` setup by
0.86 ns in the flow's report. The miss stays open (``signoff/pending``);
a fix needs a tree with room in its skew and a path clear of the pin rows,
and a top flow that repairs the ``shift`` mode. The attempts also found a
fault in the top's routed repair (a stage built again but left unplaced
and unrouted), mended in commit 35fd398 without changing the release's
layout.

A new surviving mutant at the top
---------------------------------

The top's draw now leaves mutant 9: in the bin unit of ``u_part0`` bank 1,
slot 2, the range test for bin width code 2 with ``!diff[12]`` stuck at 1,
which lets a window more than 2,048 above an event fold the event into a
bin. Software can write such a window (the window_ends case writes 3900 at
other width codes), so the mutant is reachable; the locked bench does not
drive that width code with a window above its limit. The bench and its
cases are locked as released, so the better test went in as a unit bench
(``tests/unit/bin_unit_tb.sv``, run by ``make test``): it checks the bin
unit at every width and height code, every time against windows above and
below the limit, and fails on the mutated copy. Sign-off's draw still
counts the mutant as a survivor (26 of 30 caught, 86.7 %). The other
survivors (4, 28 and 29) are those of run mutant_survivors.

Sign-off's RTL check passes at the partition with a note that 104 of its
24,052 compare points (``update_inc_hi`` of the merge) rest on 20,000
random cycles rather than a proof. The project's equivalence check proves
the placed netlist equal to the RTL in full (run clock_enables).

J3: the top's extra DRC rules
=============================

In the session of run release_1_1, the top's extra deck ran early, on the release 1.0.1 top
GDS of run power_recovery (the same file as in that run)::

    signoff run signoff/hist_top_full_deck.toml --only drc -j 2

A sampler read the resident memory of each KLayout process every 15
seconds. The parts, their peaks and times were these:

===============================  ==========  =============================  ======================================
Part                             Peak        Time (UTC)                     End
===============================  ==========  =============================  ======================================
Density rules                    1.6 GB      15:05 to 15:51 (45 min)        12 rules unmet, as in run full_deck
Extra rules (flat, one core)     34.7 GB     15:05 to 16:27 (83 min)        killed by the kernel at 32.4 GB
Wells and buried layer           2.5 GB      15:51 to 16:05 (14 min)        0 markers
Main deck, first tiles           17.4 GB     16:05 to 16:39 (34 min)        killed by the kernel at 17.4 GB
Main deck, second tiles          8.9 GB      16:39 to 17:25 (46 min)        stopped when the run was ended
===============================  ==========  =============================  ======================================

The host was not free for the whole run. From 15:08 the partition and top
layouts of run clock_enables ran beside it (under 1 GB each), from 15:36
their sign-off checks (a few GB, with up to 10 GB of the partition's own
DRC), and a partition sign-off had started two minutes before the extra
rules were killed; at that moment the command's own extra rules and tiled
main deck held 45.9 GB of the 47 GB. The run was ended at 17:25, once its
extra part was lost, to leave the host to the release build.

What it shows: at ``-j 2`` the command runs the extra rules beside the
main deck's tiles, and the two together need more than this host has,
whatever runs beside them. The extra rules alone reached 34.7 GB. A run at
``-j 1``, with the parts one after another and nothing beside it, is the
one left to try. The partition's extra rules are clean, and the top's main
deck is clean in sign-off.

That run at ``-j 1`` came at the start of the next session, with the host
to itself, on the top GDS of run release_1_1 (run extra_deck): the extra
rules ran flat on one thread in 43 minutes, peaked at 3.6 GB and ended
with 0 errors, and the drc check passed. The ``tool:`` row is gone. The
same ``-j 2`` command as above then ran on the top GDS of run
release_1_1b, with the build's own checks and the release bars beside it
(section on the full deck below).

Density
=======

The density part of the run above found the twelve rules of run full_deck
(windows short: 49, 31, 31 and 63 on Metal2 to Metal5), and so did the
full deck on the top GDS of run release_1_1b (section on the full deck).
The block is still delivered without metal fill, and the chip's fill must
meet them.

The full deck on the release GDS
================================

The full deck of the top (``signoff/hist_top_full_deck.toml``: main deck,
extra rules and density rules) ran on the top GDS of run release_1_1b with
the command of run release_1_1::

    signoff run signoff/hist_top_full_deck.toml --only drc -j 2

from 21:57:02 to 23:02:12 UTC (65 minutes), beside the build's sign-off of
the top, its own checks and the release bars. The sampler of run
extra_deck read its parts:

===============================  ==========  =====================  ======================================
Part                             Peak        Time (UTC)             End
===============================  ==========  =====================  ======================================
Extra rules (flat, one thread)   3.6 GB      22:02 to 22:55 (53 m)  0 errors
Density rules                    1.6 GB      22:02 to 22:58 (56 m)  the twelve rules of run full_deck
Wells and buried layer           1.0 GB      22:56 to 22:59 (3 m)   0 markers
Main deck, front-end tiles       1.3 GB      22:58 to 23:00 (2 m)   0 markers
Main deck, back-end tiles        1.1 GB      23:00 to 23:01 (1 m)   0 markers
===============================  ==========  =====================  ======================================

The same command that ran out of memory on the release 1.0.1 GDS in
run release_1_1 (extra rules at 34.7 GB, first tiles of the main deck
killed at 17.4 GB) needed 3.8 GB in all here. The verdict is
``OPEN drc 3 of 15 items passed``: the twelve unmet items are the density
rules of ``signoff/pending`` (windows short: 49, 31, 31 and 63 on Metal2
to Metal5, the same as in run release_1_1), and the extra rules and the
main deck pass. The run started before the extra deck's ``tool:`` row left
``signoff/pending``, and its report files the density items under that
row; they belong to the row of the density rules.

The first build (run release_1_1)
=================================

Run release_1_1 built commit 1c145f1 from 17:06:26 to 18:59:28 UTC (1 h
53 min; layouts to 17:13:59, hand-off 17:21:59, sign-off of the partition
17:39:23 and of the top 17:59:21, own checks to 18:59:28), with the
partition and top sign-off checks of run clock_enables, a CI run and the
release bars sharing the host at times. Its clone lay where the locked
limits are not found, so the lock check printed N/A:

.. code-block:: text

   SIGNOFF PASS hist_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hist_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its release bars, run from a clone of 81104f8 beside the locked limits,
passed (30 and 31 passed). Its partition is the layout of run
release_1_1b. Where its top differs from release_1_1b's, its figures were:

======================================================  ======================================
Figure                                                  Run release_1_1
======================================================  ======================================
Setup, slow, top ``func`` / ``shift`` (sign-off)        +0.514 / +0.117 ns
Flow's top ``shift`` setup (flat timing)                +0.153 ns (+0.122 ns)
Block insertion / skew, flat, slow                      3.422 / 0.482 ns
Block insertion / skew, flat, fast                      1.545 / 0.367 ns
Top sinks from partitions' mean leaf, slow / fast       **0.203 / 0.243 ns (miss)**
Partition clock pins, spread, slow / fast               0.027 / 0.015 ns
Clock nets above the leaves, top                        0 of 163
IR drop, sign-off, top (VDD) / fed at strap ends (VSS)  0.103 % / 0.424 %
Hand-off folder against sign-off, top                   5.2 ps
Top cells / cell area, fill aside                       23,842 / 395,623 um2 (1,767 hold cells)
Block power, bench workload, typical                    101.05 mW
Partition pins' tree                                    root buf_16, pairs buf_8, 3 stages
Own checks                                              flat timing and partition clock nets fail
======================================================  ======================================

The partition pins' tree of run release_1_1b has a root and pairs of
sg13g2_buf_8 and one stage ahead of the root.
