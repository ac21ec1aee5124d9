.. ----------------------------------------------------------------------------
.. place_first.rst : first placement of both levels at the real clock
.. ----------------------------------------------------------------------------

==========================================
Run place_first: placement of both levels
==========================================

Both levels were synthesized and placed at the real clock (``clk`` 8.695 ns,
``hclk`` 20 ns) with ``make place-part views-part place-top``, on the RTL of
the working tree at commit 40a0715, on 8 threads. Timing is read at the slow
corner in functional mode, with the grade derates, the SDC's uncertainty and
ideal clocks (``build/hist_*/reports/placed``).

Results
=======

The figures of each level are given in the following table.

===================================  ================  ================
Figure                               hist_part         hist_top
===================================  ================  ================
Cells after synthesis                34,861            12,219
Registers after synthesis            6,898             3,441
Cell area, flops as scan twins       710,841 um2       297,486 um2
Cells after placement and repair     42,226            19,801
Die                                  807 x 2,552 um    3,380 x 2,975 um
Placed utilisation, core less SRAMs  54.0 %            31.6 %
Scan chains, longest                 32, 216 flops     14 + 2, 240 flops
Worst setup slack, placed            +0.358 ns         -0.007 ns
Worst hold slack, placed             +0.063 ns         +0.079 ns
Slew, capacitance, fanout misses     0                 0
Run time, synthesis to reports       16 s              17 s
===================================  ================  ================

The partition's 50% outline for this cell area is 2.55 mm tall, against the
2.2 mm of the first estimate, so its front region is 1.43 mm deep and the
die is 2.98 mm tall.

Repair at placement
===================

Legalized and before timing repair, the partition read -10.3 ns. The worst
paths were the bank's write-data loop (``g_bank[1].u_bank.take_last`` to
``write_data[3]``, 30 stages) and the drop count
(``g_bank[3].u_staging.report_low[0]`` to ``u_drop_counters.drop_count[56]``,
28 stages and a 0.7 mm wire). Timing repair after detailed placement took
7 s and closed both; the placed stage of the flow now includes it.

At the top, the statistics SRAM's read (``g_stats[0].u_stats.u_sram``, 7.23 ns
to ``A_DOUT`` with the late derate) into the enabled register ``read_data``
is the worst path, and the functional scan outputs of ``u_part0`` crossed the
die to the east edge (-0.98 ns) until their functional budget was cut to 1 ns.

Congestion
==========

A global route of the placed partition, taken only as a probe, gave the
following usage with the flow's layer adjustments; it still holds the
unbuffered clock net of 6,353 pins.

========  ==========  ========  ================
Layer     Resource    Usage     Overflow
========  ==========  ========  ================
Metal2    128,683     57.2 %    7,489
Metal3    223,299     44.5 %    4,004
Metal4    373,100     44.4 %    2,193
Metal5    493,116     20.5 %    1,693
========  ==========  ========  ================

The overflow sits in hot spots of the front region (``congestion.png``); a flat
adjustment of 0.3 on the earlier netlist gave about 7,200. Routing was not run.

Not checked
===========

No clock tree was built, so the slack counts ideal clocks and the partition's
views carry the full flop load on ``clk``. Hold was read at the slow corner
only.
