.. ----------------------------------------------------------------------------
.. release_1_4.rst : run release_1_4, the release 1.4 build with ECO 1
.. ----------------------------------------------------------------------------

==============================================================
Release 1.4: run release_1_4, the layout targets met again
==============================================================

Release 1.4 takes the RTL of release 1.3 and the layout flow of run
layout_targets: the partition's skew is set on the routed wires, spare
groups are added wherever a repair left a function cell beyond reach, and
the partition's routed stage sizes its hold cells and other cells to what
the extracted layout needs. A change in the partition changes all four
instances, so both levels were laid out again, ECO 1 ran again on the new
base top with the same stage and patches, and all three layouts were
signed off again.

Run release_1_4 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of the project under ``/work``, on the 15-core, 47 GB host, on
26 December 2026, with its build folder under ``/var/cache``. The first
build, of commit 9b23497, started at 04:19 UTC and stopped at the
partition's final report (setup -0.019 ns, run layout_targets, section 2).
The clone was brought to commit 740d325, which changes
``flow/scripts/eco_skew.tcl`` alone, and ``make signoff`` ran again at
04:30 in the same build folder: the stages up to the partition's routing
kept their databases, since their inputs' content was the same, and every
stage from the partition's routed repair on ran again. The ECO's own checks
(``make own-checks-eco``) were started by hand at 05:58 beside the base's
own checks, as in release 1.3. The kit's extra rules ran on the three GDS
beside the sign-off, each with ``signoff run NAME_extra_deck.toml --only
drc -j 1``.

Stages
======

The end of each stage, read from the time stamps of the build folder, is
given in the following table.

======================================  ==========
Stage                                   Ended
======================================  ==========
Partition, synthesis to placement       04:20:37
Partition, spares and shared ties       04:24:28
Partition, clock tree                   04:25:16
Partition, routing                      04:26:21
Partition, routed repair (second run)   04:34:15
Partition, fill, reports, GDS           04:35:35
Partition views                         04:36:16
Top, synthesis to placement             04:38:23
Top, spares                             04:40:21
Top, tree and routing                   04:40:46
Top, routed repair, trunk ECO           04:42:21
Top, fill, reports, GDS                 04:43:01
Hand-off folder, views, SDC             04:51:13
ECO 1, final report, GDS                04:53:37
ECO 1 hand-off views                    05:03:29
Sign-off, hist_part                     05:20:31
Sign-off, hist_top                      05:37:04
Sign-off, hist_top_eco_hot              05:55:58
======================================  ==========

Sign-off
========

The three configurations end as follows::

    SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hist_top_eco_hot: 31 passed; not applicable: rebuilt, faults, record

The ECO's frozen check passes all ten items, with 0 cells added, removed,
resized or moved and 137 nets routed again (the ECO's 132 and their
neighbours). The 137 nets use Metal1 to Metal5 and Via1 to Via4 (read
from the final DEFs of the base and the ECO'd top), the same nine masks as
in release 1.3. The mutant survivors are those of release 1.3: at the
partition, staging's ``op_inc_lo`` bit 3 and the bin unit's width-3 range,
which ``make unit-bank`` and ``make unit-bin`` catch (run
mutant_survivors), and at the top the same range and the reset-only
``u_ready_sync.q``.

The release bars ran on the partition from 05:58 to 06:21 UTC and on both
tops, side by side, from 06:14 to 06:38, from a clone of commit 1b7bfa0, which adds
the figures that ``--record`` wrote to ``runs/signoff.csv``, with the
release's build folder::

    signoff run signoff/NAME.toml --release --out build/signoff/NAME_release

They end as follows::

    SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hist_top_eco_hot: 32 passed; not applicable: rebuilt, faults

Comparison with release 1.3
===========================

The figures of both releases are given in the following table. Sign-off's
figures unless the row says otherwise.

==========================================  ===============  ===============  ===============  =====================
Target                                      Release 1.3      1.4 base         1.4 ECO 1        Limit
==========================================  ===============  ===============  ===============  =====================
Partition setup / hold (ns)                 +0.249 / 0.092   +0.175 / 0.040   (same)           >= 0
Top setup func / shift (ns)                 +0.557 / 3.630   +0.504 / 2.555   +0.504 / 2.469   >= 0
Top hold (ns)                               +0.097           +0.072           +0.073           >= 0
Partition skew / insertion (ns)             0.316 / 1.664    0.177 / 1.735    (same)           0.3 / 2.7
Block skew, flat, slow / fast (ns)          0.547 / 0.316    0.410 / 0.268    0.414 / 0.268    0.6
Top sinks from the partitions' mean (ns)    0.080 / 0.149    0.161 / 0.151    0.156 / 0.148    0.2
Clock nets without the wide rule            0 of 964 / 209   0 of 964 / 186   0 of 186         none
Chains, longest (flops)                     228 / 240        228 / 240        228 / 240        300
Flow against sign-off, binding setup        0 / 2 ps         42 / 2 ps        2 ps             about 25 ps
Partition registers                         7,265            7,265            (same)           -
Partition cell area (um2)                   873,938          867,007          (same)           872,030 (790,000 goal)
Partition utilisation                       51.2 %           50.8 %           (same)           50 % within 1 point
Partition outline (um)                      935.52 x         935.52 x         (same)           2,345,000 um2
                                            2502.36          2502.36
Top cell area (um2)                         405,772          407,291          407,291          -
Spare groups, partition / top               44 / 29          45 / 27          -                -
Spare area, partition / top                 0.69 / 0.97 %    0.71 / 0.90 %    -                1 %
Spare reach, partition / top (um)           198.5 / 308.8    186.5 / 186.5    -                200
Power, partition / block (mW)               21.05 / 99.75    21.06 / 99.78    - / 99.78        27.7 / 124.5
IR drop, sign-off, partition / top (%)      0.067 / 0.069    0.067 / 0.087    0.087            1.5
Mutants, all / control (partition)          96.7 / 90 %      96.7 / 90 %      -                85 / 70 %
Mutants, all / control (top)                93.3 / 100 %     93.3 / 100 %     93.3 / 100 %     85 / 70 %
==========================================  ===============  ===============  ===============  =====================

The partition's routed stage resized the tree as follows. On the wires of
the first routing, the sizing took the spread of the latest register
arrivals at the slow corner from 0.295 to 0.268 ns in five steps, held
back by the setup guard (the port paths stood at +0.050 ns). The repair
and its routing moved the spread to 0.360 ns; the sizing then took it to
0.159 ns in eight steps on six cells, three of them on the tap, the setup
slack rising from +0.037 to +0.202 ns, and after their routing the flow
read 0.170 ns (sign-off 0.177 ns). The tap's inverter ends as
sg13g2_inv_1, against sg13g2_inv_16 chosen on the placement. The trim gave 525 of 822 hold cells
a smaller cell (1,666 um2), and the area recovery resized 1,325 cells
(868,011 to 864,072 um2). One spare group was added at the clock tree, at
the function cell that the plan left 198.5 um from a group; the top
needed none (farthest cell 186.5 um at every stage).

The partition's setup and hold slacks are smaller than in release 1.3:
the area recovery gives the slack beyond the routed repair's margin
(0.05 ns) to area, and its hold margin is 0.03 ns.

ECO 1
=====

The ECO stage joined 11 spare groups with 193 connections and touched 132
nets, and drove its three longest new nets, of 239 to 581 um, through free
sg13g2_buf_4 cells. Its paths, from the flow's report of the ECO'd top,
are given in the following table.

=====================================  ==================  ==================
Paths                                  Slow                Fast
=====================================  ==================  ==================
Setup into the ECO's registers         +1.733 ns           +5.986 ns
Setup from the ECO's registers         +5.532 ns           +7.375 ns
Hold into / from the ECO's registers   +0.548 / +0.604 ns  +0.189 / +0.201 ns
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
Clock nets                            PASS: 0 of 964, 0 of 186             PASS: 0 of 186
Flat timing, both corners and modes   PASS: top sinks within 0.161 /       PASS: within 0.156 / 0.148 ns
                                      0.151 ns
Hand-off folder against sign-off      PASS                                 (not run)
Views against flat timing             PASS, none over 10 ps                (not run)
Supply reach, edge-fed IR drop        PASS: 0.413 / 0.426 %                PASS: 0.413 / 0.426 %
Targets                               PASS: utilisation 50.8 %, cell       PASS: utilisation 50.8 % (the
                                      area 867,007 um2, skew 0.177 ns,     partition's); channels, chains and
                                      spare reach 186.5 / 186.5 um,        IR
                                      spare area, channels, chains, IR
Stricter antenna deck                 PASS, 0 items at both levels         PASS, 0 items
Layout faults (reach, clock arrival)  both fail as they must (below)       -
====================================  ===================================  ===================================

The base's own checks ended at 07:25. The layout faults fail as they
must: with the spares of the partition's north-west quarter taken out,
2,515 function cells lie beyond 200 um of a complete group (farthest
666.9 um), and with one leaf buffer cut from its tree the final report
finds 630 of 7,318 clock sinks without an arrival. The ECO's own checks,
run by hand from 05:58, all passed (exit 0); the release make then began
them a second time, and that second run was stopped by hand, so the
make's own end is not recorded.

Extra DRC rules
===============

The kit's extra rules ran on the GDS of the partition and of the base top
(run extra_deck, section Release 1.4): both pass with no marker. They did
not run on the ECO'd top's GDS: its first run was stopped for lack of
memory beside the sign-off, and two tops' decks do not fit the host side
by side.

Misses
======

Two targets are missed and listed in ``signoff/pending``:

* **Partition cell area, 867,007 um2 against the goal of 790,000 um2.**
  The targets check holds it to at most 872,030 um2, the figure of release
  1.2, which it meets.
* **Flow against sign-off, 42 ps on the partition's binding setup path,
  against about 25 ps.** The binding path now runs from a port
  (``cfg_win_addr[4]`` to ``u_window_table.read_data[8]``): the final
  report reads +0.133 ns and sign-off +0.175 ns. The input delay counts
  from a reference arrival that the flow's two-corner session puts at
  1.897 ns and sign-off at 1.855 ns; the flow's reading is pessimistic.
  In release 1.3 the binding path was an SRAM read, where both agreed to
  0 ps. The same reading drives the routed repair and the tree's sizing,
  which therefore keep 42 ps more on the port paths than sign-off needs.

Open and unchecked
==================

* The twelve density rules are left to the chip's fill.
* The hand-off timing check and the view check ran for the base folder
  only, not the ECO's.
* The kit's extra rules did not run on the ECO'd top's GDS (run
  extra_deck, section Release 1.4).
* The coverage that test patterns lose on the ECO'd top, with six
  registers off the chains, was not measured.
* The top's cell area against release 1.3 (+1,519 um2) was not traced.
