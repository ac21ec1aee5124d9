.. ----------------------------------------------------------------------------
.. clock_trunks.rst : run clock_trunks, clock trunks on Metal4 and Metal5
.. ----------------------------------------------------------------------------

====================================================
Run clock_trunks: every clock trunk on Metal4/Metal5
====================================================

The specification's clock-net rule puts every clock net above the leaf
level (the partition pin nets, the tree, and a clock gate's output into its
own buffers) on Metal4 or Metal5 at double width and double spacing, with
4 um of pin access and taper at each pin. A leaf net drives the clock pin
of a register, a clock gate or an SRAM. On the layouts of runs
signoff_first and top_closure the check (``make clock-nets-part``,
``make clock-nets-top``) listed 364 exceptions on 541 trunk nets in the
partition and 28 on 135 at the top.

Causes and fixes
================

**Short trunks without an upper-layer wire** (196 in the partition, 15 at
the top). Of the partition's 257 clock gates, 64 drive their registers
directly, so their outputs are already leaf nets. The other 193 gate 12,
15 or 128 registers, more than the fanout limit of 8 lets one gate drive,
and drive an inverter pair of the tree. Their output net lies within one
global-route cell, and ``set_routing_layers -clock`` only steers nets that
the global router routes across cells, so these nets were routed locally
on Metal2 and Metal3. Each trunk net now gets its own Metal4-Metal5 range
through the router's per-net layer command, set by
``constraints/clock_ndr.tcl``. With it the router climbs to Metal4 even
on a net of a few microns. The tree builder's option to copy clock gates
was tried as well. It made no copy here, the layout came out identical,
and the option was dropped.

**Trunk segments over 4 um on Metal2 or Metal3** (167 in the partition,
13 at the top). The clock layer range was set only in the global-route
session. Antenna repair in the detailed-route session and the ECO's
incremental route started from it without any layer range for clock
nets. ``flow/scripts/route_layers.tcl`` now gives the signal and clock
ranges and the per-net trunk ranges before global routing, before
detailed routing and inside the ECO, before its incremental route. The
same change cleared these segments together with the short trunks, so
the step that placed each one was not isolated.

**A trunk net without the rule** (``clknet_own17458``). This net was made
by the ECO's repair after the rule had been assigned. ``clock_ndr.tcl``
now runs inside the ECO, so nets made there get the rule and the range.

**A tapered jog at the partition's clock pin.** With the layer ranges in
place, one exception was left: a 4.15 um narrow Metal5 jog between the
clk pin and the wide trunk, because the tree builder placed the root
buffer 2.7 um to the side of the pin. ``flow/scripts/clock_root.tcl`` now
moves the root buffer so that its input lies straight below the pin.

Results
=======

The clock nets by class, before and after, are given in the following
table. The figures after are from run closure.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
hist_part, partition pin net                1                1
hist_part, tree nets                        347              324
hist_part, clock-gate outputs into buffers  193              194
hist_part, leaf nets                        1,319            1,212
hist_part, exceptions                       364              0
hist_part, insertion delay, slow (ns)       1.534            1.579
hist_part, skew at the registers (ns)       0.212            0.212
hist_part, clock power (mW)                 7.78             8.49
hist_top, trunk nets                        135              144
hist_top, of them clock-gate outputs        16               16
hist_top, leaf nets                         (not read)       445
hist_top, exceptions                        28               0
hist_top, clk arrival, own registers (ns)   2.168            2.308
hist_top, skew at own registers (ns)        0.210            0.204
hist_top, clock power (mW)                  3.81             3.77
Block, all clk sinks, insertion / skew      2.307 / 0.284    2.390 / 0.394
==========================================  ===============  ===============

The partition's figures before are from run signoff_first and the top's
from run top_closure. Insertion delay, skew and clock power are sign-off's
figures, and the block's figures come from the flat timing check. The partition's clock power rose by
0.71 mW because the short trunks now carry vias up to Metal4 and wide
wire.

Weaknesses
==========

The router tapers a wide wire near a pin on its own judgement. In one
intermediate run it left an 8.7 um narrow Metal5 piece beside a tree
buffer, which the check listed. It did not recur once the reset tree was
built after the clock tree (run reset_tree), but only the check guards
against it.
