.. ----------------------------------------------------------------------------
.. release_1_3.rst : run release_1_3, the release 1.3 build with ECO 1
.. ----------------------------------------------------------------------------

=====================================================
Release 1.3: run release_1_3, configuration at the gap end
=====================================================

Release 1.3 takes the RTL of commit a4e50f2, whose partition applies the
configuration of a gap end to the slots sampled at that edge and the next
(run gap_end). A change in the partition changes all four instances, so
both levels were laid out again from their sources with the scripts and
settings of release 1.2, ECO 1 ran again on the new base top with the same
stage and patches, and all three layouts were signed off again.

Run release_1_3 built commit a4e50f2 by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone under ``/work``, on the
15-core, 47 GB host, on 25 December 2026 from 22:29 UTC, with its build
folder under ``/var/cache``. The ECO's own checks (``make own-checks-eco``)
were started by hand at 23:54 beside the base's own checks, as in release
1.2, so that the two antenna decks ran side by side. The kit's extra rules
ran on the three GDS beside the sign-off and own checks, each with ``signoff
run NAME_extra_deck.toml --only drc -j 1``.

Stages
======

The time of each stage, read from the time stamps of the build folder, is
given in the following table.

======================================  ==========
Stage                                   Ended
======================================  ==========
Partition, synthesis to placement       22:29:33
Partition, spares and shared ties       22:32:56
Partition, clock tree                   22:34:05
Partition, routing                      22:35:55
Partition, routed repair, trunk ECO     22:37:20
Partition, fill, reports, GDS           22:38:48
Partition views                         22:39:31
Top, synthesis to placement             22:41:14
Top, spares, tree, routing              22:42:18
Top, routed repair, trunk ECO           22:43:05
Top, fill, reports, GDS                 22:43:37
Hand-off folder, views, SDC             22:51:03
ECO 1, final report, GDS                22:51:36
ECO 1 hand-off views                    22:58:40
Sign-off, hist_part                     23:11:25
Sign-off, hist_top                      23:25:25
Sign-off, hist_top_eco_hot              23:39:30
======================================  ==========

Sign-off
========

The three configurations end as follows::

    SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hist_top_eco_hot: 31 passed; not applicable: rebuilt, faults, record

The bench check runs the new run ``+test=gap_end`` at both levels, and the
gate simulation runs it on each netlist. The ECO's frozen check passes all
ten items, with 0 cells added, removed, resized or moved and 142 nets
routed again (the ECO's 131 and their neighbours). Its 131 nets use Metal1
to Metal5 and Via1 to Via4 (read from the final DEF), the same nine masks
as in release 1.2.

The release bars ran on each configuration from 00:47 to 01:17 UTC, side
by side, from a clone of commit b523143, which adds the figures that
``--record`` wrote to ``runs/signoff.csv``, with the release's build
folder::

    signoff run signoff/NAME.toml --release --out build/signoff/NAME_release

They end as follows::

    SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hist_top_eco_hot: 32 passed; not applicable: rebuilt, faults

Comparison with release 1.2
===========================

The figures of both releases are given in the following table. Sign-off's
figures unless the row says otherwise.

==========================================  ==============  ===============  ===============  =====================
Target                                      Release 1.2     1.3 base         1.3 ECO 1        Limit
==========================================  ==============  ===============  ===============  =====================
Partition setup / hold (ns)                 +0.494 / 0.077  +0.249 / 0.092   (same)           >= 0
Top setup func / shift (ns)                 +0.576 / 3.107  +0.557 / 3.630   +0.557 / 3.200   >= 0
Top hold (ns)                               +0.087          +0.097           +0.097           >= 0
Partition skew / insertion (ns)             0.294 / 1.673   0.316 / 1.664    (same)           0.3 / 2.7
Block skew, flat, slow / fast (ns)          0.558 / 0.409   0.547 / 0.316    0.547 / 0.316    0.6
Top sinks from the partitions' mean (ns)    0.125 / 0.135   0.080 / 0.149    0.082 / 0.148    0.2
Clock nets without the wide rule            0 of 875 / 231  0 of 964 / 209   0 of 209         none
Partition registers                         7,433           7,265            (same)           -
Partition cell area (um2)                   872,030         873,938          (same)           790,000 (missed)
Partition utilisation                       51.0 %          51.2 %           (same)           50 % within 1 point
Partition outline (um)                      935.52 x        935.52 x         (same)           2,345,000 um2
                                            2506.14         2502.36
Top cell area (um2)                         388,138         405,772          405,772          -
Spare reach, partition / top (um)           178.8 / 184.4   198.5 / 308.8    -                200
Power, partition / block (mW)               21.74 / 102.59  21.05 / 99.75    - / 99.75        27.7 / 124.5
IR drop, sign-off, partition / top (%)      0.064 / 0.088   0.067 / 0.069    0.069            1.5
Chains, longest (flops)                     233 / 240       228 / 240        228 / 240        300
Flow against sign-off, binding setup        10 / 1 ps       0 / 2 ps         2 ps             about 25 ps
Mutants, all / control (partition)          100 / 90 %      96.7 / 90 %      -                85 / 70 %
Mutants, all / control (top)                86.7 / 100 %    93.3 / 100 %     93.3 / 100 %     85 / 70 %
==========================================  ==============  ===============  ===============  =====================

The partition's binding setup path is still an SRAM read into
``u_bank.read_data``. The new paths from ``cfg_*`` to the slot registers
keep +2.46 ns (run gap_end). The partition's outline is planned from its
synthesis, which lost 168 registers and 4,412 um2, so it is 3.78 um
shorter, and the routed cell area came out 1,908 um2 larger than in
release 1.2. The top's cell area grew by 17,634 um2 at the same synthesis;
its repair inserted 714 hold buffers in all, and the cause of the growth
against release 1.2 was not traced.

ECO 1
=====

The ECO stage joined 11 spare groups with 191 connections and touched 131
nets, as in release 1.2 (two groups per statistics unit, three in the
register block), and drove its three longest new nets, of 382 to 389 um,
through free buf_4 cells. Its paths, from the flow's report of the ECO'd
top, are given in the following table.

=====================================  ==================  ==================
Paths                                  Slow                Fast
=====================================  ==================  ==================
Setup into the ECO's registers         +0.915 ns           +5.772 ns
Setup from the ECO's registers         +4.580 ns           +7.081 ns
Hold, both                             +0.618 ns           +0.206 ns
=====================================  ==================  ==================

Own checks
==========

The results are given in the following table.

====================================  ===================================  ===================================
Check                                 Base (partition and top)             ECO'd top
====================================  ===================================  ===================================
ECO test on the base RTL              -                                    fails as it must (hot_irq, band 4)
Reset X check                         PASS, 3 seeds                        (RTL of the base)
Scan shift                            PASS: 7,265 and 32,501 scan flops,   PASS: 32,501 scan flops, 0 off a
                                      0 off a chain                        chain
Clock nets                            PASS: 0 of 964, 0 of 209             PASS: 0 of 209
Flat timing, both corners and modes   PASS: top sinks within 0.080 /       PASS: within 0.082 / 0.148 ns
                                      0.149 ns
Hand-off folder against sign-off      PASS                                 (not run)
Views against flat timing             PASS, none over 10 ps                (not run)
Supply reach, edge-fed IR drop        PASS: 0.403 / 0.415 %                PASS: 0.404 / 0.415 %
Targets                               FAIL: utilisation 51.2 %, top        FAIL: utilisation 51.2 % (the
                                      spare reach 308.8 um; spare area,    partition's); channels, chains and
                                      channels, chains and IR pass         IR pass
Stricter antenna deck                 PASS, 0 items at both levels         PASS, 0 items
Layout faults (reach, clock arrival)  both fail as they must (below)       -
====================================  ===================================  ===================================

The base's top-level make ended with exit 2 after its own checks, because
the targets check failed, so it did not start the ECO's own checks itself;
those had run on their own. The layout faults fail as they must: with the
spares of the partition's north-west quarter taken out, 2,512 function
cells lie beyond 200 um of a complete group (farthest 666.9 um), and with
one leaf buffer cut from its tree the final report finds 630 of 7,317
clock sinks without an arrival.

Extra DRC rules
===============

The kit's extra rules ran on the three GDS (run extra_deck, section
Release 1.3): all three pass with no marker.

Misses
======

Three targets that release 1.2 met are missed in this build, each by a
small margin, and are listed in ``signoff/pending``:

* **Partition skew, 0.316 ns against 0.3 ns.** Sign-off's latest arrivals
  at the slow corner run from 1.480 to 1.796 ns. The 1,344 earliest
  registers (1.480 to 1.580 ns), those of the bank and north channels,
  take the clock through the trunk's tap, and arrive on average 0.185 ns
  ahead of the other 5,965 (1.602 to 1.796 ns). The tap's choice of cell
  and stages is coarse: a second trial with the tap bias raised from 0.13
  to 0.30 ns chose the same inverter, and the placement estimate already
  shows the tap's registers early, with a few late ones among them that
  keep the faster cell. The block's skew over all sinks stays within
  0.6 ns. The tree was not changed.
* **Partition utilisation, 51.2 % against 51.0 % at most.** The cell area
  of 873,938 um2 over 1,707,385 um2 of core less SRAMs. Even the largest
  outline within the die area goal (2,345,000 um2) would hold 51.1 %, so
  this follows from the cell area, which is missed since release 1.0.
* **Top spare reach, 308.8 um against 200 um.** One function cell, an
  inverter (sg13g2_inv_16) that the repair put on ``pix_busy`` in the
  middle channel between ``u_part1`` and ``u_part2``, 160 um below the
  logic band. The spare plan is made on the placement, before the repair
  that placed it.

Open and unchecked
==================

* The hand-off timing check and the view check ran for the base folder
  only, not the ECO's.
* The growth of the top's cell area against release 1.2 was not traced.
* The twelve density rules are left to the chip's fill.
* The coverage that test patterns lose on the ECO'd top, with six
  registers off the chains, was not measured.
