.. ----------------------------------------------------------------------------
.. reset_tree.rst : run reset_tree, the planned reset distribution
.. ----------------------------------------------------------------------------

==========================================
Run reset_tree: planned reset distribution
==========================================

``rst_n`` of the partition reaches 3,991 register reset pins, and the
top's synchronized reset reaches 936 of the top's own registers and the
four partition pins. Left to repair, both nets became chains of slew
buffers. On the partition of run signoff_first a reset pin sat up to 21
buffers below the port, and the worst recovery path ran through 18 of
them at sign-off.

Fix
===

``flow/scripts/reset_tree.tcl`` runs after the clock tree, when the
registers stand where they stay. It takes repair's buffers off the reset
net (727 in the partition, 177 at the top), groups the reset pins by
place, eight to a buffer at the group's centre, and groups those buffers
again, until eight loads or fewer remain. The levels are
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_16``. The partition's
tree starts behind the port's input buffer. The top's starts at the
synchronizer's output multiplexer, found from the reset pin of
``u_part0``. The tree's cells and nets are kept from repair, which may
still buffer the long net above the tree.

Two earlier forms were tried and dropped:

* A tree built after global placement and left to repair. Repair rebuilt
  it (1,755 buffers, up to 24 deep), and its area took utilization to
  51.5 %.
* The same tree with its two lower levels kept from repair. Cells moved
  by later repair stretched the kept leaf nets (slews up to 1.11 ns at
  reset pins), and the run missed setup by 0.31 ns.

Results
=======

The worst recovery and removal slack of the functional mode, per level
and corner, is given in the following table (ns, sign-off's figures).

=========  ======  ==============  =============  ==============  =============
Level      Corner  Recovery, old   Removal, old   Recovery, new   Removal, new
=========  ======  ==============  =============  ==============  =============
hist_part  slow    +0.926          +0.805         +1.277          +1.636
hist_part  fast    +3.245          +0.247         +3.411          +0.646
hist_top   slow    +1.909          +0.932         +5.461          +0.709
hist_top   fast    +5.852          +0.337         +7.188          +0.245
=========  ======  ==============  =============  ==============  =============

The old figures are from runs signoff_first (partition) and top_closure
(top), the new from run closure. The partition's reset input arrives
3.5 ns after the clock edge by its port budget, so most of its recovery
time is spent outside.

The structure of the new trees is given in the following table.

=========  =====================  =======================================
Level      Buffers on the net     Depth below the root, in buffers
=========  =====================  =======================================
hist_part  593 (570 of the tree)  11 to 20, of which 3 are the tree
hist_top   139 (135 of the tree)  3 for 515 loads, 7 for 429
=========  =====================  =======================================

Weaknesses
==========

Repair still strings 8 to 17 buffers on the partition's net above the
tree, which spans the 2.5 mm of the partition from the north pin. That
net is on the lower metal layers. A planned spine on Metal4 and Metal5
would shorten it and was not built. At the top, the diodes beside the
partitions' reset pins give four leaf nets a ninth load. Sign-off does
not count antenna diodes against the fanout limit, but the flow's own
report lists them.
