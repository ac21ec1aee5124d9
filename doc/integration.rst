=============================
Pieris-HIST integration notes
=============================

1 Block
=======

Pieris-HIST is delivered as the hard block ``hist_top``, 3892.32 x
2925.72 um, which holds four copies of the hardened partition ``hist_part``
(935.52 x 2502.36 um, ``u_part0`` to ``u_part3`` from west to east), as
the LEF views of run ``release_1_5`` give them. The sensor front end
connects on the south edge, the depth processor, the AHB-Lite fabric, the
clocks and the resets on the north edge, and the scan chains on the west
and east edges beside the logic band. Signals are routed on Metal1 to
Metal5 at both levels, and the supplies on TopMetal1 and TopMetal2. The
function, protocol and budgets are given in the Pieris-HIST specification,
and the ports and registers in the Pieris-HIST interface specification.

2 Pins
======

2.1 Block top
-------------

Every signal pin lies on the die edge, on the routing track grid. The
tables of this section are written from the LEF views by
``make doc-figures``. Metal4 pins are 0.20 x 0.72 um and Metal3 pins
0.72 x 0.20 um, and the LEF view gives the exact shapes.

.. include:: pins_hist_top.rst

2.2 Partition
-------------

The partition is placed unmirrored, with its lane pins facing the block's
south edge and every other pin facing the logic band.

.. include:: pins_hist_part.rst

3 Clocks
========

``clk`` (115 MHz) and ``hclk`` (50 MHz) need no relation to each other.
Both pins are on the north edge, ``clk`` at x 1405.92 um and ``hclk`` at
x 1412.64 um. Every port budget counts from the mean clock arrival at the
block's own registers, so the front end, the depth processor and the AHB
system balance their clocks to that arrival. The stand-alone SDC of each
mode names the register clock pin nearest that mean at both corners as the
reference of the budgets (section 9). The reference pins and their
arrivals, midway between early and late and before the grade's derates,
are given in the following table (run ``release_1_5``).

========  ========================================================  ================  ================
Clock     Reference pin                                             slow (mean)       fast (mean)
========  ========================================================  ================  ================
``clk``   ``u_link_fifo.g_entry[11].entry_data[20]$_DFF_P_/CLK``    2.796 (2.795) ns  1.189 (1.190) ns
``hclk``  ``u_ahb_bridge.hs_wdata[27]$_DFFE_PP_/CLK``               0.486 (0.486) ns  0.217 (0.217) ns
========  ========================================================  ================  ================

The limits inside the block are 5.1 ns of insertion from the ``clk`` pin to
any flop or SRAM, and 0.6 ns of skew, the spread of the latest arrivals at
the ``clk`` sinks at one corner. Over all 32,699 sinks, partitions and spare
flops included, and with the grade's derates, the arrivals are given in the
following table (flat timing of run ``release_1_5``, base top). The early-to-late spread also holds
the derates' on-chip variation, which the slacks cover.

======  =================  ==============  ===================  ===================
Corner  Insertion (ns)     Skew (ns)       Early to late (ns)   Partition pins (ns)
======  =================  ==============  ===================  ===================
slow    2.412 to 3.171     0.399           0.760                1.229 to 1.260
fast    0.971 to 1.386     0.275           0.415                0.510 to 0.535
======  =================  ==============  ===================  ===================

The partitions' mean leaf arrival is 3.043 ns (slow) and 1.307 ns (fast),
and the top's own sinks lie within 0.119 ns and 0.071 ns of it, against
0.2 ns (run ``release_1_5``). The top's sinks farthest from it are
``g_stats[0].u_stats.write_data[10]`` (slow) and
``u_peak_search.s2_part[1]`` (fast). The partition pins' tree gets its
drives, its stages and their cells from the layout's arrivals at both
corners; the first build of release 1.1, balanced at the slow corner
only, missed this limit (0.203 and 0.243 ns, run ``release_1_1``).

Inside the block every clock net above the leaf nets, from the clock pins
through the buffers, inverters and clock gates, was routed with a rule of
double width and double spacing (0.40 um wide, 0.42 um apart) on Metal4
and Metal5 only. A leaf net,
which drives the clock pin of a register, a clock gate or an SRAM, keeps
the default rule and any layer. A trunk net may leave Metal4 and Metal5
for at most 4 um at each pin that it reaches. Every trunk net of both
levels keeps the rule (964 in the partition and 177 at the top, run
``release_1_5``); the longest narrowed stretch is 2.31 um, at a pin. In
release 1.1 three stretches of the partition's trunk had the default width
where the trunk ran along an SRAM's pin row; the partition's trunk now runs
down the west side channel, clear of the pin rows. The rule concerns the
block's own layout only: the chip routes its wire to the ``clk`` and
``hclk`` pins with its own clock rule.

4 Resets
========

The front end and the depth processor are reset with ``rst_n``, the same
net that resets the block's ``clk`` domain. ``rst_n`` is asserted
asynchronously and reaches every reset pin within 8.0 ns. It sets
``pix_busy`` and clears ``dl_valid`` at any point of a cycle, so a neighbour
that is not reset with it could see a slot or a record cut in the middle.
Its release needs no timing at the pin, because a two-stage synchroniser in
the top releases all four partitions in the same cycle.

``hresetn`` is released synchronously to ``hclk`` by the AHB system, with
the 9.0 ns input budget of the other AHB-Lite inputs, because it drives the
block's ``hclk`` flops directly. Each reset must be held for at least
100 ns, one round trip of the clock-crossing handshake (Pieris-HIST
specification, section 5.2). Both clocks must run while a reset is asserted
and after it, so that the bridge can end a pending transfer and the block
can clear its memories. CLEAR takes 512 ``clk`` cycles (4.45 us) after
``rst_n`` is released, and ``pix_busy`` falls when it ends.

After a reset the front end waits for ``pix_busy`` to fall and may then
start at any band. The first subframe after ``rst_n`` is always dropped, so
software loads windows, thresholds and statistics masks before the band of
interest comes round. Software reads BRIDGE until ``clk_ready`` is 1 before
its first access to a ``clk``-domain register. What a transfer sees around
each reset is given in the Pieris-HIST interface specification, section 7.

5 Port budgets
==============

Inputs must arrive within the maximum after the clock edge and hold until
the minimum. Outputs leave the block so that the neighbour has the maximum
for its own path, setup included, and needs no hold beyond the minimum. The
budgets hold with every input driven as by ``sg13g2_buf_4`` and every output
loaded with 10 fF. The budgets are given in the following table.

=====================================  =====  ========  ========
Ports                                  Clock  Max (ns)  Min (ns)
=====================================  =====  ========  ========
``pix_row_valid``, ``pix_row``,        clk    3.5       0
``pix_sf_end``, ``pix_valid``,
``pix_time`` (inputs)
``pix_busy`` (output)                  clk    4.3       0
``dl_valid``, ``dl_data`` (outputs)    clk    4.3       0
``dl_ready`` (input)                   clk    3.5       0
AHB-Lite inputs and ``hresetn``        hclk   9.0       0
``hrdata``, ``hreadyout``, ``hresp``,  hclk   9.0       0
``irq`` (outputs)
``scan_en``, ``scan_in``, in           40 ns  3.5       0
``shift``
``scan_out``, in ``shift``             40 ns  4.3       0
=====================================  =====  ========  ========

Each budget counts from the arrival of its clock at the reference pin of
section 3, at whatever corner the chip is timed. ``test_mode`` is a static
pin, set before the clocks start in either mode, so it has no budget. In
``shift`` mode ``scan_en`` is timed at the 40 ns shift clock, so it may
change between shift and capture cycles. Its budget counts from ``clk``,
and it reaches the ``hclk`` flops (the AHB bridge's two chains) within one
``hclk`` period, 40 ns in ``shift``, from the same budget. The tester
drives the two clocks with no phase relation, and no scan chain crosses
between them.

The front end may use ``pix_busy`` in the cycle in which it arrives. The
depth processor must take up to 96 records in each gap. While it holds
``dl_ready`` low the gap lasts longer and ``pix_busy`` stays high, so the
front end must wait.

6 Power
=======

The block has one supply, ``VDD`` (1.2 V nominal) with ``VSS``. Its supply
pins are horizontal TopMetal2 straps, 4.00 um wide, that run the full width
of the block from x 0 to 3892.32 um, so that every strap ends on both the
west and the east edge. TopMetal2 is the kit's top metal, so the chip cannot
drop vias onto the straps. The chip's grid joins them by abutment instead,
with TopMetal2 straps on the same centres that meet the strap ends at both
edges. The LEF view blocks TopMetal2 over the rest of the footprint, 2.00 um
(the layer's spacing) clear of every strap, so a chip strap must be no wider
than 4.00 um where it meets the edge, and no chip wire can cross the block
on TopMetal2. The straps are given in the following table, with their
centres measured from the block's origin at its lower left corner (run
``supply_edges``, released LEF and DEF).

=======  ======  ===============  =============================  ==========
Net      Straps  Lane strap (um)  Regular straps (um)            Pitch (um)
=======  ======  ===============  =============================  ==========
``VDD``  39      y 10.00          38, y 71.58 to 2868.78         75.6
``VSS``  40      y 18.00          39, y 33.78 to 2906.58         75.6
=======  ======  ===============  =============================  ==========

The regular straps of the two nets alternate 37.8 um apart. The lane straps
lie in the channel below the partitions. Inside the block, TopMetal1 straps
carry the supply down to the Metal1 rails, and the partitions' own TopMetal1
straps (12 on ``VDD`` and 13 on ``VSS``, vertical, 2.2 um wide) are joined
from the top's TopMetal2.

At the bench workload (``+test=workload``, typical corner, ``clk`` at
8.695 ns) the block takes 99.60 mW, of which each partition takes 21.04 mW
(run ``release_1_5``). The ECO'd top takes the same to 0.01 mW. The static IR drop is budgeted at 3% per rail from
the block's pins to any cell, 1.5% in the top and 1.5% in a partition.
Sign-off feeds each level with an ideal supply over the whole of its pins on
their highest layer, and at the top it counts only the top's own cells. The
project's own analysis (``make supply-ir``) feeds the top only at the strap
ends on the west and east edges, and counts the partitions' current, which
flows through the top's straps. The drops are given in the following table.

================================================  ========  ========  ================
Analysis                                          ``VDD``   ``VSS``   Run
================================================  ========  ========  ================
Top, sign-off, ideal straps, top's own cells      0.078 %   0.069 %   ``release_1_5``
Top, own, fed at the west and east strap ends     0.416 %   0.433 %   ``release_1_5``
Top, own, fed at the west strap ends only         1.787 %   1.723 %   ``supply_edges``
Partition, sign-off, ideal straps                 0.057 %   0.051 %   ``release_1_5``
================================================  ========  ========  ================

Fed at both edges, the top's worst drop lies north of ``u_part1``, at
(1692.7, 2675.7) um on ``VDD`` (run ``release_1_5``).
Fed from one edge only, the top exceeds its 1.5% share, so the chip must
feed every strap at both ends. The drop of the chip's grid up to the strap
ends comes on top of these figures and must be budgeted by the chip.

7 Test
======

The block has two modes, ``func`` and ``shift``. The values to apply in each
mode are given in the following table.

===============================  ==============  ===========================
Port                             ``func``        ``shift``
===============================  ==============  ===========================
``test_mode``                    0               1
``scan_en``                      0               1, and 0 for capture
``scan_in``                      tied to 0       from the tester
``rst_n``                        functional      1, because it reaches the
                                                 ``clk`` flops directly
``hresetn``                      functional      1
``clk``, ``hclk``                115 and 50 MHz  25 MHz each
Front-end, ``dl_ready`` and      functional      any value
AHB-Lite inputs
===============================  ==============  ===========================

``test_mode`` also forces every clock gate open. Every flop is a mux-D scan
flop, and no chain mixes ``clk`` and ``hclk`` flops. The chains are given in
the following table.

=======================  ======  ========  ======================================
Bits of ``scan_in`` and  Chains  Clock     Runs through
``scan_out``
=======================  ======  ========  ======================================
[32p+31:32p]             32      ``clk``   partition p (p = 0 to 3)
[141:128]                14      ``clk``   the top's own flops
[143:142]                2       ``hclk``  the AHB bridge and its synchronisers
=======================  ======  ========  ======================================

In ``shift`` the ``hclk`` flops have no hold check on ``scan_en``, because
the clock crossing from ``clk`` to ``hclk`` is false, so the tester must keep
it. ``scan_en`` changes at an ``hclk`` edge or after it, and at least 40 ns
before the next. The shortest path from the ``scan_en`` pin to an ``hclk``
flop (0.697 ns at the fast corner) reaches it 0.459 ns after the latest
``hclk`` arrival there (0.238 ns), which covers the flops' largest
scan-enable hold time (0.094 ns), so ``scan_en`` may change as early as
0.36 ns before an ``hclk`` edge at the pins (run ``release_1_5``,
``scripts/scan_en_hclk.tcl``).

The 144 chains hold 32,501 flops, and the longest holds 240, so a shift of
240 cycles loads every chain. A partition's 32 chains hold 7,265 flops, the
longest 228 (run ``release_1_5``; the spare flops are on no chain). The chains of partitions 0 and 1 and
the inputs of the top's own chains are on the west edge, and the chains of
partitions 2 and 3 and the outputs of the top's own chains on the east edge.

8 Antennas
==========

Both levels pass the kit's antenna rules in sign-off. A stricter copy of the
kit's deck, which counts a diode only where the net joins it at or below the
metal being measured, finds no item in either GDS (run ``release_1_0``).

Inside the block, each partition input has an ``sg13g2_antennanp`` diode
just outside the partition's edge, and each top gate that a partition output
drives has one beside it, placed before global routing. At the block's own
edge the LEF view gives the gate area behind every input and the diffusion
area behind every output, with the metal of the pin's net inside the block.
The chip's antenna check must read these values. A long chip wire into a
block input is protected as the top protects a partition input, by a diode
beside the pin.

9 Hand-off views
================

``make handoff`` writes the views of both levels from the final layouts into
``build/handoff``, with the README of that folder, which states the corners
and derates, and the checksums of every file. The views are given in the
following table.

==============  ==================================  ================================  ===============================
View            Files                               Made by                           For
==============  ==================================  ================================  ===============================
GDS             ``LEVEL.gds``                       copy of the final layout          chip assembly, DRC and LVS; the
                                                    (``make final-part``,             top's holds the partitions
                                                    ``make final-top``)               merged
DEF             ``LEVEL.def``                       copy of the final layout          pin positions, flat analysis
LEF             ``LEVEL.lef``                       ``write_views.tcl`` (partition,   placement and routing of the
                                                    ``make views-part``),             chip; every layer used is
                                                    ``write_lef_top.tcl`` (top)       blocked over the footprint,
                                                                                      but the top's TopMetal2
                                                                                      supply pins (section 6)
Liberty         ``LEVEL_MODE_CORNER.lib``, MODE     the same scripts, one session a   timing of the chip with the
                ``func`` or ``shift``, CORNER       mode and corner, with the grade   block as a cell
                ``slow``, ``typ`` or ``fast``       and calibrated to flat timing
Netlist         ``LEVEL.v``                         ``handoff_netlist.tcl`` from the  simulation and flat timing with
                                                    final DEF                         the SPEF
Netlist with    ``LEVEL.pg.v``                      ``handoff_netlist.tcl``, every    LVS and power-aware simulation
supply pins                                         cell kept, fill included
SPEF            ``LEVEL_slow.spef``,                ``handoff_spef.tcl`` from the     flat timing; slow with max RC,
                ``LEVEL_typ.spef``,                 final DEF, as sign-off extracts   fast with min RC
                ``LEVEL_fast.spef``
SDC             ``LEVEL_func.sdc``,                 ``handoff_sdc.tcl``, the          timing of the block in each
                ``LEVEL_shift.sdc``                 committed constraints with the    mode, alone
                                                    reference pins written out
Grade           ``grade.tcl``                       the committed grade script        derates, applied after the SDC
                                                                                      of every mode
==============  ==================================  ================================  ===============================

The SPEF of the three corners comes from one extraction with the kit's rules
and the cut resistances that sign-off sets, and the corners differ only in
the capacitance unit (1.12 for slow, 1 for typical and 0.88 for fast).

Each Liberty view is written in a session with only its mode and corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The functional view is
written from ``LEVEL_func.sdc`` and the shift view from ``LEVEL_shift.sdc``,
which times ``scan_en`` at the 40 ns shift clock, so only the shift view
has arcs from ``scan_en``. The top's views are timed on the SPEF of their
corner, with each partition as its view of the same mode and corner. The
partition's views are timed on the same extraction with their corner's
factor. Inside the partition ``test_mode`` reaches only the clock-gate test
enables, so its shift view carries every arc of its functional view with
the same values (within 0.7 ps, run ``views_grade``), and the top is built
and signed off with ``hist_part_shift_CORNER.lib`` in both modes. The top's
``test_mode`` also opens the reset synchroniser bypass, so the top's two
views differ in the ``rst_n`` arc, and the chip times each mode with the
view of that mode.

Every view holds the late and the early clock-to-output of each output, in
two timing groups with the same related pin, the early one marked with
``sdf_cond : "1'b1"``. A timer that takes the larger of parallel arcs in
max analysis and the smaller in min analysis, as OpenSTA does, therefore
reads setup and hold from the same file, and one view serves max and min
analysis at every corner. A timer that reads only one of the groups must
not be used with these views. The setup and hold arcs and the clock tree
arcs (``max_clock_tree_path``, ``min_clock_tree_path``) are max and min
values in themselves.

The views carry the automotive grade of ``grade.tcl`` in every arc: 10% of
late cell delay is added and 5% of early cell delay taken off, and 5% of
net delay is added and taken off, on data and clock paths alike. The check
arcs, minimum period and pulse widths are written with the grade, and the
clock-to-output and clock tree arcs are measured with it and written in.
The chip must apply no derate to the block's arcs, neither ``-cell_delay``,
which acts on a macro's clock-to-output arcs, nor ``-cell_check``. A global
derate is taken off the block by setting the cell delay derate of its
library cell to 1.0, as ``grade.tcl`` does where ``hist_part`` or
``hist_top`` is read as a Liberty cell::

    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */hist_top]
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */hist_top]

The chip's own derates apply to its cells and nets up to the block's pins,
including the nets that drive them.

The arcs are first written for an ideal ramp at each pin, as tables over
the slew at the clock pin and at the data pin, and then moved to agree with
flat timing of the same layout in OpenSTA, with every input driven as by
``sg13g2_buf_4`` and every output loaded with 10 fF, the environment of the
port budgets in section 5. A Liberty pin has one lumped capacitance, so a
driver of finite strength sees the pin's internal wire unshielded and the
ramp tables read data and clock late where that wire is long. Before the
move the partition's ``scan_in`` pins read up to 53 ps more hold slack than
flat timing and the top's ``clk`` pin, with 0.101 pF behind it, up to 16 ps
more latency (run ``views_grade``). Every check and clock-to-output arc that read
better than flat timing was moved by the difference, and the clock tree
arcs were set to the flat latency. The published values, the clock tree
arcs included, therefore hold for ``sg13g2_buf_4`` at ``clk`` and ``hclk``.
With ``sg13g2_buf_16`` at every input the views read no better than flat
timing by more than 6 ps and no worse by more than 13 ps, and the clock
tree arcs stayed within 5 ps. A driver weaker than ``sg13g2_buf_4`` was not
tried and can make the arcs optimistic. The slew that ``sg13g2_buf_4`` gives at the clock pins is given in the
following table, rise and fall in ps (run ``views_grade``).

==================  =========  =========  =========
Pin                 slow       typ        fast
==================  =========  =========  =========
``hist_top/clk``    173, 141   107, 83    67, 54
``hist_top/hclk``   54, 44     35, 28     24, 19
``hist_part/clk``   61, 49     40, 32     27, 22
==================  =========  =========  =========

The clock pins (``clk`` and ``hclk`` of ``hist_top``, ``clk`` of
``hist_part``) carry a ``max_transition`` of 0.4 ns in every view, the
grade's limit on clock paths, and the other pins at most the data limit of
1.0 ns. The SDC also sets a fanout limit of 8.

Each hand-off SDC stands alone. It holds its level's shared constraints
inline, and each port budget counts from the register clock pin named in
its ``-reference_pin`` option (section 3), with that pin's arrival at each
corner in the comment above it. The clocks are set propagated at its end.
OpenSTA, reading only the hand-off netlist, SPEF, views and SDC with the
kit's and the SRAM's Liberty, gives the worst setup, output setup, hold
and output hold of sign-off at every level, mode and corner within 10 ps
(``make handoff-sta``, runs ``handoff_sdc`` and ``release_1_1_1``).

A bound set with ``-ignore_clock_latency`` counts from the registers inside
the block, which no arc counted from a clock pin can carry. The top's views
therefore leave out the 8.0 ns bounds on its clock crossings and on the
assertion of ``rst_n`` (section 4), and time the ``rst_n`` arc as a
recovery check at ``clk``.

10 Spare cells and the ECO'd block
==================================

Both levels carry 136.1 um2 groups of spare cells in their base layers
(Pieris-HIST specification, section 12): 45 groups in each partition and
27 in the top (run ``release_1_5``). Their inputs are tied low but for the
flops' clock and reset, their outputs are open, and each spare flop is a
sink of ``clk`` and a load of its level's reset tree, with its data held
low.
They are named ``spare_gNN_KIND_I``, and a metal-only change of the chip's
copy of the block may use them. The spare flops are not scan flops.

Release 1.5 is delivered as two builds of the top, given in the following
table. The partition is the same in both.

=====================  ==========================  ======================================
Build                  Views                       Function
=====================  ==========================  ======================================
Base                   ``build/handoff``           the specification without ECO 1
ECO 1                  ``build/handoff_eco_hot``   IRQ_STATUS and IRQ_ENABLE bit 4 (hot
                                                   pixel), Pieris-HIST interface
                                                   specification, section 5
=====================  ==========================  ======================================

The ECO'd top has the base's cells in the base's places, so its base
layers, pins, outline and clock tree are those of the base, and its GDS
differs in Metal1 to Metal5 and Via1 to Via4. Both folders hold the same
kinds of view (section 9), each written from its own final layout. The
ECO's six registers are on no scan chain, and the tester can neither load
nor read them. Test patterns of the ECO'd block must therefore mask the
captures of ``irq_level`` and ``hs_rdata[4]``, whose next state they feed,
and the new logic is not covered by scan.

11 Open items
=============

The partition, the base top and the ECO'd top pass the sign-off command
with its release decks (run ``release_1_5``). The kit's extra rules
pass on the GDS of the partition, the base top and the ECO'd top of
release 1.5 with no marker (run ``extra_deck``, section Release 1.5). The
project's targets miss two, listed among the open items of sign-off: the
partition's cell area (867,105 um2 against the goal of 790,000 um2), and
flat timing against the top's sign-off at the outputs (34 ps on
``scan_out[45]`` against at most 10 ps; the partition's view times its
output later than the flat netlist, so the views read that output slack
lower than flat timing does). The block is delivered without metal fill. The kit's
density rules, run on the GDS as delivered, leave twelve rules unmet at
each level, every one a minimum, and every maximum is met (run
``full_deck`` has the density table per layer, measured on the GDS of
release 1.0; ``make density`` on the GDS of run ``release_1_0_1`` found the
same twelve rules and the same windows short at each level, and the top's
figures below; on the top's GDS of release 1.1 the kit's density deck
found the same twelve rules and the same windows short, run
``release_1_1b``, and the per-layer figures were not measured again). The
chip's fill must add at
least the following over the block, and spread it so that every 800 um
window over the SRAMs reaches the window minimum.

==========  =======  ===============  ===================
Layer       Rule     Short (points)   Fill to add (mm2)
==========  =======  ===============  ===================
Activ       AFil.g   3.05             0.35
Metal1      M1.j     7.27             0.83
Metal2      M2.j     16.78            1.91
Metal3      M3.j     13.94            1.59
Metal4      M4.j     13.29            1.52
Metal5      M5.j     23.91            2.73
TopMetal1   TM1.c    18.93            2.16
TopMetal2   TM2.c    14.21            1.62
==========  =======  ===============  ===================

The kit's extra DRC rules pass on the partition. On the top's GDS they
could not run to the end on the build host, which ran out of memory in
them (run ``full_deck``); the top's main deck is clean.
