.. ----------------------------------------------------------------------------
.. size_record.rst : measured cells of both levels against the estimate
.. ----------------------------------------------------------------------------

========================================================
Run size_record: cells by unit, from synthesis to layout
========================================================

The specification estimated 18,000 cells for each partition and 14,000 for
the top's own logic, about 86,000 in the block (32,000 unique). Both levels
were synthesized again from the RTL of commit d038d54 with the flow's
synthesis script, which now also writes the cells, registers and area of
each unit. The netlists are identical, byte for byte, to those of the
signed-off layouts. Those layouts (run top_closure, whose partition is the
layout of run signoff_first rebuilt unchanged) were counted by the origin of
each cell. The design was not changed to approach the estimate.

Summary
=======

The estimate, the sign-off figures and the measured cells of run
size_record are compared in the following table. Cells are standard cells,
with the SRAMs and the partitions counted apart. Placed is the layout after
detailed placement, and final is the routed layout without its fill cells.

=========  ========  ============  ==========  ========  ========  ==========
Level      Estimate  Sign-off (1)  Synthesis   Placed    Final     Final area
=========  ========  ============  ==========  ========  ========  ==========
hist_part  18,000    36,000        38,417      46,122    48,533    854,347
hist_top   14,000    28,000        12,230      19,025    22,641    378,580
Block      86,000                  165,898     203,513   216,773
=========  ========  ============  ==========  ========  ========  ==========

(1) The planned cells in the sign-off limits. The size check passes a
synthesized netlist of up to 1.5 times this figure, buffers and ties aside
(54,000 and 42,000). The netlists hold 36,060 and 11,314 such cells.

The final areas are in um2 and equal those recorded for the partition in
run signoff_first and for the top in run top_closure. The partition is 2.1
times its estimate after synthesis and 2.7 times in its final layout. The
top's own logic stays within its estimate after synthesis and exceeds it by
62% in the final layout.

Partition by unit
=================

The netlist is flat. Only registers, clock gates and SRAMs keep their
instance path, so the other 30,727 cells are counted with the unit whose
registers they load most. A cell that loads only ports is counted with the
unit whose registers drive it most. The synthesized partition is given by
unit in the following table, in the order of the unit list of the
Pieris-HIST specification (section 3.1). Area is the Liberty area in um2.

======================================  =========  ======  =========  =========
Unit                                    Instances  Cells   Registers  Area
======================================  =========  ======  =========  =========
Lane input, with the time shift         1          3,090   423        46,124
Slot filter                             1          30      9          633
Mask and count                          1          6,305   2,208      149,991
Slot selection, with the valid shift    4          2,730   628        50,439
Bin unit                                32         4,144   480        59,986
Window table                            1          1,721   780        48,556
Merge                                   4          3,619   672        61,316
Staging                                 4          11,839  856        146,270
Bank, standard cells                    4          2,408   944        60,057
Sweep port                              1          447     106        8,579
Drop counters                           1          1,479   176        20,674
Count flush                             1          460     44         6,427
Issue control                           1          7       3          187
Applied configuration and ties          1          138     104        5,338
Standard cells                                     38,417  7,433      664,578
SRAMs                                   4          4                  602,601
Total                                              38,421  7,433      1,267,178
======================================  =========  ======  =========  =========

Region alignment has no registers. Its shift of the times is counted with
the lane input registers that it feeds, and its shift of the valid lanes
with the slot selection. The lines of the per-unit report for the two
largest units and for the whole partition read as follows.

.. code-block:: text

   unit                    cells  registers           area   traced
   u_mask_count             6305       2208     149991.005     3904
   u_staging               11839        856     146270.161    10983
   total                   38421       7433    1267178.086    30727

Top by unit
===========

The top's own cells are counted in the same way, with the partitions' pins
treated as ports. The synthesized top is given by unit in the following
table.

======================================  =========  ======  =========  =========
Unit                                    Instances  Cells   Registers  Area
======================================  =========  ======  =========  =========
Reset synchroniser                      1          2       2          98
Frame control                           1          159     57         3,821
Statistics, standard cells              4          3,217   812        60,796
Peak search                             1          3,584   810        64,194
Rebalance                               1          369     64         5,838
Link FIFO                               1          2,407   1,102      67,073
Register block                          1          1,556   353        27,983
AHB bridge                              1          334     89         6,417
Performance counters                    1          579     151        11,222
Top level                               1          23      1          223
Standard cells                                     12,230  3,441      247,666
SRAMs                                   4          4                  602,601
Partitions                              4          4                  8,281,682
Total                                              12,238  3,441      9,131,949
======================================  =========  ======  =========  =========

From synthesis to layout
========================

The layout removes the 2,355 buffers of synthesis and about 500 other cells,
and adds repair buffers, tie cells, port buffers, hold cells, the clock tree
and antenna diodes. The kit has no tap cells. The cells of each layout are
given by origin in the following table.

=============================  =========  =========  =========  =========
Origin                         hist_part  hist_part  hist_top   hist_top
                               placed     final      placed     final
=============================  =========  =========  =========  =========
Synthesized, registers         7,433      7,433      3,441      3,441
Synthesized, other cells       28,141     28,117     7,843      7,819
Tie cells                      1,638      1,638      1,262      1,262
Port buffers                   583        582        2,109      2,103
Repair buffers                 8,146      8,624      3,834      3,930
Hold cells                     181        494        536        808
Clock tree                     0          1,602      0          563
Antenna diodes                 0          43         0          2,715
Cells                          46,122     48,533     19,025     22,641
Area (um2)                     833,592    854,347    354,708    378,580
Fill cells, not counted        0          63,682     0          55,615
=============================  =========  =========  =========  =========

Synthesis maps the registers to plain flip-flops of 49 um2, and the layout
swaps in scan flip-flops of 63.5 um2, which is 108,000 um2 of the
partition's growth. Synthesis drives every tied pin from one tie cell, and
the layout places a tie cell beside each tied pin or small group of pins.

Where the difference lies
=========================

The estimate counted 5,000 scan flip-flops and 13,000 other cells of about
10 um2 per partition (Pieris-HIST specification, section 9.1). The
partition has 7,433 registers. The mask and count unit holds 2,208 of them,
2,176 in its 128 counts of 15 bits and its two mask sets of 128 bits. The
banks hold 944, the staging 856 and the window table 780, 768 of them in
its 64 windows of 12 bits.

The other cells number 30,984 against 13,000, at 9.7 um2 on average, so the
difference lies in their number and not in their size. The staging alone
has 10,983 of them at the smallest depth of four entries per bank. In each
bank it compares the eight word updates of a slot with every entry, then
adds, allocates in order and counts drops in the same cycle. The masks and
counts (4,097 with 193 clock gates), the bin units (3,664), the merge
(2,947), the lane input with the shift of the times (2,667) and the slot
selection (2,102) hold most of the rest.

The layout then adds 10,116 cells net to the partition. The repair buffers
(8,624) are the largest share. The top's own logic grows from 12,230 to
22,641 cells. Its antenna diodes (2,715, of which 2,653 stand at the
partitions' pins), repair buffers (3,930) and port buffers (2,103, most of
them the lane buffers) make up most of the growth.

Check of the attribution
========================

Both levels were also synthesized with every module kept, for this
comparison only, which gave 39,816 and 12,595 cells with the macros (1,395
and 357 more than the flat netlists). At the top every unit of more than
300 cells agrees with the table above within 6%. In the partition the
staging, the banks, the masks and counts, the bin units and the drop
counters agree within 10%, and the merge within 14%. The read multiplexers
of the window table and of the pixel counts are counted with the units that
register their outputs (slot selection and count flush), which gives the
window table 1,721 cells against 2,512 kept and the count flush 460 against
63 kept.

Not checked
===========

* The cells added in the layout were not split by unit.
* The estimate itself was not revised here.
* No layout was rebuilt. The counts are of the layouts of run top_closure,
  built from the synthesized netlists that this run reproduced, and every
  synthesized register was found by name in them.
