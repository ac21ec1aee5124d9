.. ----------------------------------------------------------------------------
.. hold_cells.rst : hold cells of the top, release 1.0.1 against 1.1
.. ----------------------------------------------------------------------------

==========================================================
Hold cells of hist_top: release 1.0.1 against release 1.1
==========================================================

The top of release 1.1 (run release_1_1b) holds 1,364 hold cells of
14,982 um2 against 994 cells of 12,068 um2 in release 1.0.1. A hold cell
is an instance named ``hold<N>``, the prefix by which
``scripts/cell_origins.py`` classes it. Both totals were found again here
in the final databases of runs release_1_0_1 and release_1_1b
(``hist_top/final/hist_top.odb``). The 370
extra cells lie on three kinds of path: the front inputs into the
partitions (+242), the SRAM inputs (+81) and the top's scan shift paths
(+31). All hold cells of both releases are on ``clk`` to ``clk`` paths
(path group ``clk``) and are bound at the fast corner.

1. Cause
========

**Front inputs into the partitions (+242 cells, +1,515 um2).** In release
1.1 the lane input registers ``lane_valid`` and ``lane_time`` load through
clock gates (run clock_enables), so they sit later in the partition's
tree. The partition view's hold time at the pins rose by 92 ps at
``pix_valid`` and by 152 ps at ``pix_time`` (fast corner, mean over the
pins). The ports' minimum input delay of 0 ns is referred to a top sink
near the top's mean clock arrival. That reference moved by +137 ps, and
the partition clock pins by +63 ps. The hold requirement therefore gained
16 ps on the data at ``pix_valid`` and 82 ps at ``pix_time``, which cost
46 more cells at the clock tree stage (``pix_time`` 0 to 36). The larger
share, 196 cells, was inserted by the routed repair
(``flow/scripts/eco_hold.tcl``). In release 1.1 that repair first
balanced the partition pins' tree at both corners. It chose pairs of
sg13g2_buf_8 and a second sg13g2_buf_2 stage ahead of the root. This put
``u_part0/clk`` 56 ps later at the fast corner (0.403 to 0.459 ns) and the
worst ``pix_valid`` slack at 0.088 ns (it was 0.151 ns). That is below
the 0.1 ns to which the repair pads (its logs end at 0.098 and 0.099 ns),
and hold repair ran in that state. The second pass took the stage out
again (root sg13g2_buf_8, one stage), but hold cells are never removed.
The final worst slacks are 0.145 ns (``pix_valid``) and 0.133 ns
(``pix_time``).

**SRAM inputs (+81 cells, +742 um2).** The top's sinks arrive later
in release 1.1, because they follow the partitions' later mean leaf
arrival (1.130 to 1.341 ns at the fast corner, as the release records
give it). At the fast corner the SRAM clock pins moved by +212 ps and the
outputs of the registers that feed them by +174 ps. The larger common
path returns 25 to 30 ps of reconvergence pessimism. The slack without
hold cells fell by 10 ps (``B_BM``) and 23 ps (``B_DIN``) on the mean, and
the worst from -0.297 to -0.341 ns and from -0.281 to -0.344 ns. The
SRAMs' hold time (0.38 ns at ``B_BM`` and ``B_DIN``) calls for most
of these cells in both releases: 525 and 536 are inserted at placement,
with ideal clocks, all of them at SRAM inputs.

**Scan shift, Q to SCD (+31 cells, +225 um2).** Before the routed repair,
29 SCD pins of 3,425 are under 0.1 ns in release 1.1, against 8 in
release 1.0.1 (worst 0.065 against 0.094 ns). The mean slack without hold
cells is unchanged (0.20 ns) and the worst fell from 0.085 to 0.065 ns,
which points to a wider spread between chain neighbours in the deeper
tree (not traced, section 6). The routed repair inserted 58 cells here
against 24.

The remaining 16 cells are 14 at the partition outputs into the top's
registers and +2 net over the small groups. The 123 and 137 cells at the
partition outputs (``pk_rdata``, ``pk_window``, ``pk_drops``,
``cfg_win_rdata`` and others) have a final slack of 0.29 ns or more, and
without hold cells these ends keep 0.185 ns (1.0.1) and 0.142 ns (1.1) at
worst, above the 0.1 ns target. The routed repair's 46 and 62 cells on
them come from its padding of ends that meet hold narrowly, because a
trial with a margin just under 0 adds none (section 5). The global route
stage's 77 and 75 were inserted on estimated wires and were not timed
again here. No hold
cell is on a ``scan_en``, ``rst_n``, AHB or ``hclk`` path in either
release.

2. Hold cells by path group
===========================

Each hold cell is classed by the worst fast-corner hold path through its
output in the final database, as given in the following table. Where that
path is a register's loop (Q back to D through its enable
multiplexer, 77 cells in 1.0.1 and 28 in 1.1, all at the
``u_peak_search`` return registers), the cell is classed by the worst path
from another startpoint through it, which is a partition output in every
case.

============================================  =====  ======  =====  ======  ======  ======
Group (launch to capture, endpoint pin)       1.0.1  um2     1.1    um2     Change  um2
============================================  =====  ======  =====  ======  ======  ======
Top registers to SRAM ``B_BM``                342    4,451   368    4,694   +26     +243
Top registers to SRAM ``B_DIN``               248    3,230   286    3,611   +38     +381
Top registers to SRAM addresses               100    1,198   113    1,301   +13     +103
Top registers to SRAM enables                 11     123     15     138     +4      +15
Front inputs to partitions, ``pix_valid``     114    1,524   234    2,154   +120    +630
Front inputs to partitions, ``pix_time``      0      0       121    878     +121    +878
Front inputs to partitions, other ``pix_*``   1      7       2      15      +1      +7
Partition outputs to top registers, D         123    1,103   137    1,490   +14     +386
Top registers to top registers, SCD           28     203     59     428     +31     +225
Top registers to top registers, D             0      0       2      15      +2      +15
``scan_in`` to top registers, SCD             18     163     15     172     -3      +9
``scan_in`` to partitions                     3      22      4      29      +1      +7
Partition ``scan_out`` to ``scan_out`` ports  4      29      6      44      +2      +15
``dl_ready`` to top registers, D              0      0       2      15      +2      +15
Top registers to ``dl_data`` ports            2      15      0      0       -2      -15
All                                           994    12,068  1,364  14,982  +370    +2,914
============================================  =====  ======  =====  ======  ======  ======

Launch and capture clock are ``clk`` throughout. Port paths are launched
at their input budget, referred to a top sink of ``clk``.

3. Hold cells by stage
======================

The stage that inserted each cell follows from the saved databases of
each build (``place/placed.odb``, ``cts/cts.odb``, ``grt/grt.odb``,
``eco/eco.odb``); the counts agree with the repair messages in the stage
logs. The following table gives them for the main groups, as 1.0.1 / 1.1.

====================================  =========  ==========  ============  =============
Group                                 Placement  Clock tree  Global route  Routed repair
====================================  =========  ==========  ============  =============
SRAM inputs                           525 / 536  139 / 181   12 / 14       25 / 51
Front inputs to partitions            0 / 0      114 / 160   0 / 0         1 / 197
Partition outputs to top registers    0 / 0      0 / 0       77 / 75       46 / 62
Top registers to top registers, SCD   0 / 0      2 / 0       2 / 1         24 / 58
Other groups                          0 / 0      12 / 10     5 / 6         10 / 13
All                                   525 / 536  267 / 351   96 / 96       106 / 381
====================================  =========  ==========  ============  =============

The clock tree stage adds 84 cells and the routed repair 275. In release
1.0.1 the routed repair found 5 hold ends and inserted 106 hold buffers in
one pass. In release 1.1 its first pass chose pairs of sg13g2_buf_8 and
two stages ahead of the root in place of one, found 8 hold ends and
inserted 359 buffers. The second pass, on the routed wires, took the
root to sg13g2_buf_8 and the stages back to one, and the repair padded
30 ends that met hold narrowly with 22 more buffers. The flow's own lines
of that repair read:

.. code-block:: text

   eco_hold.tcl: before, setup 0.563, hold 0.034          (1.0.1)
   eco_hold.tcl: before, setup 0.511, hold -0.033         (1.1)
   eco_hold.tcl: placed, clkbuf_part_root sg13g2_buf_16 to sg13g2_buf_16, pairs sg13g2_buf_16 to
     sg13g2_buf_8, 2 stages ahead of the root in place of 1, ...
   eco_hold.tcl: routed, clkbuf_part_root sg13g2_buf_16 to sg13g2_buf_8, pairs sg13g2_buf_8 to
     sg13g2_buf_8, 1 stages ahead of the root in place of 2, ...

Of the 381 cells of 1.1, the first pass inserted 359, among them all 110
at ``pix_valid`` and 84 of the 85 at ``pix_time``.

4. Clock arrivals and slack
===========================

The change of each quantity from 1.0.1 to 1.1 is given in the following
table, as the mean over the group's endpoints in the final databases at
the fast corner. Start is the arrival at the startpoint (the register
output, or the port with its budget), capture the clock arrival at the
endpoint's clock pin, hold the library or view hold time, and raw slack
the slack less the delay of the hold cells on the worst path.

====================================  ======  =======  =====  =====  =========
Group                                 Start   Capture  Hold   CRPR   Raw slack
====================================  ======  =======  =====  =====  =========
Top registers to SRAM ``B_BM``        +174    +212     0      -30    -10
Top registers to SRAM ``B_DIN``       +174    +212     0      -25    -23
Front inputs, ``pix_valid``           +137    +63      +92    0      -16
Front inputs, ``pix_time``            +137    +63      +152   0      -82
Partition outputs to top registers    +19     +193     +4     0      -184
Top registers to top registers, SCD   +148    +173     0      -24    +1
Top registers to top registers, D     +137    +173     0      -27    -11
====================================  ======  =======  =====  =====  =========

Values are in ps. The partition output row is over the 85 endpoints that
both releases share in that group. The partition clock pins arrive at
0.371 to 0.399 ns (1.0.1) and 0.444 to 0.458 ns (1.1), fast corner. The
flow's final clock report (``hist_top/reports/final/clock.rpt``,
fast corner, rise) gives the latest top sink 206 ps later and the
partition pin 63 ps later:

.. code-block:: text

   1.0.1:   0.327         network latency u_part0/clk
                  1.140 network latency u_link_fifo.g_entry[2].entry_data[17]$_DFF_P_/CLK
   1.1:     0.390         network latency u_part0/clk
                  1.346 network latency g_stats[0].u_stats.read_data[0]$_DFFE_PP_/CLK

One ``pix_time`` path, from ``reports/*_paths.rpt`` (final databases, fast
corner), shows the shift. In 1.0.1 it needs no hold cell. In 1.1 it takes
one and still has less slack:

.. code-block:: text

   1.0.1:   0.000    0.923 ^ input external delay
            0.031    0.380 ^ u_part1/clk (hist_part)
            0.248    0.677   library hold time
                     0.302   slack (MET)
   1.1:     0.000    1.061 ^ input external delay
            0.044    1.143 ^ hold11512/X (sg13g2_buf_1)
            0.033    0.453 ^ u_part1/clk (hist_part)
            0.499    1.002   library hold time
                     0.141   slack (MET)

The views agree: the first entry of the hold table of ``pix_time[0]`` in
``hist_part_fast.lib`` is 0.30059 ns in 1.0.1 and 0.43927 ns in 1.1.

5. The routed repair's first pass
=================================

The layout before the routed repair (``route/route.odb`` with the
extraction in ``eco/before``, ``scan_en`` held at 0 as that stage reads
the constraints) was timed in 1.1 with the tree changes of the first pass
applied one at a time:

.. code-block:: text

   before the routed repair: pix_valid 128 ends, worst 0.151 ns, mean 0.195 ns
   pairs of sg13g2_buf_8: pix_valid 128 ends, worst 0.136 ns, mean 0.179 ns
   and a second stage of sg13g2_buf_2: pix_valid 128 ends, worst 0.088 ns, mean 0.131 ns

The repair's hold step was then run in memory on that layout, with the
flow's margin of 0.05 ns. The cells it inserts are
given in the following table. With the tree of the 1.0.1 repair (root
sg13g2_buf_8) it inserts 106 cells, as the flow did. In 1.1, it inserts
no front input cell on the tree before the repair and 209 on the tree of
the first pass (367 cells in all against the flow's 359).

=====================================  ===============  ===============  ===============  ================
Group                                  1.0.1, tree      1.0.1, root      1.1, tree        1.1, first-pass
                                       before repair    buf_8            before repair    tree
=====================================  ===============  ===============  ===============  ================
Front inputs to partitions             1                1                0                209
Partition outputs to top registers     83               45               107              51
Top registers to top registers, SCD    24               24               45               47
SRAM inputs                            25               25               45               48
Other groups                           10               11               25               12
All                                    143              106              222              367
=====================================  ===============  ===============  ===============  ================

With a hold margin of -0.001 ns, which ends the padding of ends that
meet hold, the repair inserts no cell in either release. Here the cells
are classed by their worst path only. The 1.1 column with the tree before
repair counts 13 loop cells of the return registers among its other
groups.

6. Not checked
==============

* The rule by which the repair pads ends that already meet the margin
  is not documented. It accounts for the cells at the
  partition outputs, whose ends keep 0.14 ns or more without them. Why it
  pads 16 more there in 1.1 was not traced. A link to the larger gap
  between the partition pins and the top's sinks is likely but unproven.
* The clock tree and global route stages repair on estimated wires with
  ``scan_en`` free. Their layouts before repair are not saved, so their
  share (+84 and 0) is read from the databases after repair. Raw slack is
  the slack less the hold cells' delay and ignores the load that they
  add.
* The trials run only the hold step. The flow also runs design repair,
  setup repair and incremental routing, and times new stage nets on
  estimates. The 1.1 trial is 8 cells above the flow's first pass.
* The widening spread of the scan shift slack was measured as a
  distribution, not traced to particular branches of the tree.
* The partition was not timed. Its later capture of ``pix_valid`` and
  ``pix_time`` is taken from its views and from run clock_enables, and
  the partitions' mean leaf arrival is taken from the release records.
* Shift mode was not timed apart. Every hold cell has a path in the
  functional mode with ``scan_en`` free, and none has a lower slack at the
  slow corner than at the fast one.

7. Method
=========

The trace ran once, outside the flow, on the final and stage databases of
the two release builds, in sessions of four threads (36 s in all). The
timer was set up as in ``flow/scripts/report_routed.tcl``, with both
corners, the grade derates, propagated clocks and the flow's final
extraction (``hist_top/reports/final/spef``), and the project's
constraints unchanged. Its scripts are not kept in the repository.
