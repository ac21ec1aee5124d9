.. ----------------------------------------------------------------------------
.. gap_end.rst : run gap_end, configuration applied at the gap-end edge
.. ----------------------------------------------------------------------------

=======================================================
Run gap_end: slots sampled at the gap end and the next edge
=======================================================

CONFIG is applied to ``cfg_shape_w``, ``cfg_shape_h``, ``cfg_roi_col`` and
``cfg_bin_width`` at the gap-end edge e, where ``pix_open`` rises, and a
front end that presents slots through the gap has its slots sampled at e
and e+1 accepted (interface specification, sections 2.2, 6.1 and 8). The
partition of release 1.2 mapped both of those slots with the old
configuration. The bench run ``+test=gap_end`` changes the height and the
bin width at two gap ends with a slot in every cycle, and on the RTL of
release 1.2 (commit 87100f2) it stops at the first record of band 5::

    test=gap_end       FAIL    1.8 s  BENCH FAIL test=gap_end cycle=17324 time=150645156: record 92:
      expected 6800000000cc0001 peak{band 5 part 0 mp 0 rank 0 frame 0 time 204 count 1 zero 0},
      seen 68000000001c0001 peak{band 5 part 0 mp 0 rank 0 frame 0 time 28 count 1 zero 0}

Cause
=====

The partition took the configuration as static. It copied ``cfg_*`` into
registers on entry, registered the slot selection's shape decodes (``pick``,
``tall``, ``middle``) and the bin units' width and height codes again from
those copies, and shifted the times to the region ahead of the lane input
registers with the copied region column. The slot sampled at e therefore
met the old region column at the pins, the old shape in the slot stage and
the old bin width and height in the bin units; the slot sampled at e+1
still met the old decodes and codes. From e+2 on every stage was right.

Fix
===

Commit a4e50f2 registers the lanes as they arrive and moves the region
shift of the times into the slot stage, beside that of the valid lanes,
both from ``cfg_roi_col`` at the pins. The slot selection decodes the
shape from the pins without registers. The bin units register the width
and height once from the pins, which is early enough for a slot that
reaches them after edge e+1, and the merge and the sweep share one height
register per bank. Latency, rates and ports are unchanged. The
specification's pipeline table (section 3.2) says where each stage takes
the configuration.

The partition bench ``tests/unit/part_gap_end_tb.sv`` (``make
unit-gap-end``) drives the partition's ports directly. It changes the
height in both directions, the bin width, the region column and the masks
at e, puts slots at e and at e+1, and checks ``pix_issue`` in every cycle,
every sweep result and every flush beat against expectations worked out
from the specifications, with a control slot at e+12 in each round. On the
RTL of release 1.2 it fails 25 of 45,437 checks, the first in the round of
the height change::

    FAIL round a: pix_issue for the cycle after edge e+5, got 1111 want 0101

Results
=======

The figures before and after the fix are given in the following table.
The bench figures are from ``make bench`` and ``make unit-gap-end``; the
synthesis figures are the synthesis's own estimate; the flow's figures are
those of run release_1_3.

========================================  ===================  ===================
Figure                                    Release 1.2 RTL      Commit a4e50f2
========================================  ===================  ===================
``+test=gap_end``                         FAIL (record 92)     PASS
Other bench runs (10)                     PASS                 PASS
``make unit-gap-end``                     FAIL (25 checks)     PASS
Updates per cycle / latency               16 / 9               16 / 9
Partition registers (synthesis)           7,433                7,265
Partition area with SRAMs (synthesis)     1,272,451 um2        1,268,039 um2
Slot selection / lane input (synthesis)   50,222 / 46,289 um2  69,350 / 20,731 um2
Worst setup, synthesis estimate           -0.356 ns (staging)  -0.165 ns (slot
                                                               selection, from
                                                               ``cfg_shape_h``)
Worst setup, placed partition (flow)      -                    +0.369 ns (SRAM
                                                               read data)
Worst setup from ``cfg_*``, routed        -                    +2.46 ns (to
partition                                                      ``slot_time``)
========================================  ===================  ===================

The new paths run from ``cfg_shape_h`` and ``cfg_roi_col`` at the
partition's pins through the shape decode and the region shift to the slot
registers. They lead the synthesis's estimate, which has no repair, and
the placement repair closes them; from placement on the binding paths are
the SRAM read paths again. The routed figure is from sta on the hand-off
netlist and slow-corner SPEF of run release_1_3, with the partition's
``func`` constraints and the grade.
