.. ----------------------------------------------------------------------------
.. power_recovery.rst : where the partition's area and power go, and the first
.. recovery trials
.. ----------------------------------------------------------------------------

=====================================================================
Run power_recovery: cells and power by cause, and the recovery trials
=====================================================================

This run measures where the partition's cell area and power go, and tries
the first remedies. It does not change the signed-off block: the design on
main is still release 1.0.1, and none of the trials below is signed off.

1. Breakdown of the release 1.0.1 partition
===========================================

The layout was rebuilt with ``make final-top THREADS=8`` from commit
4632bf0, whose design files equal those of release 1.0.1 (commit 658efb3);
the partition's flow report gives the same slacks as run release_1_0_1
(setup +0.567 ns, hold +0.070 ns). The cells come from the routed DEF
through ``scripts/netlist_dump.tcl``. Power comes from the sign-off
command's power check (``signoff run signoff/hist_part.toml --only power``),
which gave 30.787 mW, as in release 1.0.1; its table of instances is split
by ``scripts/cell_origins.py``, which also names the rule behind each
repair buffer by the prefix that the placement repair gives it, and traces
each buffer to the net that called for it. The script refuses a line that
it cannot read (``--self-test`` shows it). Its output on this layout
follows.

.. code-block:: text

   Cells by origin

   ================================  ======  ==========
   Origin                            Cells   Area (um2)
   ================================  ======  ==========
   SRAM                              4       602,601   
   fill                              58,305  556,313   
   register                          7,433   472,370   
   synthesized logic                 27,505  266,891   
   repair: setup: buffers            4,224   31,854    
   repair: slew/capacitance (loads)  2,339   18,823    
   clock tree                        1,473   15,255    
   tie cell                          1,625   11,794    
   repair: fanout                    1,410   10,364    
   clock gate                        257     7,927     
   setup: rebuilt logic              725     7,241     
   reset tree                        570     5,804     
   hold                              441     4,910     
   port buffer                       583     4,734     
   antenna diode                     44      240       
   repair: capacitance (driver)      1       24        
   cells, fill aside                 48,634  1,460,830 
   ================================  ======  ==========

   Repair buffers by unit and rule

   =====================  ====================  ======  ==============  ========================  =====
   Unit                   capacitance (driver)  fanout  setup: buffers  slew/capacitance (loads)  All  
   =====================  ====================  ======  ==============  ========================  =====
   staging                0                     644     1,347           332                       2,323
   mask and count         0                     75      475             565                       1,115
   bank                   1                     65      366             308                       740  
   window table           0                     22      511             185                       718  
   bin unit               0                     176     281             179                       636  
   slot selection         0                     72      271             219                       562  
   merge                  0                     226     202             125                       553  
   lane input             0                     92      207             195                       494  
   count flush            0                     8       162             79                        249  
   sweep port             0                     10      163             75                        248  
   drop counters          0                     15      191             34                        240  
   applied configuration  0                     4       44              42                        90   
   slot filter            0                     1       3               1                         5    
   issue control          0                     0       1               0                         1    
   all                    1                     1,410   4,224           2,339                     7,974
   =====================  ====================  ======  ==============  ========================  =====

   Trees of repair buffers by span of root and loads

   ===============  =====  =======
   Span             Nets   Buffers
   ===============  =====  =======
   under 100 um     761    1,291  
   100 to 500 um    2,003  3,097  
   500 to 1,000 um  633    1,215  
   over 1,000 um    133    2,371  
   ===============  =====  =======

   Trees of repair buffers by loads (not repair buffers)

   =========  =====  =======
   Loads      Nets   Buffers
   =========  =====  =======
   1 to 8     2,107  2,905  
   9 to 32    1,333  2,698  
   33 to 128  87     841    
   over 128   3      1,530  
   =========  =====  =======

   Trees of repair buffers by the root's cell (15 largest)

   ===============================  =====  =======
   Root cell                        Nets   Buffers
   ===============================  =====  =======
   sg13g2_sdfrbpq_1                 1,151  2,002  
   sg13g2_buf_8                     9      1,452  
   sg13g2_inv_1                     815    1,353  
   sg13g2_nand2_1                   167    469    
   sg13g2_nand4_1                   340    390    
   sg13g2_a22oi_1                   238    290    
   sg13g2_buf_4                     17     182    
   sg13g2_buf_2                     25     141    
   sg13g2_or2_1                     39     140    
   port                             27     123    
   sg13g2_nand3_1                   57     121    
   sg13g2_nor2_1                    57     120    
   sg13g2_inv_2                     49     111    
   sg13g2_sdfrbpq_2                 57     97     
   RM_IHPSG13_2P_512x32_c2_bm_bist  42     95     
   ===============================  =====  =======

   Nets with the most repair buffers (25)

   =======  ==============  ================  =====  =========  ==============  ===========================================================
   Buffers  Net             Root cell         Loads  Span (um)  Unit            Rules                                                      
   =======  ==============  ================  =====  =========  ==============  ===========================================================
   1,385    net5077         sg13g2_buf_8      7,433  3,400      bank            fanout 47, setup: buffers 575, slew/capacitance (loads) 763
   94       u_flush.active  sg13g2_sdfrbpq_1  449    2,215      count flush     fanout 6, setup: buffers 7, slew/capacitance (loads) 81    
   51       test_mode       port              258    3,313      port            slew/capacitance (loads) 51                                
   22       net5076         sg13g2_buf_8      8      2,960      drop counters   setup: buffers 15, slew/capacitance (loads) 7              
   18       _18401_         sg13g2_nand2_1    89     540        slot selection  setup: buffers 16, slew/capacitance (loads) 2              
   18       net4637         sg13g2_buf_4      64     2,271      window table    fanout 1, setup: buffers 14, slew/capacitance (loads) 3    
   18       net5116         sg13g2_buf_8      64     3,208      mask and count  fanout 1, setup: buffers 13, slew/capacitance (loads) 4    
   18       net5117         sg13g2_buf_2      64     3,158      mask and count  setup: buffers 17, slew/capacitance (loads) 1              
   17       _18366_         sg13g2_nand2_1    85     441        slot selection  fanout 1, setup: buffers 12, slew/capacitance (loads) 4    
   17       _18374_         sg13g2_nand2_1    86     482        slot selection  fanout 2, setup: buffers 13, slew/capacitance (loads) 2    
   17       _18399_         sg13g2_nand2_1    91     540        slot selection  setup: buffers 16, slew/capacitance (loads) 1              
   17       net4628         sg13g2_buf_4      64     2,234      window table    fanout 2, setup: buffers 12, slew/capacitance (loads) 3    
   17       net4633         sg13g2_buf_4      64     2,283      window table    slew/capacitance (loads) 17                                
   17       net4636         sg13g2_buf_4      64     2,259      window table    fanout 1, setup: buffers 12, slew/capacitance (loads) 4    
   17       net4638         sg13g2_buf_4      64     2,192      window table    setup: buffers 11, slew/capacitance (loads) 6              
   16       _18376_         sg13g2_nand2_1    89     510        slot selection  setup: buffers 11, slew/capacitance (loads) 5              
   16       net4629         sg13g2_buf_4      64     2,210      window table    setup: buffers 14, slew/capacitance (loads) 2              
   16       net4630         sg13g2_buf_2      64     2,249      window table    setup: buffers 14, slew/capacitance (loads) 2              
   16       net4631         sg13g2_buf_2      64     2,237      window table    setup: buffers 13, slew/capacitance (loads) 3              
   16       net4632         sg13g2_buf_2      64     2,332      window table    setup: buffers 14, slew/capacitance (loads) 2              
   16       net4634         sg13g2_buf_4      64     2,250      window table    setup: buffers 14, slew/capacitance (loads) 2              
   16       net4635         sg13g2_buf_4      64     2,219      window table    setup: buffers 12, slew/capacitance (loads) 4              
   15       net4627         sg13g2_buf_4      64     2,338      window table    setup: buffers 12, slew/capacitance (loads) 3              
   14       _00742_         sg13g2_inv_8      38     1,727      window table    setup: buffers 14                                          
   14       _00878_         sg13g2_nor2_1     67     1,536      mask and count  setup: buffers 2, slew/capacitance (loads) 12              
   =======  ==============  ================  =====  =========  ==============  ===========================================================


   Power by unit and class (mW; leakage is part of each class and given apart)

   =====================  =========  ==========  =============  =======================  =====  ==================  =============  ======
   Unit                   registers  clock tree  combinational  repair and port buffers  SRAM   ties, diodes, fill  of it leakage  Total 
   =====================  =========  ==========  =============  =======================  =====  ==================  =============  ======
   bank                   4.473      1.707       0.010          0.034                    0.393  0.000               0.002          6.617 
   staging                4.058      1.077       0.069          0.083                    0.000  0.000               0.002          5.287 
   merge                  3.108      0.953       0.029          0.010                    0.000  0.000               0.001          4.099 
   slot selection         2.817      0.892       0.013          0.003                    0.000  0.000               0.001          3.725 
   bin unit               2.180      0.776       0.031          0.006                    0.000  0.000               0.001          2.992 
   lane input             1.841      0.593       0.038          0.014                    0.000  0.000               0.001          2.486 
   mask and count         0.827      1.617       0.019          0.013                    0.000  0.000               0.002          2.475 
   drop counters          0.851      0.217       0.004          0.004                    0.000  0.000               0.000          1.075 
   applied configuration  0.508      0.136       0.000          0.000                    0.000  0.000               0.000          0.644 
   sweep port             0.490      0.070       0.001          0.008                    0.000  0.000               0.000          0.569 
   window table           0.078      0.373       0.001          0.012                    0.000  0.000               0.001          0.463 
   count flush            0.215      0.071       0.001          0.005                    0.000  0.000               0.000          0.292 
   slot filter            0.038      0.008       0.000          0.000                    0.000  0.000               0.000          0.046 
   issue control          0.015      0.000       0.000          0.000                    0.000  0.000               0.000          0.015 
   ports and supplies     0.000      0.000       0.000          0.000                    0.000  0.000               0.000          0.000 
   fill                   0.000      0.000       0.000          0.000                    0.000  0.000               0.000          0.000 
   all                    21.498     8.490       0.214          0.192                    0.393  0.000               0.012          30.787
   =====================  =========  ==========  =============  =======================  =====  ==================  =============  ======


The picture ``doc/images/hist_part_repair_buffers.png`` (2 um a pixel, the
lanes at the bottom) shows setup repair in red, slew and capacitance repair
in blue, fanout repair in green and other cells in grey.

Findings:

* Registers are 472,370 um2 of the 858,229 um2 of cells (55 %), synthesized
  logic 266,891 um2 and repair buffers 73,000 um2.
* One net takes 1,385 repair buffers: ``scan_en``, with 7,433 loads across
  3,400 um. Under the fanout limit of 8 such a net needs at least 1,062
  buffers, so about 320 can go at best.
* 1,145 of the 1,625 tie cells drive one pin each, mostly the reset pins of
  flops without a reset (3,441 of the 4,577 tied pins).
* Registers take 21.5 mW of the 30.8 mW, the clock tree 8.5 mW, logic
  0.2 mW. The bench workload has a valid pixel row in 2.3 % of its cycles
  (activity of ``pix_row_valid``), yet the data registers of lane input,
  slot selection, bin units, merge, staging and bank load on every clock.
  The registers of the mask and count unit, which the RTL gates, take
  0.34 uW each; those of the bank 4.7 uW.

2. Area trials
==============

Each trial ran the partition from synthesis to its routed, filled layout at
four threads, beside the other trials; cell area is that of the DEF, fill
aside, with the SRAMs (602,601 um2). The rebuilt release layout ran at eight
threads, the trials at four, so small differences between them are within
the spread of thread counts.

==================================================  ===========  ============
Trial                                               Cell area    Setup (flow)
==================================================  ===========  ============
Release 1.0.1 layout, rebuilt                       1,460,830    +0.567
Repair gives slack beyond its margin to area,       1,462,432    +0.114
and tied pins grouped by place (8 pins within
60 um)
Setup margin of the tree and global route           1,460,581    +0.210
0.1 ns in place of 0.3 ns
Synthesis at high effort                            1,461,265    +0.204
Synthesis buffers kept through placement            1,467,195    +0.371
==================================================  ===========  ============

The placement repair splits grouped tie cells again: 805 groups became
1,575 tie cells, for holding too many pins or too much wire by its own
rule, whatever the group size or radius (15 to 60 um). None of the
trials comes near the target of 790,000 um2 of cells without the SRAMs
(-7.5 %); the area lies in the registers and the synthesized logic, which
these settings do not touch.

3. Power trial: clock enables on the data registers
===================================================

The data registers of lane input (by ``pix_row_valid``), slot selection (by
the lane input's ``slot_valid``, which ``accept`` implies), the bin units
(by their slot's valid bit) and the merge (by each event's valid bit) were
given enables in the RTL, and synthesis turned the enables into clock gates
of at most eight flops (330 gates for 2,141 bits). Every reader of these
registers takes them under the valid bit that the enable implies. The trial
is kept on the branch ``release-1.1-wip``; main is unchanged.

* Bench: all ten tests pass on the changed RTL (``make bench``, 10 passed).
* Partition layout: setup +0.277 ns and hold +0.102 ns by the sign-off
  command's slack check, clocks check passed, power 21.461 mW (-30 %
  against 30.787 mW).
* Open: the electrical check fails on two pins of the ``test_mode`` tree
  (slew 1.096 ns against 1 ns), which now reaches 587 clock gates. Neither
  repairing the nets of ports under case analysis nor sizing the tree's
  single-drive buffers up in the routed repair changed the two pins.
* Not yet run on the trial: equivalence, mutants, coverage, the top, the
  full sign-off and the own checks. The cell area rose by 12,000 um2
  (clock gates and a larger tree).

4. The top's extra DRC deck
===========================

The top's extra deck ran once more on the top GDS rebuilt in section 1
(``signoff run signoff/hist_top_full_deck.toml --only drc -j 2``). The
command ran the extra deck whole and flat this time, not in parts. Its
KLayout process grew to 36.4 GB and was killed by the kernel after 80
minutes, on the 47 GB host. The host was not free of other work: the trials
of sections 2 and 3 ran beside it at four to eight threads, with a few GB
each. The main deck and the wells ended without markers; the density deck
found the known twelve rules. The extra rules at the top still have no
verdict, and the ``tool:`` row stands.
