.. ----------------------------------------------------------------------------
.. signoff_first.rst : first full sign-off runs of both levels
.. ----------------------------------------------------------------------------

==========================================
Run signoff_first: sign-off of both levels
==========================================

The layouts of run route_first were signed off with ``signoff run
signoff/hist_part.toml`` and then ``signoff run signoff/hist_top.toml``, in
both modes and at the slow, typical and fast corners, with the kit's main
deck (its extra rules left out, as a release run does above 10,000 cells).
The partition's first runs failed three checks, which were mended in the
flow and the configuration before the run recorded below.

Partition
=========

The first two runs gave the following failures.

===========  =================================================  ==================================
Check        Finding                                            Fix
===========  =================================================  ==================================
slack        -0.248 ns at the slow corner in the staging,       setup margin of 0.3 ns in the
             sign-off's 12% more capacitance than the           flow's repairs and the ECO
             nominal extraction
crossings    ``rst_n`` listed as an asynchronous reset, but     entry removed: the partition's
             the partition has no synchroniser of its own       reset is a timed synchronous input
rtl          243 registers differ and 62 are undecided, where   listed under ``[[retimed]]``; the
             synthesis used states that reset never reaches     equivalence check proves them
mutants      65% in control logic (13 of 20)                    survivors answered by new checks
                                                                in the bench)
===========  =================================================  ==================================

The third run, on commit ce9b70e with ``--record``, ended
``SIGNOFF PASS hist_part: 28 passed``. Its main figures are given in the
following table.

===============================  ==============================  =================
Figure                           Value                           Limit
===============================  ==============================  =================
Setup slack, slow corner         +0.268 ns                       0
Hold slack, fast corner          +0.068 ns                       0
Clock latency, slow corner       1.534 ns                        2.7 ns
Clock skew, slow corner          0.212 ns                        0.3 ns
Cells after synthesis            38,417 (36,060 logic)           1.5 x 36,000
Placed cells                     48,533
Cell area                        854,347 um2
Utilisation, core less SRAMs     48.4%                           50%
Die                              935.52 x 2562.84 um
Power, workload                  30.07 mW (clock 7.78 mW)
Static IR drop, own grid         0.068% (0.81 mV)                1.5%
DRC, LVS, antenna, router        0, clean, 0, 0
Coverage, lines and branches     100%, 100%                      90%
Mutants, all and control         96.7%, 95%                      85%, 70%
Bench runs, simulator time       73.6 s                          40 s (note)
===============================  ==============================  =================

The utilisation is the cell area over the core less the four SRAMs
(854,347 / (2,365,985 - 602,601)); sign-off's own figure, 61.6%, counts the
SRAMs as used area. The IR drop is fed at the partition's TopMetal1 pins,
so the top's share comes on top of it.

Top
===

The first run of the top failed four checks: ``structure`` (the unread
inputs ``haddr[1:0]`` and ``htrans[0]``, now listed under ``[[allow]]`` as the
interface specification states), ``rtl`` (``hresetn`` was described as a
synchronous reset, though it drives the ``hclk`` flops' asynchronous resets),
``lvs`` (the partition had no passing run yet) and ``mutants`` (83.3%, 25 of
30). The run after the fixes and the new bench checks, on commit 82f9a3e with
``--record``, ended ``SIGNOFF PASS hist_top: 30 passed``. Its main figures
are given in the following table.

===============================  ==============================  =================
Figure                           Value                           Limit
===============================  ==============================  =================
Setup slack, slow corner         +0.072 ns                       0
Hold slack, fast corner          +0.052 ns                       0
Clock latency, slow corner       2.406 ns (own registers)
Clock skew, slow corner          0.426 ns (own registers)
Cells after synthesis            12,230 (11,314 logic)           1.5 x 28,000
Cells of all levels              155,554 logic cells
Placed cells                     22,914
Die                              3892.32 x 2986.20 um
Power, workload                  135.65 mW (partitions 120.32)
Static IR drop, own grid         0.083% (0.99 mV)                1.5%
DRC, LVS, antenna, router        0, clean, 0, 0
Coverage, lines and branches     100%, 100%                      90%
Mutants, all and control         86.7%, 95%                      85%, 70%
Bench runs, simulator time       60.0 s                          40 s (note)
===============================  ==============================  =================

RTL freeze
==========

Both signed-off layouts were built from the RTL of commit d038d54, the last
commit that changed ``rtl/``. The RTL is frozen at that commit: a later
change needs a reason from a report, a review or a failing test, and a
record here.

Staging depth
=============

The partition is built with four staging entries per bank, the smallest
depth, which gives the 38,417 cells above, nearest the planned size. At that
depth the workload run drops nothing: its 400 back-to-back slots gave 6,400
bank updates (``band 0: 400 slots, 6400 updates, gap 8219 cycles``), 16 a
slot, so no update was dropped in staging.

Project's own checks
====================

The project's own scripts were run on the signed-off layouts with ``make
own-checks``; each was seen to fail on a bad input first (``make
own-checks-self-test``). Their results are given in the following table.

==========================  =======================================================  ======
Check                       Result                                                   Passed
==========================  =======================================================  ======
Reset X check               3 seeds, no control output unknown after reset           yes
Scan shift, partition       32 chains, 7,433 flops, longest 233                      yes
Scan shift, top             144 chains, 33,173 flops, longest 240, clk and hclk      yes
                            apart
Flat timing                 clk insertion 2.027 to 2.590 ns, skew 0.562 ns (slow);   no
                            0.853 to 1.283 ns, 0.430 ns (fast); the partition pins
                            0.294 ns apart (slow), against 0.1 ns
Clock nets, partition       364 exceptions on 541 nets above the leaf level          no
Clock nets, top             43 exceptions on 148 nets above the leaf level           no
Targets                     utilisation 48.4%, channels 29.76 um, chains 233 and     yes
                            240, IR drop summed 0.151% (VDD) and 0.126% (VSS)
==========================  =======================================================  ======

Two fixes were made to the own scripts on the way. The flat timing script
counted an SRAM's unused write-port outputs and the unread inputs as drivers
without parasitics (643 of them); it now counts only drivers with loads.
Its clock latency was read with a pattern that Tcl takes as greedy, which
returned the ``hclk`` figures for ``clk``; it now reads each clock's own
section. The clock-net script now counts a net that drives a clock gate as a
leaf net, as the router does, and accepts up to 4 um of pin access and taper
at each pin.

Not met or not run
==================

* The four partition clock pins arrive 0.294 ns apart, against 0.1 ns. The
  block's insertion and skew limits are met.
* 364 clock-net exceptions in the partition and 43 in the top, mostly short
  nets from a clock gate into its own buffers, which the router keeps on
  Metal2 and Metal3.

* The bench runs take 73.6 s of simulator time together, over the 40 s
  that the testbench rules set; sign-off passes with a note.
* The kit's extra DRC rules and the density rules were not run.
