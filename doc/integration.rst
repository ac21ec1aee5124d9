=============================
Pieris-HIST integration notes
=============================

1 Block
=======

Pieris-HIST is delivered as the hard block ``hist_top``, which holds the
four placed partitions ``hist_part``. The sensor front end connects on the
south edge, the depth processor, the AHB-Lite fabric, the clocks and the
resets on the north edge, and the scan chains on the west and east edges
beside the logic band (partitions 0 and 1 west, 2 and 3 east).
Its function, protocol and budgets are given in the Pieris-HIST
specification, and its ports and registers in the Pieris-HIST interface
specification.

2 Resets
========

The front end and the depth processor are reset with ``rst_n``, the same
net that resets the block's ``clk`` domain. ``rst_n`` sets ``pix_busy`` and
clears ``dl_valid`` asynchronously, at any point of a cycle. A neighbour
that is not reset with it could see a slot or a record cut in the middle.

``hresetn`` is released synchronously to ``hclk`` by the AHB system, with
the 9.0 ns input budget of the other AHB-Lite inputs, because it drives the
block's ``hclk`` flops directly. Each reset is held for at least 100 ns. Both
clocks must run while a reset is asserted and after it, so that the bridge
can end a pending transfer and the block can clear its memories. CLEAR takes
512 ``clk`` cycles (4.45 us) after ``rst_n`` is released, and ``pix_busy``
falls when it ends.

After a reset the front end waits for ``pix_busy`` to fall and may then
start at any band. The first subframe after ``rst_n`` is always dropped, so
software loads windows, thresholds and statistics masks before the band of
interest comes round. Software reads BRIDGE until ``clk_ready`` is 1 before
its first access to a ``clk``-domain register.

3 Clocks
========

``clk`` (115 MHz) and ``hclk`` (50 MHz) need no relation to each other. The
insertion delay of ``clk`` inside the block is at most 5.1 ns from the pin
to any flop or SRAM, with a skew of at most 0.6 ns. The front end and the
depth processor balance their clocks to the block's mean insertion delay,
which the Liberty view of the routed block gives, because every port budget
counts from the mean clock arrival at the block's registers. The AHB system
does the same with ``hclk``.

4 Port budgets
==============

Inputs must arrive within the maximum after the clock edge and hold until
the minimum. Outputs leave the block so that the neighbour has the maximum
for its own path, setup included, and needs no hold beyond the minimum. The
budgets are given in the following table.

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
Test inputs, in ``shift``              40 ns  3.5       0
``scan_out``, in ``shift``             40 ns  4.3       0
=====================================  =====  ========  ========

The front end may use ``pix_busy`` in the cycle in which it arrives. The
depth processor must take up to 96 records in each gap. While it holds
``dl_ready`` low the gap lasts longer and ``pix_busy`` stays high, so the
front end must wait.

5 Test modes
============

The values to apply in each mode are given in the following table.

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

``test_mode`` also forces every clock gate open. The 144 chains hold at
most 300 flops each, and the ``hclk`` chains are ``scan_*[143:142]``.

6 Power
=======

The block's supply pins are its TopMetal2 straps. Its static IR drop is
budgeted at 3% per rail from these pins to any cell (1.5% in the top and
1.5% in a partition). The drop of the chip's grid up to the pins adds to
it and must be budgeted by the chip.

7 Hand-off views
================

The Makefile builds the views given in the following table from a clean
checkout, for ``hist_top`` and for ``hist_part``.

============  ============================================================
View          Contents
============  ============================================================
GDS           Layout, the top with the partitions merged
LEF           Abstract with pins, blockages and supply pins
Liberty       Timing at the slow (1.08 V, 125 C), typical and fast corners
Netlist       Verilog, after scan insertion and routing
SPEF          Extracted parasitics
SDC           Constraints of ``func`` and ``shift``, with the port budgets
Grade script  The derates of the grade (late cell 1.10, early 0.95, nets
              1.05 and 0.95)
============  ============================================================
