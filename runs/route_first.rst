.. ----------------------------------------------------------------------------
.. route_first.rst : first clock trees, routing and GDS of both levels
.. ----------------------------------------------------------------------------

===================================================
Run route_first: clock trees, routing and GDS
===================================================

Both levels were taken from synthesis to GDS with ``make final-part
views-part final-top`` on 8 threads, first at commit 024a910 and then, after
the fixes below, at commit 69c28e1. Each stage (clock tree, global route,
detailed route, ECO, fill and GDS) takes under two minutes, and the whole
block about 15. Slack in this record is the flow's own, at the slow and
fast corners with the grade derates and propagated clocks, on wires
extracted with the kit's nominal rules; sign-off's figures are in
``signoff_first``.

Partition
=========

The first routed partition had +0.024 ns of setup and +0.086 ns of hold on
extracted wires. Its first report read -0.518 ns of hold into the SRAMs'
``B_DIN`` pins at the slow corner, where the SRAM's hold time is about
1.0 ns. That figure was wrong: ``extract_parasitics`` without
``-for_timing`` leaves timing on ideal wires, so the data paths lost their
wire delay. The report, the ECO and the timing views now extract with
``-for_timing``.

Sign-off of that layout then failed setup by 0.248 ns in the staging
(``g_bank[1].u_staging.entry_valid[1]`` to ``entry_cnt_hi[1][3]``), because
it extracts the slow corner with 12% more capacitance than the nominal
rules. A setup margin of 0.3 ns in the flow's repairs and in the ECO
(``SETUP_SLACK_MARGIN``, ``ECO_SETUP_MARGIN``) closed it.

Top
===

The first top placed its tree round the partitions to their clock pins,
which stood on the west edges at mid-height. The leaf buffer of
``u_part3`` was legalized to the die's east edge, 950 um from its pin.
After the clock tree stage the partition pins arrived at 2.4 ns and the
top's flops at 4.5 ns, hold repair put four ``sg13g2_dlygate4sd3_1`` cells
on lanes, and setup repair strung ``rebuffer`` chains through the
channels. Global route then overflowed by 160,270 and stopped.

Three changes followed, each justified by the paths or the congestion
report:

* The partition's clock pin moved to its north edge above the west side
  channel, with every other port but the lanes, so that the top's tree
  reaches the four pins from its logic band.
* ``flow/scripts/lane_buffers.tcl`` puts each of the 1,664 lane buffers
  above its die pin in the band under the partitions, where the placer had
  spread them sideways.
* The top's scan pins moved beside the logic band, partitions 0 and 1 to
  the west edge and 2 and 3 to the east, as the partitions' scan ports now
  face that band.

The figures of the top after each change are given in the following table.

===============================  ===========  ===========  ===========
Figure                           first        pins north   scan pins
===============================  ===========  ===========  ===========
Setup after the clock tree       -2.513 ns    -0.160 ns    -0.197 ns
Hold after the clock tree        -0.486 ns    +0.036 ns    +0.087 ns
Global route overflow            160,270      24,001       2
Routed                           no           no           yes
===============================  ===========  ===========  ===========

Results
=======

The figures of the final layouts at commit 69c28e1 are given in the
following table. Overflow counts edges over the adjusted capacity, which
keeps 65% of Metal2 and 50% of Metal3 free; every such edge still has
free tracks.

==================================  ===============  ===============
Figure                              hist_part        hist_top
==================================  ===============  ===============
Setup, placed (ideal clocks)        +0.360 ns        -0.112 ns
Setup / hold after the clock tree   +0.321 / +0.054  -0.197 / +0.087
Setup / hold at global route        +0.268 / +0.078  -0.278 / +0.087
Global route overflow               1,650            2
Setup / hold, routed, before ECO    +0.404 / +0.070  +0.159 / +0.018
Setup / hold, final                 +0.404 / +0.089  +0.159 / +0.094
Router violations, antenna          0, 0             0, 0
Die                                 935.52 x         3892.32 x
                                    2562.84 um       2986.20 um
==================================  ===============  ===============

The ECO added hold buffers on 75 nets of the partition and 396 of the top,
and routed them again without a violation.

Not checked here
================

Clock insertion and skew across the levels, IR drop and the decks are
judged by sign-off and the project's own scripts (``signoff_first``).
