.. ----------------------------------------------------------------------------
.. clock_plan.rst : run clock_plan, the partition's clock corridor and tap
.. ----------------------------------------------------------------------------

==================================================================
Run clock_plan: the partition's clock corridor and the channel tap
==================================================================

Release 1.1 left three stretches of partition clock trunk without the wide
rule, where the trunk that carries the whole clock crossed from the bank
channel to the front region along the SRAMs' pin rows (run trunk_taper).
This run designed the trunk's path in the clock scripts instead, and tried
it on the partition, on the release's placement, from the clock tree stage
to the final layout at 8 threads, on 25 December 2026 from 02:50 to 04:40
UTC. The plan was reviewed before the release build (design review,
section 8). The plan that stands is described in the specification,
section 7.1, and was built in run release_1_1_1.

Cause
=====

The tree builder builds one H-tree over all 7,441 clock sinks of the
partition: 5,999 registers in the front region, 1,434 in the bank and north
channels, and the SRAM clock pins. Its centre lies at the front region's
top edge, 19 um below bank 0's pin row, and the stages from the pin at the
north-west corner to that centre took a path across the bank channel and
along the pin rows. Two of the centre's seven subtrees serve the channels
above the stack. Their wires climb back past the SRAMs through a side
channel, which the placement estimate does not see, so their registers
were the latest of the partition (mean 2.057 against 1.934 ns for the
front region, slow corner, release 1.1) and set most of its skew.

Global routing of the release partition overflows by 2,966 (Metal2 1,512,
Metal3 943, Metal4 209, Metal5 302), read from the router's congestion map
by layer and region. The west side channel holds 29 % of it (Metal2
almost alone), the bank channel 23 % (Metal3 and Metal5, at its east
end), the front region 17 % and the east side channel 14 %. The worst
window is bank 0's south-west corner, where the west channel meets the
front region (120 tracks in 29 x 29 um, Metal3 and Metal2). Of the 3,266
narrowed pieces on trunk nets (891 um), 3,153 are short tapers into cell
pins (2.31 um at most), and only 4 % lie within a routing cell of
overflow, as much as full-width trunk wire does. The long stretches of
release 1.1, however, lie on overflowed routing cells of their own layer:
the tapers do not follow the overflow as a whole, but the long ones do.

Design
======

* The root stands straight below the clock pin, on a legal site, and is
  fixed there, so that the pin's net drops straight into it.
* After the tree is built, the stages that carry the whole clock (root,
  two repeaters, branch) are found from the clock port. The repeaters are
  placed evenly along a corridor down the centre line of the west side
  channel (x = 49.96 um, 55 um from the SRAMs' west edge), which turns east
  40 um below the front region's top edge to the branch stage, which keeps
  its x. No whole-clock wire runs along a pin row.
* The channels' two subtrees are fed from a tap in the west side channel
  beside the repeater at the bank channel's height, so that their trunk
  runs along the middle of the bank channel. The tap's cell (buffer drive 1
  to 16) and up to two delay stages are chosen by timing every choice on
  the placement, with the channels' registers counted 0.13 ns later than
  estimated, which is what the estimate missed in trial t12 (routed channel
  mean 0.144 ns later than the front's, against 0.010 ns estimated).
* Every cell with a pin on a trunk net, the root aside, is padded by three
  sites on each side while the moved stages are legalized.
* After the routed repair, trunk nets with a narrowed stretch over 3 um are
  routed again, ahead of all other nets (stage eco_trunks.tcl of run
  trunk_taper, attempt B). In that attempt the stage routed the long
  whole-clock net again as a staircase; here the whole-clock nets run in
  the open corridor, and the stage takes only the short nets that pass a
  load's pin on the way to another.
* The SDC is read again after the stages move, so that the port budgets
  count from the tree as it stands.

Trials
======

The trials are given in the following table. Skew is sign-off's figure
(``signoff run signoff/hist_part.toml --only clocks``) where it was run, and
otherwise the spread of the latest register arrivals in the flow's timing
(marked (s)), which read 0.02 ns above sign-off's in every trial that had
both. Setup and hold are the flow's final figures.

=====  ==========================================  ==========  ==========  ========  ==========  ===============
Trial  Change                                      Exceptions  Longest     Overflow  Skew (ns)   Setup / hold
=====  ==========================================  ==========  ==========  ========  ==========  ===============
rel.   release 1.1                                 3           10.08 um    2,966     0.291       +0.190 / +0.100
t1     corridor, three stages padded               3           6.22 um     -         0.396       +0.578 / +0.084
t2     pads on all trunk cells, keep-outs (1)      2 (2)       -           -         0.381       +0.311 / +0.077
t3     tap                                         4           7.14 um     -         0.260       +0.481 / +0.073
t6     root fixed                                  4           14.94 um    5,076     0.293       +0.445 / +0.095
t7     turn 150 um down, corner keep-outs 10 um    -           -           5,696     -           -0.313 after GR
t8     corner keep-outs 30 um                      -           -           8,663     -           -0.695 after GR
t9     no keep-outs, crossing stages moved (3)     0           2.31 um     3,628     0.354       +0.548 / +0.078
t12    t9 without the crossing move                1           6.64 um     3,813     0.313       +0.354 / +0.101
t13    pads on all trunk cells                     0           2.31 um     3,482     0.415       +0.417 / +0.088
t14    tap bias 0.13 ns                            3           7.88 um     3,377     0.277 (s)    +0.442 / +0.101
t15    crossing stages moved by timing (3)         0           2.31 um     3,467     loop (4)    +0.229 / +0.101
=====  ==========================================  ==========  ==========  ========  ==========  ===============

(1) Metal4 and Metal5 kept out of a 3 um band outside each SRAM pin edge,
and Metal4 out of a 3 um band along each SRAM's sides.
(2) Two 1 um nets between inverter pairs that the repair after global
routing put ahead of two flops, with no wire on Metal4 or Metal5.
(3) A stage in the front region fed from a channel subtree (one or two in
every trial, at the front region's top edge) was hung on a trunk net of
the front region: the nearest of the same depth (t9), or the one within
250 um that gave the smallest spread (t15).
(4) In t15 the chosen net lay behind the moved stage itself, which closed
a loop in the clock network: 58 sinks had no arrival, and the flow's
reports passed (mean leaf arrival over 7,387 sinks instead of 7,441).

The keep-outs were measured at global routing alone, from the release's
placement with the corridor and tap: the corridor and tap alone give
3,911, padding of the trunk drivers 3,813, the Metal5 band 4,651 (with
padding), the Metal5 band and the Metal4 side bands 5,002, and both bands
on both layers 5,106. The bands push the pin escapes of the 376 pins a row
outward and the side channels' vertical wires off the SRAMs' edges, and
the corner boxes block the west side channel, so none was kept.

Two attempts were dropped before routing:

* One tree a floorplan region (t4, t5), fed from taps on the corridor ahead
  of the tree builder: given the taps' nets, the builder built the three
  trees but left every net behind a clock gate as it was. The front
  region's tree reached 3.09 to 3.70 ns with a 4.6 ns edge at one register,
  and setup read -2.756 ns at the tree stage. Without them it removed the
  taps and built one tree from the port, as before.
* A copy of the crossing stage's driver on the front side (t10): the copies
  stood 431 and 528 um from their parent nets, and the estimated spread
  rose to 0.437 ns.

The tapers that are left in these trials lie where a trunk passes a load's
pin on its way to another load, inside the box round the pin where the
router narrows the wire: clknet_7_13__f_clk took 7.88 and 7.05 um on
Metal5 on both sides of clkbuf_leaf_84_clk's pin in t14, and the same
spot appeared in run trunk_taper. They move from run to run with the
routes, and the trunk ECO stage takes them.

The top's own sinks
===================

On attempt E's partition (run trunk_taper), whose mean leaf arrival was
91 ps later, the top's own sinks spread over 3.007 to 3.377 ns (slow
corner) against 3.012 to 3.246 ns in release 1.1. The widening is all at
the late end: 192 of the 216 sinks after 3.25 ns are north-west registers
(``g_stats[0]``, ``g_stats[1]`` and parts of ``u_peak_search``, ``u_regs``
and ``u_perf``) under ``clkbuf_11_0_0_clk``, a sg13g2_buf_4 at the end of a
1,378 um hop from the hub ``clkbuf_10_0__f_clk``. The later partition
insertion made the tree builder draw the top's tree anew (10 single-fanout
stages ahead of that buffer instead of 7), and on placement estimates that
branch lay within the others (2.817 to 2.951 ns). Routed, the hop took
0.268 ns against 0.113 ns estimated, with a 0.61 ns edge at the buffer's
input against the 0.4 ns clock limit, and the branch ended about 0.2 ns
later than the rest. No later step mends the top's own tree: the routed
repair's slew pass leaves clock nets alone, and its clock slew check
covers the partition pins' tree only.

Building the top's tree for 0.25 ns clock edges (``CTS_CLOCK_SLEW`` in
``flow/top/config.mk``, set before the tree stage; the SDC's 0.4 ns comes
back for repair and sign-off) keeps such hops short. Trials from attempt
E's placement and views, at 4 threads, are given in the following table.

=================================  ===============  ===============
Figure                             Flow as it was   0.25 ns edges
=================================  ===============  ===============
Top sinks' spread, slow / fast     0.328 / 0.200    0.201 / 0.113
Window left for the balance, slow  0.074            0.199
Routed repair's farthest sink      0.168 / 0.164    0.125 / 0.156
Worst edge on the top's tree       0.546            0.238
Mean clock latency                 3.106            3.044
Clock tree cells                   571              626
Setup / hold after the repair      +0.446 / +0.096  +0.547 / +0.093
=================================  ===============  ===============

Figures are in ns. On release 1.1's inputs the same change gave a spread
of 0.215 against 0.204 ns and a farthest sink of 0.113 / 0.099 against
0.147 / 0.167 ns. Edges of 0.20 and 0.30 ns also worked (0.224 and
0.169 ns), and 0.30 ns added 0.19 ns of latency. Resizing cells after
routing reached 0.301 ns at best, counting the partitions' mean leaf
arrival as their insertion 0.320 ns, and a 700 um limit on the distance
between tree cells fixed the spread but added 0.44 ns of latency. With the
flow as committed, the top built on trial t16's partition put its sinks at
2.930 to 3.154 ns and the routed repair balanced them within 0.137 ns
(slow) and 0.165 ns (fast) of the partitions' mean. The release 1.1 top
had one clock pin over the limit in the flow's report (0.42 ns at
``clkbuf_8_0_0_clk/A``), which sign-off's slew check passed.

Result
======

Run release_1_1_1 built the flow as committed from a clean clone. Its
partition is the layout of trial t16. Sign-off reads the partition's skew
at 0.261 ns and its insertion at 1.726 ns (0.291 and 1.831 ns in release
1.1), the clock-net check passes at both levels (0 of 942 and 0 of 169,
longest narrowed stretch 2.31 um at a pin), and the top's sinks lie within
0.132 ns (slow) and 0.147 ns (fast) of the partitions' mean leaf arrival
in flat timing. The trunk ECO routed clknet_7_13__f_clk and
clknet_7_7__f_clk again in one pass at the partition and found nothing at
the top.

What was not checked
====================

* The tap is chosen at the slow corner and on the placement, with a bias
  measured on one trial; its transition is not checked apart from the
  clock-net and sign-off slew checks.
* The corridor's distance from the SRAMs follows from the floorplan
  (centre line of the west side channel) and is not asserted by the script.
* The moved stages keep the sizes that the tree builder gave them.
