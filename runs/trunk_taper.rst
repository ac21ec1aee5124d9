.. ----------------------------------------------------------------------------
.. trunk_taper.rst : runs trunk_eco and trunk_taper, the partition's tapered trunks
.. ----------------------------------------------------------------------------

=====================================================================
Runs trunk_eco and trunk_taper: the partition's tapered clock trunks
=====================================================================

Release 1.1 misses one target of release 1.0.1 at the partition: three
stretches of clock trunk lack the wide rule (5.39 um twice on Metal5, on
``clknet_2_0_0_clk``, and 10.08 um on Metal4, on ``clknet_8_4__f_clk``;
runs release_1_1 and release_1_1b). These runs looked for a fix. Five
attempts cleared the stretches, or failed to, but none did so without
missing another target. The miss stays open (``signoff/pending``). One of
them found a fault in the top's routed repair, which is mended (section
E).

All trials started from the databases of run release_1_1b (the release,
commit 96419bd), in copies of its build folder, on the 15-core, 47 GB host,
on 25 December 2026 from 00:00 to 02:20 UTC. Routing trials ran at 8
threads, as the flow does: the router's results depend on the thread count
(at 4 threads the unchanged route ended with 4,456 overflow against 2,966),
and at 8 threads the unchanged route from the clock tree database gave the
release's routed database again, byte for byte.

Cause
=====

The router narrows a wide wire to the default width (written as ``TAPER``
in the DEF) where it cannot keep the wide rule's spacing near pins. In the
release route it reports 891 um of such wire on all trunk nets. Next to a
cell's pin a taper takes 2.31 um at most, within the 4 um that the
specification allows. The router's own summary counts 40.0 um on 5 nets
that it could not keep away from pins, and the long stretches lie at the
SRAMs' pin rows, where each macro has its 376 signal pins (Metal2) in one
row along an edge:

* ``clknet_2_0_0_clk`` runs on Metal5 along the pin row of bank 1 (top edge,
  y = 1781.44 um), within 2 um of it and partly over the macro, from
  x = 646 to 791 um, in a staircase of short pieces between the Metal5
  wires of signal nets that leave the pins eastward. Ten signal nets ran
  Metal5 within 4 um of that row in the 16 um around the 5.39 um pieces.
* ``clknet_8_4__f_clk`` runs down the west side of banks 0 and 1 on
  Metal4, 0.89 um from their edge, and passes bank 0's pin row (bottom
  edge, y = 1334.34 um) 2.9 um from its first pin (``B_DOUT[0]``).

Both nets cross the stack of SRAMs from the channel between the bank pairs
to the logic below bank 0. ``clknet_2_0_0_clk`` is a stage of the trunk
through which the whole clock passes: the partition's clock pin lies at the
north-west corner (49.92, 2505.78 um), and the tree runs ``clkbuf_0_clk``
(48.0, 2472.1 um), ``clkbuf_1_0_0_clk`` (136.3, 1924.0 um) and
``clkbuf_2_0_0_clk`` (353.8, 1822.0 um) to ``clkbuf_3_0_0_clk`` (548.6,
1315.4 um) below the stack, which drives all of the partition's 8,028 clock
pins. Its wire therefore adds to every leaf alike: it moves the
partition's insertion, and the top's balance against it, not the skew.

Attempts
========

A. Trunk nets routed first
--------------------------

The detailed router took the 941 trunk nets first, ahead of all others (its
option for nets that are routed first and give way last). The routed
database was the same file as before, byte for byte: the option changed
nothing here.

B. Tapered trunks routed again after the routed repair (run trunk_eco)
----------------------------------------------------------------------

A stage after the routed repair found the trunk nets with a tapered stretch
over 3 um on Metal4 or Metal5 in the layout's DEF, took out their wires and
routed them again, first (commit 032f6f1). On the release's partition it
cleared both nets in two passes and 14 s, with no routing violation, and
the clock-net check passed (0 exceptions of 941). The stage was seen to
fail once: with no pass allowed it stopped with "2 trunk nets still
tapered over 3.0 um after 0 passes" and exit 1.

Run trunk_eco built commit 1714b3f by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone from 00:15 UTC, and was
stopped after the top's routed repair (00:23), since the figures below
already missed two targets:

* ``clknet_2_0_0_clk`` came out as a staircase along the east side of the
  SRAM stack with 72 vias between Metal4 and Metal5, 14 before; its wire
  grew from 1,183 to 1,324 um. Its wire delay rose from 84 to 211 ps at the
  slow corner, and the transition at ``clkbuf_3_0_0_clk`` from 0.189 to
  0.415 ns, over the clock path limit of 0.4 ns. ``clknet_8_4__f_clk`` grew
  from 863 to 966 um, with 59 vias.
* Since every leaf lies behind that net, the partition's mean leaf arrival
  rose from 1.888 to 2.131 ns (slow) and from 0.856 to 1.011 ns (fast), at
  a clk pin transition of 0. Flow setup was +0.184 ns and hold +0.088 ns
  (release 1.1: +0.189 and +0.100).
* The top's routed repair could then bring its sinks no nearer than
  0.256 ns to the partitions' mean leaf arrival at the fast corner, with
  the strongest root and pair drives and one stage, against 0.2 ns.

Routing the nets again without the priority gave the same layout; without
timing, tapers over 3 um were left after three passes. With the global
routing room of attempt C in the same stage, ``clknet_2_0_0_clk`` took 136
vias and 375 ps, with a transition of 0.72 ns. Routing single nets again
in a finished layout runs them through what room is left. The stage was
taken out again (commit 47777a1).

C. Global routing room along the SRAM pin rows
----------------------------------------------

Before each global route, Metal4 and Metal5 lost part of their capacity in
a band round each SRAM's pin row (``set_global_routing_region_adjustment``
over the row's box widened by the band), so that trunks and passing wires
would be led clear of the pin access. Trials of global and detailed routing
from the release's clock tree database:

===============================================  ========  ============  ==================================================
Band (cut of capacity, width)                    Overflow  Exceptions    Longest stretches
===============================================  ========  ============  ==================================================
none (the release route)                         2,966     3             10.08, 5.39, 5.39 um (the two nets above)
50 %, 8 um                                       4,716     3             10.38, 5.39, 4.15 um, ``clknet_9_14__f_clk``, y 1257 um
70 %, 8 um                                       5,268     1             4.57 um, ``clknet_7_13__f_clk``, at a leaf buffer's pin
90 %, 8 um                                       6,457     0             -
70 %, 15 um                                      5,084     3             12.04, 10.50, 7.05 um, ``clknet_7_13__f_clk``
90 %, 8 um in y only, Metal4 and Metal5 (1)      5,992     2             7.05 um twice, ``clknet_7_13__f_clk``
90 %, 8 um in y only, Metal5 alone               5,979     0             -
===============================================  ========  ============  ==================================================

(1) The same layout with a 4 um band: both fall on the same gcells.

Every trial ended with 0 routing violations. The stretches move from one
place to another as the band changes the routes: they follow congestion
near pins, not the SRAMs alone.

The partition and top were then built with 90 % within 8 um, from the
floorplan on (partition flow setup +0.419 ns, hold +0.099 ns, 6,457
overflow; 0 clock-net exceptions; the top's routed repair balanced its
sinks within 0.134 ns (slow) and 0.175 ns (fast) of the partitions' mean).
``clknet_2_0_0_clk`` took 1,428 um (1,183 in the release). Sign-off's clock
check on that partition (``signoff run signoff/hist_part.toml --only
clocks``, 4.5 minutes) passed, but with a clock skew of 0.413 ns against
the target of 0.3 ns (release 1.1: 0.291 ns) and a latency of 1.938 ns
(1.831 ns). The band moves the routes of many trunk nets; the skew, 9 ps
under its target in the release, does not hold.

With the router's repair of a routed clock tree added to the routed repair
(a skew aim of 0.2 ns, four rounds), the router's own skew measure went
from 385 to 329 ps, but sign-off read 0.419 ns and a latency of 2.412 ns;
flow setup +0.317 ns, hold +0.085 ns, 0 clock-net exceptions.

D. Trunk guides moved off the pin rows
--------------------------------------

Before detailed routing, the global routing guides of the trunk nets that
met a pin row (the row's box widened by 3 um) were moved one gcell away
from the macro. A first version, which also moved long vertical guides
sideways, moved 162 boxes of 8 nets and ended with 23 exceptions (525 um
of taper on ``clknet_3_0_0_clk`` at the die's east edge). A second, which
moved vertical guides only where they pass a macro's end, moved 143 boxes
and ended with 2 exceptions: the router still ran ``clknet_2_0_0_clk`` at
the pin row of bank 1, outside its guides (12.45 and 4.57 um).

E. The whole-clock stage beside the SRAM column
-----------------------------------------------

After the tree was built, ``clkbuf_2_0_0_clk`` moved at its own height from
x = 353.76 to 800.16 um, 10 um east of the column (detailed placement put it
at 791.04 um), so that its wire would run down the column's side and the
wire that feeds it would cross the channel away from the pin rows. The
partition and top were built from the floorplan on, with the trunk ECO of
attempt B after the routed repair:

* The stretches at the pin rows were gone. Three others appeared on
  ``clknet_7_13__f_clk`` beside a leaf buffer's pin near (312 to 332,
  244 to 254) um, 12.04, 10.50 and 7.05 um long (the same stretches as in
  the 70 %, 15 um trial of attempt C). The trunk ECO routed that short net
  again in one pass, and the clock-net check passed, with 0 exceptions.
* The register clock pins spread over 0.275 ns (flow's timing, slow corner),
  the same before and after that ECO; sign-off's clock check read a skew of
  0.2816 ns and a latency of 1.922 ns. The mean leaf arrival rose by 91 ps
  (1.884 against 1.793 ns), since ``clkbuf_1_0_0_clk`` (sg13g2_inv_4) now
  drives the longer wire. With that cell at sg13g2_inv_16 the mean came
  back to 1.790 ns, but the spread rose to 0.323 ns and three other
  stretches appeared (``clknet_8_4__f_clk`` at bank 0's corner, 9.66 and
  4.57 um; ``clk`` at its pin, 4.15 um); that variant was dropped.
* The top, built again on those views, put its own sinks at 3.007 to
  3.377 ns (release 1.1: 3.012 to 3.246 ns), which leaves the partitions'
  mean a window of 30 ps at the slow corner. Its routed repair reached
  0.198 ns (slow) and 0.153 ns (fast) with the mended repair below.
* The top's ``shift`` setup failed in the flow's report: -0.860 ns
  (TNS -56.7 ns) from ``scan_en`` into the ``hclk`` registers. The budget
  counts from a clock arrival of 3.370 ns (release 1.1: 3.101 ns), and the
  buffer chain of ``scan_en`` took 1.64 ns (0.90 ns). The layout flow does
  not repair the ``shift`` mode, so sign-off would fail it. The attempt was
  stopped there, and the flow does not move the cell.

In that top the routed repair's stage search ended on the stages it began
with, but had taken a stage out and built a new one in its place: the new
``clkbuf_part_stage1`` stood outside its row, its net had no wires, and the
fill step stopped on it ("Placed in rows check failed"). Commit 35fd398
mends the repair: such a pass is placed and routed like a change, and a
third pass (``settled``) chooses the stages once more on the new wires. On
the same input the mended repair placed and routed the stage (the placement
check passed) and ended at 0.198 ns; on the release's top route it writes
the same database as before, byte for byte, so release 1.1 is unchanged.

What limits it
==============

* The trunk that carries the whole clock must pass the SRAM stack, from
  the clock pin at the north-west corner to the logic below bank 0; the
  router takes it along the pin rows, where it narrows the wide wire.
* The partition's sign-off skew is 0.291 ns against 0.3 ns. Routing room
  along the pin rows (attempt C) moved enough other trunk routes to raise
  it to about 0.41 ns, and routing the one net again afterwards (attempt B)
  added up to 127 ps and a transition over the clock limit to every leaf,
  which the top's balance at the fast corner could not follow.
* Keeping that trunk beside the column (attempt E) met the partition's
  targets, but moved the top's own tree and the ``scan_en`` budget that
  counts from it: the top's ``shift`` setup, which the layout flow does not
  repair, failed by 0.86 ns.
* A fix needs a tree with room in its skew and a trunk path clear of the
  pin rows, and a top flow that repairs the ``shift`` mode: for instance
  the partition's clock pin and root placed so that the tree does not wind
  round the stack, which moves the top's partition pin tree and its
  balance too. That is a change of the partition's floorplan and of both
  trees, beyond release 1.1.

The flow that builds the layout is unchanged: after commit 47777a1 the
flow's files are those of commit 96419bd, which built the release, but for
the mended repair of commit 35fd398, which writes the release's top again
unchanged.
