.. ----------------------------------------------------------------------------
.. eco_hot.rst : run eco_hot, ECO 1 on trial bases before the release
.. ----------------------------------------------------------------------------

=======================================================
Run eco_hot: ECO 1 (hot-pixel interrupt) on trial bases
=======================================================

ECO 1 (specification, section 13.1) was written and run on the trial bases
of run spares, on 25 December 2026 from 08:20 to 09:40 UTC, and then twice
on the base of the release build (run release_1_2). Each round read
the base top's routed database, joined spare cells, routed the changed
nets, ran the base's final steps and, from the third round on, parts of the
ECO's sign-off.

Bench
=====

The new test ``+test=hot_irq`` and the patches of the bench, the model and
one case are in ``eco/``. The test was written from the change request,
apart from the RTL patch, and ``scripts/eco_bench.sh`` runs it on a
patched copy. On the base RTL it fails, as it must::

    test=hot_irq       FAIL    3.2 s  BENCH FAIL test=hot_irq cycle=34389 time=299043190: band 4,
    partition 1 odd column at HOT_LIMIT: IRQ_STATUS bit 4 (hot) is 0, expected 1 (IRQ_STATUS 00000001)

On the patched RTL it passes in 6.0 s, and the full set of ten tests passes
in 41.6 s. The case ``saturation`` reads IRQ_STATUS, so its expected word
changes from ``00000009`` to ``00000019`` in the patched copy. Ten wrong
variants of the patched RTL were each caught by the test: a dropped
subframe that sets the bit, a clear that is ignored, an enable that is not
applied, the limit off by one either way, one partition or one column
only, a software write that sets the bit, IRQ_ENABLE read as bits 3:0, and
the bit kept through ``rst_n``.

Rounds
======

The rounds and what each showed are given in the following table.

=====  ===================================================  ==========================================
Round  ECO as run                                           Result
=====  ===================================================  ==========================================
e1     Taps by the synthesized names of the release 1.1.1   Stopped: ``_09988_`` was a nor2 in the new
       netlist                                              base, since synthesis of the top follows
                                                            the partition's views
e2     Decodes found by their function                      Routed in 3 s, both modes met, 165
       (``flow/scripts/eco_taps.py``)                       connections, 109 nets
e3     Sign-off of e2                                       electrical: 5 pins over the fanout limit
                                                            (``rstbuf_0_61/X`` 10); frozen: the start
                                                            database was unreadable; the rest stopped
                                                            at the base's name clash (run spares)
e4     Base nets taken from a copy of their buffer tree     electrical: 2 pins over the slew limit
       with room                                            (``spare_g02_nor2_0/B`` 1.011 ns)
e5     Groups of the register block kept together, the      electrical passes
       three longest nets through free buf_4 cells
e6     e5 on a base with the tie nets renamed, sign-off     equiv, rtl, gatesim, parasitics pass;
       of equiv, rtl, frozen, gatesim, parasitics           frozen: cells 0 added, removed, moved and
                                                            resized, 113 nets routed again, base
                                                            layers, pins, outline and clock tree kept;
                                                            the listed layers all changed
=====  ===================================================  ==========================================

The release
===========

The first ECO of the release build (run release_1_2) used one group per
statistics unit, as in e2 to e6, and its sign-off failed the electrical
check with 24 pins over the slew limit at the slow corner::

    fail slew/func/slow_1p08V_125C: 24 pins over; worst spare_g26_nand2_0/A 1.7 ns (at most 1),
    load_slew5987/A 1.67 ns (at most 1)

The statistics unit's port B registers lie along its SRAM, from
``write_mask[15]`` at x = 665 um to ``access_done`` at x = 2,084 um for
unit 0, and the group beside ``write_enable`` took the mask register's Q,
which the placement repair had buffered for its far loads, over about
1 mm. Each unit now takes a group among its mask and data registers for
the mask term, which its buf_4 sends on, and a group between
``write_enable`` and ``access_done`` for the flag. The ECO's final report
now stops on a pin over the slew or capacitance limit (not on fanout,
which its timer counts with antenna diodes, so the base's reset buffers
read 9 of 8 there and pass sign-off). The second ECO of the release
uses 11 groups and routes 132 nets, and its report reads::

    report_routed.tcl: no pin over the slew or capacitance limit
    report_routed.tcl: eco paths, setup slow: into the ECO's registers 1.636 ns, from them 6.406 ns
    report_routed.tcl: eco paths, hold fast: into the ECO's registers 0.161 ns, from them 0.161 ns

Decodes by function
===================

The register block's decodes have no name that survives synthesis. The
ECO writes the base netlist and simulates it over 1,024 vectors with every
register and input free, and takes as tap a net equal to the wanted
function. ``access_complete`` is ``hs_ack``'s next state with ``hs_ack``
held low, from a net that also keeps its value with ``hs_ack`` held high,
so that ``hs_ack``'s own next state is not taken. The address decodes are
simulated on addresses near IRQ_STATUS and IRQ_ENABLE, since random
addresses made a 10-bit decode true in one vector of 1,024 and a partial
decode passed. A second run with other values checks every tap. On the e6
base it found::

    eco_taps.py: access_complete _01311_
    eco_taps.py: read_status _01192_
    eco_taps.py: read_enable _01298_
    eco_taps.py: write_status _02226_
    eco_taps.py: write_enable_n _02191_

Fanout and slew
===============

The taps add loads to base nets. In e3 the reset net of the register block
reached 10 pins and a decode 9, against the library's limit of 8. The ECO
now walks each base net up through its buffers to the driver and down
through all its buffers, and takes the copy nearest the spare with a pin
to spare. In e4 the register block's third group lay 240 um from the
others, and a nor2_1 drove a net of that length at 1.011 ns. The groups of
the register block are now taken round the first one, and the three
longest new nets of spare gates are driven through the free buf_4 of a
used group::

    eco_hot.tcl: eco_hot_level_next_n spans 402 um, driven through spare_g27_buf_0
    eco_hot.tcl: eco_hot_enable spans 399 um, driven through spare_g16_buf_0
    eco_hot.tcl: eco_hot_read_enable spans 398 um, driven through spare_g12_buf_0

Frozen layers
=============

Sign-off's frozen check holds the wires, vias and fill of the layers that
the configuration lists. The e6 configuration listed Metal1 to Metal5 and
their vias, and the check found changes on each, from 38 on Metal5 to 112
on Metal2, all on the ECO's nets. The ECO changes those nine masks, so the
configuration now lists the layers that must stay, TopVia1, TopMetal1,
TopVia2 and TopMetal2.

What was not checked
====================

The rounds ran on trial bases, so their timing figures are not the
release's. The coverage that the test patterns of the ECO'd block lose,
with six registers off the scan chains, was not measured. A read of
STAT_DATA that completes on flush beat 0 is kept out of the flag only
because ``gap_start`` is part of the statistics unit's busy term, which
leaves one cycle of margin; no test drives that cycle.
