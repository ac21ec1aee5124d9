.. ----------------------------------------------------------------------------
.. release_1_5.rst : run release_1_5, the release 1.5 build with ECO 1
.. ----------------------------------------------------------------------------

======================================================================
Release 1.5: run release_1_5, the flow timed from sign-off's reference
======================================================================

Release 1.5 takes the RTL of release 1.4 and changes the layout flow in
two ways:

* Every stage reads the SDC on its own parasitics, as sign-off does, so
  that the port budgets start from the same register clock pin (run
  flow_reference).
* Each spare flop's reset is on its level's reset tree in the base, and
  ECO 1 joins a base net only at a copy with setup slack to spare (section
  ECO 1).

A change in the partition changes all four instances, so both levels were
laid out again, ECO 1 ran again on the new base top with the same stage
and patches, and all three layouts were signed off again.

Run release_1_5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 91e9aa6 under ``/work``, with an empty build folder
under ``/var/cache``. It ran on the 15-core, 47 GB host on 26 December
2026 and started at 09:15 UTC. An earlier build, of commit 3118df0, used
the first change alone and stopped at the ECO'd top's final report
(section ECO 1). The kit's extra rules ran on the three GDS one at a
time, beside the build, each with ``signoff run NAME_extra_deck.toml
--only drc -j 1`` (run extra_deck, section Release 1.5).

Stages
======

The end of each stage, read from the time stamps of the build folder, is
given in the following table (UTC).

======================================  ==========
Stage                                   Ended
======================================  ==========
Partition, synthesis to placement       09:15:38
Partition, spares and shared ties       09:19:24
Partition, clock tree                   09:19:58
Partition, global routing               09:20:34
Partition, routing                      09:21:10
Partition, routed repair                09:24:34
Partition, fill, reports, GDS           09:25:41
Partition views                         09:27:45
Top, synthesis to placement             09:28:17
Top, spares                             09:30:08
Top, tree and routing                   09:30:34
Top, routed repair, trunk ECO           09:32:06
Top, fill, reports, GDS                 09:32:42
Hand-off folder, views, SDC             09:40:49
ECO 1, final report, GDS                09:41:34
ECO 1 hand-off views                    09:50:07
Sign-off, hist_part                     10:03:44
Sign-off, hist_top                      10:16:58
Sign-off, hist_top_eco_hot              10:30:46
======================================  ==========

Sign-off
========

The three configurations end as follows::

    SIGNOFF PASS hist_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hist_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS hist_top_eco_hot: 31 passed; not applicable: rebuilt, faults, record

The ECO's frozen check passes all ten items (section ECO 1). The mutant
survivors are those of release 1.4: at the partition, staging's
``op_inc_lo`` bit 3 and the bin unit's width-3 range, which ``make
unit-bank`` and ``make unit-bin`` catch (run mutant_survivors), and at the
top the same range and the reset-only ``u_ready_sync.q``.

The release bars ran on the partition from 10:37 to 10:51 UTC, and on both
tops side by side from 10:53 to 11:13. They ran from a clone of commit
31e0ab0, which adds the figures that ``--record`` wrote to
``runs/signoff.csv``, with the release's build folder::

    signoff run signoff/NAME.toml --release --out build/signoff/NAME_release

They end as follows::

    SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hist_top_eco_hot: 32 passed; not applicable: rebuilt, faults

Flow against sign-off
=====================

This comparison is the test of the flow's reading. The worst slack of each
level and mode, in the flow's final report (``build/LEVEL/reports/final``
and ``final_shift``) and in sign-off (``report.json``), is given in the
following table (ns). Setup is read at the slow corner and hold at the
fast one.

=================  =====  ===========  ===========  =====  ===========  ===========  =====
Level              Mode   Setup, flow  Setup, s/o   Diff.  Hold, flow   Hold, s/o    Diff.
=================  =====  ===========  ===========  =====  ===========  ===========  =====
hist_part          func   +0.091       +0.089       2 ps   +0.068       +0.068       0 ps
hist_part          shift  +31.396      +31.394      2 ps   +0.068       +0.068       0 ps
hist_top           func   +0.596       +0.596       0 ps   +0.097       +0.097       0 ps
hist_top           shift  +3.321       +3.320       1 ps   +0.097       +0.097       0 ps
hist_top_eco_hot   func   +0.595       +0.596       1 ps   +0.097       +0.097       0 ps
hist_top_eco_hot   shift  +3.320       +3.319       1 ps   +0.097       +0.097       0 ps
=================  =====  ===========  ===========  =====  ===========  ===========  =====

The partition's binding path is again a port path, ``cfg_win_addr[1]`` to
``u_window_table.read_data[7]``. Its input delay starts at 5.292 ns in the
flow and at 5.294 ns in sign-off. The top's binding path is the read of
statistics SRAM 1 (``g_stats[1].u_stats.read_data[5]``).

``make reference-probe`` on this build's partition gives the reference
arrival of that port path in four kinds of session. The results are given
in the following table.

=========================================  ==============  =============
Session                                    Reference (ns)  Off sign-off
=========================================  ==============  =============
One corner, SPEF then SDC (as sign-off)    1.793           0 ps
Two corners, SPEF then SDC (the flow now)  1.792           1 ps
Two corners, SDC then SPEF (release 1.4)   1.753           40 ps
Tree stage's written SDC, on the final     1.736           57 ps
wires (release 1.4's global route stage)
=========================================  ==============  =============

Comparison with release 1.4
===========================

The figures of both releases are given in the following table. Sign-off's
figures unless the row says otherwise.

==========================================  ===============  ===============  ===============  =====================
Target                                      Release 1.4      1.5 base         1.5 ECO 1        Limit
==========================================  ===============  ===============  ===============  =====================
Partition setup / hold (ns)                 +0.175 / 0.040   +0.089 / 0.068   (same)           >= 0
Top setup func / shift (ns)                 +0.504 / 2.555   +0.596 / 3.320   +0.596 / 3.319   >= 0
Top hold (ns)                               +0.072           +0.097           +0.097           >= 0
Partition skew / insertion (ns)             0.177 / 1.735    0.189 / 1.677    (same)           0.3 / 2.7
Block skew, flat, slow / fast (ns)          0.410 / 0.268    0.399 / 0.275    0.399 / 0.275    0.6
Top sinks from the partitions' mean (ns)    0.161 / 0.151    0.119 / 0.071    0.120 / 0.071    0.2
Clock nets without the wide rule            0 of 964 / 186   0 of 964 / 177   0 of 177         none
Chains, longest (flops)                     228 / 240        228 / 240        228 / 240        300
Flow against sign-off, binding setup        42 / 2 ps        2 / 0 ps         1 ps             about 25 ps
Partition registers                         7,265            7,265            (same)           -
Partition cell area (um2)                   867,007          867,105          (same)           872,030 (790,000 goal)
Partition utilisation                       50.8 %           50.8 %           (same)           50 % within 1 point
Partition outline (um)                      935.52 x         935.52 x         (same)           2,345,000 um2
                                            2502.36          2502.36
Top cell area (um2)                         407,291          391,713          391,713          -
Spare groups, partition / top               45 / 27          45 / 27          -                -
Spare area, partition / top                 0.71 / 0.90 %    0.71 / 0.94 %    -                1 %
Spare reach, partition / top (um)           186.5 / 186.5    185.8 / 184.4    -                200
Power, partition / block (mW)               21.06 / 99.78    21.04 / 99.60    - / 99.60        27.7 / 124.5
IR drop, sign-off, partition / top (%)      0.067 / 0.087    0.057 / 0.078    0.078            1.5
Mutants, all / control (partition)          96.7 / 90 %      96.7 / 90 %      -                85 / 70 %
Mutants, all / control (top)                93.3 / 100 %     93.3 / 100 %     93.3 / 100 %     85 / 70 %
==========================================  ===============  ===============  ===============  =====================

The partition's routed stage ran as in release 1.4. On the wires of the
first routing, the tree's sizing took the spread of the latest register
arrivals at the slow corner from 0.327 to 0.192 ns, on seven cells. The
trim gave 638 of 880 hold cells a smaller cell (2,259 um2 less). The area
recovery resized 1,672 cells (869,760 to 864,108 um2). After the repair
and its routing, the sizing took the spread from 0.204 to 0.178 ns on four
cells, and sign-off reads 0.189 ns. One spare group, ``spare_g44``, was
added at the clock tree, at a function cell 200.4 um from a group. The top
needed none; its farthest cell lies 184.4 um from a group at every stage.

The partition's setup slack is smaller than in release 1.4 (+0.089
against +0.175 ns), and its binding path is again a port path. The area
recovery gives the setup slack beyond 0.05 ns to area, and it now reads
the port paths from sign-off's reference. The top's cell area fell by
15,578 um2. Its placement and repairs start from the new partition views,
and its port paths are also timed from sign-off's reference. This was not
traced further.

ECO 1
=====

The first build
---------------

The first build ran ``make signoff`` in a clean clone of commit 3118df0,
from 08:39 UTC, with the flow's new reading of the SDC and nothing else
changed. Its partition met every target (flow +0.108 ns, sign-off +0.110
ns, skew 0.146 ns). Its base top met timing at +0.160 ns, on the reset
path from ``u_reset_sync.stage2`` to ``u_part3/rst_n``. At 09:06 the build
stopped at the ECO'd top's final report: setup -0.134 ns on that same
path.

The top's reset runs from the synchroniser through a trunk of repair
buffers to the reset tree's upper level, which feeds the partitions'
``rst_n`` pins and the top's registers. ECO 1 joined each spare flop's
reset to the nearest copy of the reset net with a pin to spare. Every copy
near the groups lay on that trunk, since the tree's leaves were full:

* ``spare_g13`` joined ``net13524``;
* ``spare_g01`` joined ``net13998``;
* ``spare_g18`` joined ``net14634``;
* ``spare_g00`` joined ``rstbuf_2_1_net``;
* ``spare_g25`` and ``spare_g06`` joined ``net13825``.

The new loads and wires slowed the trunk by 0.294 ns. In release 1.4 the
same joins were made, but that base had 1.05 ns on the path.

The first mend tried was in the ECO stage alone: take the nearest copy
with at least 0.5 ns of setup slack. It was run on the first build's base.
Every copy near the groups read +0.160 ns. The copies with slack to spare
lay 313 to 1,610 um from the flops, for four of the six, since the leaves
of the reset tree were full. Such a join would add a reset wire of up to
1.6 mm to a leaf buffer.

The mend in the build goes to the cause. A spare flop's reset now joins
the level's reset net when the spares are built, before the reset tree
(specification, section 12.2). The tree then takes it with the other reset
pins, as the clock tree takes its clock. ECO 1 leaves a pin that is
already on a copy of its net. The slack rule stays for the base nets that
the ECO does join. A group that the flow adds after the reset tree takes
the nearest leaf with a pin to spare: the partition's one such group,
``spare_g44``, took ``rstbuf_0_483_net``.

This build
----------

The ECO stage used 11 spare groups, made 187 connections and touched 127
nets. All six flops' resets were already on the reset tree, so no reset
net changed. It drove its three longest new nets, of 345 and 346 um,
through free sg13g2_buf_4 cells. Every base net that it joined was taken
from a copy with 3.6 ns or more of setup slack. The base's reset paths
into the partitions read +1.807 ns (``u_part3``) in the flow's timing of
the base, and +1.805 ns on the ECO'd top.

Sign-off's frozen check passes all ten items, with 0 cells added,
removed, resized or moved and 128 nets routed again. The 128 nets use
Metal1 to Metal5 and Via1 to Via4. These layers were read from the final
DEFs of the base and the ECO'd top, and are the same nine masks as in
release 1.4.

The ECO's paths, from the flow's report of the ECO'd top
(``eco_paths.rpt``), are given in the following table.

=====================================  ==================  ==================
Paths                                  Slow                Fast
=====================================  ==================  ==================
Setup into the ECO's registers         +1.659 ns           +5.969 ns
Setup from the ECO's registers         +5.509 ns           +7.335 ns
Hold into / from the ECO's registers   +0.627 / +0.627 ns  +0.212 / +0.212 ns
=====================================  ==================  ==================

Own checks
==========

The base's own checks ran in the release make from 10:36 UTC. The ECO's
own checks (``make own-checks-eco``) were started by hand at 10:52 in the
same build folder, beside them. The make's own-checks step failed (below),
so the make did not start the ECO's checks itself. They ended at 11:41,
with exit 2 for the same flat-timing miss. The results are given in the
following table.

====================================  ===================================  ===================================
Check                                 Base (partition and top)             ECO'd top
====================================  ===================================  ===================================
ECO test on the base RTL              -                                    fails as it must (hot_irq, band 4)
Reset X check                         PASS, 3 seeds                        (RTL of the base)
Scan shift                            PASS: 7,265 and 32,501 scan flops,   PASS: 32,501 scan flops, 0 off a
                                      0 off a chain                        chain
Clock nets                            PASS: 0 of 964, 0 of 177             PASS: 0 of 177
Flat timing, both corners and modes   **FAIL**, 1 item (below); top sinks  **FAIL**, 1 item (below); within
                                      within 0.119 / 0.071 ns              0.120 / 0.071 ns
Hand-off folder against sign-off      PASS                                 (not run)
Views against flat timing             PASS, none optimistic by more than   (not run)
                                      10 ps
Supply reach, edge-fed IR drop        PASS: 0.416 / 0.433 %                PASS: 0.416 / 0.433 %
Targets                               PASS: utilisation 50.8 %, cell       PASS: utilisation 50.8 % (the
                                      area 867,105 um2, skew 0.189 ns,     partition's); channels, chains and
                                      spare reach 185.8 / 184.4 um,        IR
                                      spare area, channels, chains, IR
Stricter antenna deck                 PASS, 0 items at both levels         PASS, 0 items
Layout faults (reach, clock arrival)  both fail as they must (below)       -
====================================  ===================================  ===================================

The base's own checks ended at 11:38, and the release make then stopped
with exit 2 at its own-checks step, the flat-timing miss. The layout faults
fail as they must. With the spares of the partition's north-west quarter
taken out, 2,519 function cells lie beyond 200 um of a complete group
(farthest 666.2 um). With one leaf buffer cut from its tree, the final
report finds 630 of 7,318 clock sinks without an arrival.

Flat timing fails on one item in ``func`` at the slow corner, at both
configurations. The worst output setup slack, at ``scan_out[45]``, reads
+2.278 ns in flat timing and +2.244 ns in the top's sign-off: 34 ps apart
(35 ps on the ECO'd top), where the check allows 10 ps. The output's path
starts at the end of one of partition 1's scan chains
(``u_mask_count.read_row[0][0]``). It leaves the partition through its
output buffer ``output5529`` (sg13g2_buf_1) at ``u_part1/scan_out[13]``, and
crosses the top to the east edge through three top cells.

* Most of the gap is at the partition's pin. The top's sign-off, which
  reads the partition as its timing view, puts the path at the top's
  first cell (``rebuffer9687``) about 28 ps later than flat timing does.
  The top's cells after it add 6 ps, and the two references of the output
  budget differ by 3 ps.
* The view agrees with the partition's own timing. Timed alone, with a
  lumped load of 0.097 pF on ``scan_out[13]`` (the top's net), the
  partition gives 5.155 ns from its clock pin; the view gives 5.153 ns.
  Flat timing, with the top's net as extracted, gives 5.124 ns at the
  buffer's output. The view matches a lumped load of the net's size, and
  flat timing reads 30 ps less.
* The loads differ. In the top's sign-off, the view's pin drives 0.0967
  pF: 0.0755 pF of top wire and 0.0212 pF of pins, of which 0.0173 pF is
  the view's own pin capacitance, standing for the partition's wire from
  the buffer to the pin. The buffer stands 84 um from the pin, at (786.7,
  2438.1) um against the pin's (807.4, 2502.0) um on the north edge. The
  effective load is 0.0955 pF. In flat timing the buffer drives that wire
  and the top's as one net, 0.094 pF in all, with an effective load of
  0.091 pF. The partition's wire shields part
  of the top's net. The view's lumped pin capacitance cannot show that
  shielding.
* A stronger buffer narrows the gap but does not close it. With
  ``output5529`` as sg13g2_buf_4 in both sessions, the lumped load gives
  4.953 ns and flat timing 4.933 ns: 20 ps, against 30 ps for sg13g2_buf_1.
* In release 1.4 the same pin read 4 ps apart, at a load of 0.079 pF and a
  transition of 0.513 ns (0.097 pF and 0.626 ns now). The worst output
  then was ``pix_busy``, a top register, so the check compared a path of
  the top's own.

These figures were read by hand in timing sessions on the release's
sign-off netlists and SPEF files: the partition alone with ``set_load`` on
the port, the flat netlist as ``make flat-timing`` reads it, and the top
with the partition's view. ``output5529`` was resized in those sessions
only. The sessions are not scripted in the project.

The check is kept as it is, and its miss is listed in ``signoff/pending``.
The view is 34 ps pessimistic on this path, so sign-off reads the block's
output slack lower than the flat netlist has it. Which of the two readings
of the partition's boundary nets is closer to the chip's was not found.

Extra DRC rules
===============

The kit's extra rules ran on the GDS of the partition, the base top and
the ECO'd top, one after the other (run extra_deck, section Release 1.5).
All three pass with 0 markers: the partition from 09:26 to 10:23 UTC, the
base top from 10:23 to 11:24, and the ECO'd top from 11:24 to 12:19.

Misses
======

Two targets are missed and listed in ``signoff/pending``:

* **Partition cell area, 867,105 um2 against the goal of 790,000 um2.**
  The targets check holds it to at most 872,030 um2, the figure of release
  1.2, which it meets.
* **Flat timing against the top's sign-off at the outputs, 34 ps on
  ``scan_out[45]`` against at most 10 ps** (section Own checks). Release
  1.4 met this check, so it is a target traded away: the partition's
  output path to ``scan_out[13]`` is slower than in release 1.4 and drives
  a heavier top net. The view holds the partition's wire from the port
  buffer to the pin as a lumped pin capacitance, which gives the weak
  buffer 4.5 fF more effective load than the flat net. Next step: make
  the boundary net count the same in both readings at the outputs that
  drive long top nets. The ways are a port buffer at the pin, strong
  enough and kept from the area recovery; a top buffer at the pin; or a
  view that carries the wire's resistance. A port buffer that stands at
  its pin leaves the view almost no wire to lump. Judge the mend by flat timing
  against the top's sign-off before the layout is run again.

Open and unchecked
==================

* The twelve density rules are left to the chip's fill.
* The hand-off timing check and the view check ran for the base folder
  only, not the ECO's.
* The coverage that test patterns lose on the ECO'd top, with six
  registers off the chains, was not measured.
* The top's cell area against release 1.4 (-15,578 um2) was not traced.
* With one register clock pin for both corners, the flow's reference can
  lie some picoseconds from sign-off's at one corner (1 ps on this
  partition, 3 ps on release 1.4's, run flow_reference).
