.. ----------------------------------------------------------------------------
.. clock_enables.rst : run clock_enables, the partition's data registers behind
..                     their stage's valid bit
.. ----------------------------------------------------------------------------

=====================================================================
Run clock_enables: data registers behind their stage's valid bit
=====================================================================

This run makes the RTL change of release 1.1 and brings it to sign-off at
the partition and to the flow's last stage at the top. The reason comes
from run power_recovery (section 1): registers take 21.5 mW of the
partition's 30.8 mW, the bench workload has a valid pixel row in 2.3 % of
its cycles, and yet the data registers of lane input, slot selection, bin
units and merge loaded on every clock.

The layouts were built with ``make final-top THREADS=4`` at commit ce00145
(the flow and tool changes of this run included); the sign-off figures come
from ``signoff run signoff/hist_part.toml`` (every check) and ``signoff run
signoff/hist_top.toml --only power,clocks,slack,electrical``, each with its
own output folder.

1. The RTL change
=================

Four groups of data registers take an enable. Each is read only under the
valid bit that the enable implies, so no reader sees a value that the
change holds back; the equivalence check below proves it for the whole
partition.

==================  ==============================================  ==================================
Unit                Registers                                       Load only with
==================  ==============================================  ==================================
lane input          ``slot_row``, ``lane_valid``, ``lane_time``     ``pix_row_valid``
slot selection      ``mp_low_q``, ``window_low_q``,                 the lane input's ``slot_valid``
                    ``window_high_q``, ``slot_time``, ``upper_q``   (new input ``stage_valid``, which
                                                                    ``accept`` implies)
bin unit            ``event_addr``, ``event_half``                  the slot's ``valid``
merge               ``update_addr``, ``update_inc_lo``,             the slot event's ``valid``
                    ``update_inc_hi``, ``update_mp``                (``update_valid`` implies it)
==================  ==============================================  ==================================

Synthesis turns the enables into clock gates (``SYNTH_CLOCK_GATING`` for
the partition in the Makefile, at most eight flops a gate): 330 gates for
2,141 bits, none keeping a multiplexer, and 25 bits in small sets left
ungated. With the 257 gates that the RTL instantiates, the partition holds
587 ``sg13g2_slgcp_1``. Synthesis ties each new gate's test enable low; the
scan swap after the floorplan joins it to ``test_mode``, so that shift and
capture clock every flop, as for the gates of the RTL.

2. What covers it
=================

* Equivalence: the placed netlist against the RTL, EQUIVALENT (``make
  equivalence-part``), with the synthesis hints, the gates read as enables,
  and ``scan_en`` and ``test_mode`` held at 0. Held at 0 is the functional
  mode: with ``test_mode`` free the same job is NOT-EQUIVALENT (first at
  ``pk_drops[6]``), since ``test_mode`` opens every new gate. That mode is
  covered by the scan shift simulation of the own checks, not by this
  proof.
* Bench: all ten tests pass on the changed RTL (``make bench``), and the
  sign-off command's bench, coverage and mutant checks pass at the
  partition (section 4).
* Sign-off's own equivalence (``equiv``) and RTL (``rtl``) checks pass at
  the partition.

3. The ``test_mode`` tree
=========================

The new gates take the ``test_mode`` net from 258 to 587 loads, and its
repair tree from 51 to 122 buffers. The first routed layout failed the
electrical check on two pins of that tree (``load_slew5701/X`` 1.004 ns and
``load_slew5702/A`` 1.096 ns, against 1 ns): a buffer at the double drive
fed a routed net of 1,276 um, whose route goes round the SRAM stack. The
flow had not seen it, for two reasons that the router's timer shows on the
same layout:

* Under case analysis the timer gives a constant net no slew at all
  (0.000 ns at ``load_slew5701/X``); with the case value lifted it reads
  1.006 ns, as sign-off does.
* The repair works on estimated wires, which miss the detour.

The routed repair (``flow/scripts/eco_hold.tcl``) now lifts the ports'
case values, reads each net's worst pin slew on the extracted layout, gives
each buffer that drives a pin over 0.9 ns (``ECO_SLEW_LIMIT`` less
``ECO_SLEW_MARGIN`` percent) the next drive up, for up to four rounds, and
then sets the case values again. Other drivers over the line are printed
and left to the repair. On this layout it resized two buffers at the
partition (``load_slew5701`` to ``sg13g2_buf_4``, 1.098 ns before) and one at
the top, where two other drivers (an ``o21ai_1`` at 0.914 ns and a flop at
0.902 ns) were listed and met the limit after the repair:

.. code-block:: text

   eco_hold.tcl: slews read with the case values of scan_en test_mode lifted
   eco_hold.tcl: round 1, load_slew5701 sg13g2_buf_2 to sg13g2_buf_4 (worst pin slew 1.098 ns)
   eco_hold.tcl: round 1, rebuffer18560 sg13g2_buf_1 to sg13g2_buf_2 (worst pin slew 0.950 ns)
   eco_hold.tcl: 2 buffers resized for slew on the extracted layout, 0 drivers still over 0.900 ns
   eco_hold.tcl: after, 0 drivers with a pin over 0.900 ns of slew

4. Results
==========

Partition, by the sign-off command (every check of ``signoff/hist_part.toml``
on this layout, figures of its report). All checks passed but two: the
die area goal (2,358,700 um2 against 2,345,000 um2, section 5) and the
record, whose figures had moved on purpose.

====================================  ================  ================
Figure                                Release 1.0.1     This run
====================================  ================  ================
Power, bench workload, typical        30.787 mW         21.462 mW
Setup, slow corner                    +0.577 ns         +0.270 ns
Hold, fast corner                     +0.069 ns         +0.102 ns
Electrical                            pass              pass (19 items)
Cells, fill aside (routed DEF)        48,634            49,080
Cell area without SRAMs               858,229 um2       870,494 um2
====================================  ================  ================

The power falls in the four units that the change reaches, by class of
the partition's power table (``scripts/cell_origins.py`` on the sign-off
power check's instances):

====================  ==============  ==========
Unit                  Release 1.0.1   This run
====================  ==============  ==========
merge                 4.099 mW        0.780 mW
slot selection        3.725 mW        1.189 mW
bin unit              2.992 mW        1.580 mW
lane input            2.486 mW        0.361 mW
registers, all units  21.498 mW       12.893 mW
clock tree, all       8.490 mW        7.791 mW
total                 30.787 mW       21.462 mW
====================  ==============  ==========

The cell area rises by 12,265 um2: 330 clock gates (10,179 um2) and a
larger clock tree (212 more cells, 3,428 um2), less some logic.

Top (``--only power,clocks,slack,electrical``): setup +0.564 ns (``func``)
and +0.1025 ns (``shift``, ``scan_en`` to ``u_ahb_bridge.hs_addr[6]``), hold
+0.097 ns, clocks and electrical pass; the top's own power is 15.48 mW, so
the block takes about 15.48 + 4 x 21.46 = 101.3 mW (the release run gives
the figure that counts, run release_1_1).

The staging and the banks (5.5 and 6.6 mW) are now the largest units; their
registers already load only when written, so a further saving there would
have to come from the clock tree or from the registers' own power.

5. What followed
================

* The outline. The floorplan draws the partition's outline from the
  synthesized area; the clock gates made it four rows taller, over the
  specification's die area goal. The floorplan now gives up front rows
  until the die meets the goal, which returns the outline of release 1.0.1
  (utilization 50.9 %).
* The partition pins' tree. On the next top layout the routed repair chose
  a weaker root drive for balance, which broke the clock slew limit
  (0.60 ns against 0.4 ns) and left the flow's ``shift`` report at
  -0.177 ns. The clock gates make the partition's own leaf arrival about
  0.26 ns later, more than drive alone can match within the slew limit:
  the tree now takes buffer stages ahead of its root, at the clock tree
  stage and again in the routed repair, and the repair picks root and
  pair drives only within the clock slew limit.
* A unit bench of the bin unit (``tests/unit/bin_unit_tb.sv``), for the
  top's new surviving mutant of the range test.

Release 1.1 was built from these (run release_1_1), where the figures that
count are recorded.
