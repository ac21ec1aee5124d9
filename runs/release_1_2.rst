.. ----------------------------------------------------------------------------
.. release_1_2.rst : run release_1_2, the release 1.2 build with ECO 1
.. ----------------------------------------------------------------------------

==========================================================
Release 1.2: run release_1_2, spare cells and ECO 1
==========================================================

Release 1.2 adds spare cell groups to the base layers of both levels
(specification, section 12) and builds ECO 1, the hot-pixel interrupt
(section 13.1), as a metal-only change of the routed top. The RTL,
``tb/`` and ``tests/cases/`` are those of release 1.1.1; the ECO's changes
of RTL, bench, model and one case are patches in ``eco/``.

Run release_1_2 built commit 07b61e9 by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone under ``/work``, on the
15-core, 47 GB host, on 25 December 2026 from 09:15 UTC, with its build
folder under ``/var/cache``. Its first ECO stage failed sign-off's slew
check (run eco_hot). The clone then took commit 80a1cc4, which differs
from 07b61e9 in the ECO's script, the final report's limit check, the
Makefile's ECO targets and the sign-off configurations, and the ECO, its
hand-off views and its sign-off ran again on the same base::

    make final-eco handoff-eco synth-eco THREADS=8
    signoff run signoff/hist_top_eco_hot.toml --out build/signoff/hist_top_eco_hot --record

The base layouts and their sign-off are those of the first pass; the
partition's synthesis ran again on the new Makefile and wrote the same
netlist, so no later stage was redone. The release bars ran on each
configuration from a clone of d4df491, which adds the figures that
``--record`` wrote to ``runs/signoff.csv``, with the release's build
folder::

    signoff run signoff/NAME.toml --release --out build/signoff/NAME_release

An earlier start of this release, from commit c7f12dc, was stopped in the
partition's synthesis: the trial ECO's sign-off had shown that the spare
tie nets carried their cells' names (run spares).

Stages
======

The time of each stage, read from the time stamps of the build folder, is
given in the following table.

======================================  ==========
Stage                                   Ended
======================================  ==========
Partition, synthesis to placement       09:17:13
Partition, spares and shared ties       09:23:08
Partition, clock tree                   09:23:36
Partition, routing                      09:24:38
Partition, routed repair, trunk ECO     09:26:56
Partition, fill, reports, GDS           09:28:43
Partition views                         09:29:51
Top, synthesis to placement             09:32:15
Top, spares, tree, routing              09:33:23
Top, routed repair, trunk ECO           09:33:57
Top, fill, reports, GDS                 09:34:31
Hand-off folder, views, SDC             09:42:08
Sign-off, hist_part                     10:02:39
Sign-off, hist_top                      10:17:02
ECO 1 (second), final report, GDS       10:26:29
ECO 1 hand-off views                    10:35:19
Sign-off, hist_top_eco_hot              10:52:40
======================================  ==========

Sign-off
========

The three configurations end as follows::

    SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hist_top_eco_hot: 31 passed; not applicable: rebuilt, faults, record

The ECO's frozen check passes all ten items: base layers, ports, pins, pin
order, outline, clock tree and the four top layers, with 0 cells added,
removed, resized or moved and 140 nets routed again (132 whose pins the
ECO changed, and 8 neighbours). Its equivalence proves the ECO'd netlist
against the synthesis of the patched RTL, and its gate simulation runs
the patched bench, ``+test=hot_irq`` included, on the ECO'd netlist.

The release bars, run side by side from 10:52 to 11:29 UTC, end as
follows::

    SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hist_top_eco_hot: 32 passed; not applicable: rebuilt, faults

The lock and the record are among the items passed. The ECO's goals (8 of
8) include its four cell figures at 0 and its nets routed again at 140 of
at most 400.

Comparison with release 1.1.1
==============================

The targets of release 1.1.1 and the figures of both builds of release
1.2 are given in the following table. Sign-off's figures unless the row
says otherwise.

==========================================  ==============  ===============  ===============  =====================
Target                                      Release 1.1.1   1.2 base         1.2 ECO 1        Limit
==========================================  ==============  ===============  ===============  =====================
Partition setup / hold (ns)                 +0.442 / 0.101  +0.494 / 0.077   (same)           >= 0
Top setup func / shift (ns)                 +0.550 / 3.984  +0.576 / 3.107   +0.576 / 2.928   >= 0
Top hold (ns)                               +0.093          +0.087           +0.087           >= 0
Partition skew / insertion (ns)             0.261 / 1.726   0.294 / 1.673    (same)           0.3 / 2.7
Top sinks from the partitions' mean (ns)    0.132 / 0.147   0.125 / 0.135    0.125 / 0.135    0.2
Clock nets without the wide rule            0 of 942 / 169  0 of 875 / 231   0 of 231         none
Partition cell area (um2)                   870,837         872,030          (same)           790,000 (missed)
Partition utilisation                       50.9 %          51.0 %           (same)           50 % within 1 point
Top cell area (um2)                         387,353         388,138          388,138          -
Power, partition / block (mW)               21.45 / 101.01  21.74 / 102.59   - / 102.59       27.7 / 124.5
IR drop, summed VDD (%)                     0.139           0.151            0.151            3
Chains, longest (flops)                     233 / 240       233 / 240        233 / 240        300
Flow against sign-off, binding setup        0 / 1 ps        10 / 1 ps        1 ps             about 25 ps
Mutants, all / control (top)                86.7 / 100 %    86.7 / 100 %     86.7 / 100 %     85 / 70 %
==========================================  ==============  ===============  ===============  =====================

Spare plan
==========

The spare plan's figures are given in the following table, from the
targets check on the final DEF of each level.

=========================================  ===================  ===================
Figure                                     hist_part            hist_top
=========================================  ===================  ===================
Groups (of them in control units)          45 (3)               28 (2)
Spare cells / area                         495 / 6,124 um2      308 / 3,810 um2
Spare area of the level's cell area        0.70 %               0.98 %
Function cells                             35,294               11,305
Farthest function cell from a group        178.8 um             184.4 um
Tie cells before / after sharing           1,609 / 678          1,273 / 501
Area of the ties removed                   6,759 um2            5,605 um2
=========================================  ===================  ===================

The partition's spares (6,124 um2) are paid for by its 931 shared ties
(6,759 um2), and the partition's cell area rose by 1,193 um2 against
release 1.1.1, the placement repair's own variation. Its utilisation is
51.0 %, at the top of its band: 50.97 % before rounding.

ECO 1
=====

The ECO's figures are given in the following table.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Spare groups used                           11 of 28 (two per statistics unit, three
                                            in the register block)
Connections made                            193
Cells added, removed, moved, resized        0, 0, 0, 0 (sign-off's frozen figures)
Nets routed again                           140 (sign-off), 132 of them the ECO's
Layers changed (masks)                      Metal1 to Metal5 and Via1 to Via4 (9)
Layers kept                                 TopVia1, TopMetal1, TopVia2, TopMetal2,
                                            and every base layer
Slack into the ECO's registers, setup       +1.636 ns (slow), +5.931 ns (fast)
Slack from the ECO's registers, setup       +6.406 ns (slow), +7.691 ns (fast)
Slack of both, hold                         +0.491 ns (slow), +0.161 ns (fast)
Pins over the slew or capacitance limit     0 (flow), electrical passes (sign-off)
==========================================  ==========================================

The slack into the ECO's registers is that of ``irq_level`` and
``hs_rdata[4]``, whose base paths join the new term; the flags' paths to
IRQ_STATUS bit 4 lie in the slack from the ECO's registers. These are the
flow's figures on its extraction.

Own checks
==========

The own checks of the base (``make own-checks``) ran in the release build
from 10:25 UTC. Its top-level make was stopped at 11:36, after the
ECO's own checks had been started on their own, and the stop also ended the
base top's antenna check; that check and the layout faults ran again at
once (``make antenna-top layout-faults``). The ECO's own checks (``make
own-checks-eco``) ran from 11:06. The results are given in the following
table.

====================================  ===================================  ===================================
Check                                 Base (partition and top)             ECO'd top
====================================  ===================================  ===================================
ECO test on the base RTL              -                                    fails as it must (hot_irq, band 4)
Reset X check                         PASS, 3 seeds                        (RTL of the base)
Scan shift                            PASS: 7,433 and 33,173 scan flops,   PASS: 33,173 scan flops, 0 off a
                                      0 off a chain                        chain; the ECO's 6 registers are
                                                                           not scan flops
Clock nets                            PASS: 0 of 875, 0 of 231             PASS: 0 of 231
Flat timing, both corners and modes   PASS: top sinks within 0.125 /       PASS: within 0.125 / 0.135 ns
                                      0.135 ns
Hand-off folder against sign-off      PASS                                 (not run)
Views against flat timing             PASS, none over 10 ps                (not run)
Supply reach, edge-fed IR drop        PASS: 0.411 / 0.430 %                PASS: 0.411 / 0.430 %
Targets                               PASS (utilisation, spares,           PASS (utilisation, channels,
                                      channels, chains, IR)                chains, IR)
Stricter antenna deck                 PASS, 0 items at both levels        PASS, 0 items
Layout faults (reach, clock arrival)  both fail as they must (below)       -
====================================  ===================================  ===================================

The hand-off timing check and the view check compare the base's hand-off
folder with the base's sign-off; the ECO's were not run. The layout
faults fail as they must: with the 66 spares of the partition's
north-west quarter taken out, 2,226 function cells lie beyond 200 um of a
complete group (farthest 612.2 um), and with one leaf buffer cut from its
tree the final report finds 432 of 7,486 clock sinks without an arrival.

Extra DRC rules
===============

The kit's extra rules ran on the three GDS beside this build's later steps
(run extra_deck, section Release 1.2). Both tops pass, each with two
minimum-area markers at two of ``u_part3``'s pins inside its black box.
The partition's first run was killed by the kernel for lack of memory on
the shared host; its second run, with the host quieter, passed (3 of 3 items).

Open and unchecked
==================

* The partition's cell area misses its target, as in release 1.1.1
  (``signoff/pending``), and its utilisation sits at 51.0 %.
* The twelve density rules are left to the chip's fill.
* The coverage that test patterns lose on the ECO'd top, with six
  registers off the chains, was not measured.
* A read of STAT_DATA completing on flush beat 0 is kept out of the hot
  flag by one cycle of margin (run eco_hot); no test drives that cycle.
