.. ----------------------------------------------------------------------------
.. runs.rst : table of the runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. Slack is the
worst at the slow corner for setup and at the fast corner for hold, in the
flow's own reports unless the stage says sign-off. Overflow is global-route
overflow over the adjusted capacity. Area is the standard-cell area. The
runs are listed in the following table.

=================  =========  =====================  =========  ========  ========  =========  =====  ============
Run                Level      Stage reached          WNS (ns)   TNS (ns)  Hold      Overflow   DRC    Area (um2)
=================  =========  =====================  =========  ========  ========  =========  =====  ============
place_first        hist_part  placed                 +0.358     0         +0.063    15,379     -      710,841
place_first        hist_top   placed                 -0.007     (n. r.)   +0.079    -          -      297,486
place_padding      hist_part  placed                 +0.488     0         +0.127    8,630      -      (not read)
route_first (1)    hist_part  GDS, sign-off          -0.248     -0.458    +0.086    1,963      (2)    (not read)
route_first (1)    hist_top   clock tree             -2.513     -164.7    -0.486    160,270    -      -
route_first (3)    hist_top   clock tree             -0.160     -1.54     +0.036    24,001     -      -
signoff_first      hist_part  GDS, sign-off PASS     +0.268     0         +0.068    1,650      0      854,347
signoff_first      hist_top   GDS, sign-off PASS     +0.072     0         +0.052    2          0      383,294
clock_pins_probe   hist_top   GDS (not kept)         +0.096     0         +0.096    11         -      (not read)
top_closure        hist_part  GDS, sign-off PASS     +0.268     0         +0.068    1,650      0      854,347
top_closure        hist_top   GDS, sign-off PASS     +0.576     0         +0.082    68         0      378,580
mutant_survivors   both       bench and mutants      -          -         -         -          -      -
bench_time         both       bench runs             -          -         -         -          -      -
size_record        both       synthesis, counts      -          -         -         -          -      -
outline_50 (4)     hist_part  GDS                    +0.251     0         +0.087    3,628      0      867,541
reset_tree (5)     hist_part  GDS                    +0.206     0         +0.089    4,539      0      881,027
reset_tree (6)     hist_part  GDS                    -0.311     -0.545    +0.093    4,552      0      859,846
flow_correlation   both       final report           -          -         -         -          -      -
closure            hist_part  GDS, sign-off PASS     +0.577     0         +0.069    3,043      0      858,229
closure            hist_top   GDS, sign-off PASS     +0.567     0         +0.084    67         0      383,080
release_1_0        hist_part  clean clone, release   +0.577     0         +0.069    3,043      0      858,229
release_1_0        hist_top   clean clone, release   +0.567     0         +0.084    67         0      383,080
flat_grade         both       flat timing            +0.567     0         +0.069    -          -      -
handoff_sdc        both       hand-off timing        -          -         -         -          -      -
views_grade        both       views vs sign-off      +0.300     0         +0.075    -          -      -
supply_edges       hist_top   GDS, part sign-off     +0.566     0         +0.096    -          0      -
scan_tools         both       scan check             -          -         -         -          -      -
full_deck          both       DRC, full deck         -          -         -         -          (7)    -
top_balance        hist_top   GDS, flat timing       +0.563     0         +0.099    -          -      -
release_1_0_1      hist_part  clean clone, release   +0.577     0         +0.069    3,043      0      858,229
release_1_0_1      hist_top   clean clone, release   +0.407     0         +0.098    134        0      385,313
power_recovery     hist_part  trials, not released   +0.277     0         +0.102    -          -      870,278
clock_enables      hist_part  GDS, sign-off (8)      +0.270     0         +0.102    -          0      870,494
release_1_1        hist_part  clean clone, release   +0.190     0         +0.100    2,966      0      870,768
release_1_1        hist_top   clean clone, release   +0.117     0         +0.098    131        0      395,623
extra_deck         hist_top   DRC, extra rules       -          -         -         -          0      -
release_1_1b       hist_part  clean clone, release   +0.190     0         +0.100    2,966      0      870,768
release_1_1b       hist_top   clean clone, release   +0.115     0         +0.098    131        0      392,897
trunk_eco (9)      hist_part  GDS                    +0.184     0         +0.088    2,966      0      (not read)
trunk_eco (9)      hist_top   routed repair          +0.588     0         +0.099    -          -      -
trunk_taper (10)   hist_part  GDS, clock check       +0.419     0         +0.099    6,457      0      (not read)
trunk_taper (11)   hist_part  GDS, clock check       +0.289     0         +0.094    3,592      0      (not read)
trunk_taper (11)   hist_top   GDS                    +0.310     0         +0.096    97         0      (not read)
clock_plan (12)    hist_part  t3, GDS, clock check   +0.481     0         +0.073    -          -      (not read)
clock_plan         hist_part  t12, GDS, clock check  +0.354     0         +0.101    3,813      -      (not read)
clock_plan         hist_part  t13, GDS, clock check  +0.417     0         +0.088    3,482      -      (not read)
clock_plan         hist_part  t16, GDS, clock check  +0.442     0         +0.101    3,377      0      (not read)
release_1_1_1      hist_part  clean clone, release   +0.442     0         +0.101    3,377      0      870,837
release_1_1_1      hist_top   clean clone, release   +0.550     0         +0.093    80         0      387,353
spares (13)        hist_part  s2, GDS                +0.500     0         +0.070    -          -      872,463
spares             hist_top   s3, GDS                +0.526     0         +0.097    -          -      385,135
spares             hist_part  s5, GDS                +0.484     0         +0.089    -          -      872,030
eco_hot (14)       hist_top   e6, part sign-off      +0.574     0         +0.097    -          -      (same)
release_1_2        hist_part  clean clone, release   +0.494     0         +0.077    2,662      0      872,030
release_1_2        hist_top   clean clone, release   +0.576     0         +0.087    94         0      388,138
release_1_2        ECO 1      first ECO, sign-off    (slew)     -         -         -          -      (same)
release_1_2        ECO 1      second ECO, release    +0.576     0         +0.087    -          0      388,138
gap_end            hist_part  bench, synthesis       -          -         -         -          -      -
trial_tap (15)     hist_part  clock tree             -          -         -         -          -      -
release_1_3        hist_part  clean clone, sign-off  +0.249     0         +0.092    4,069      0      873,938
release_1_3        hist_top   clean clone, sign-off  +0.557     0         +0.097    135        0      405,772
release_1_3        ECO 1      ECO, sign-off          +0.557     0         +0.097    -          0      405,772
layout_targets     hist_part  t1, GDS (16)           +0.254     0         +0.096    -          -      880,893
layout_targets     hist_part  t2, GDS (16)           +0.325     0         +0.080    -          -      879,777
layout_targets     hist_part  t3, final report (17)  -0.625     -         +0.065    -          -      -
layout_targets     hist_part  t4, GDS (17)           +0.010     0         +0.066    -          -      871,881
layout_targets     hist_part  t5, GDS (16)           +0.023     0         +0.080    -          -      865,681
layout_targets     hist_top   t5, GDS (16)           (n. r.)    -         -         -          -      393,483
release_1_4        hist_part  clean clone, sign-off  +0.175     0         +0.040    4,041      0      867,007
release_1_4        hist_top   clean clone, sign-off  +0.504     0         +0.072    100        0      407,291
release_1_4        ECO 1      ECO, sign-off          +0.504     0         +0.073    -          0      407,291
flow_reference     hist_part  probe (18)             +0.175     -         -         -          -      -
release_1_5 (19)   hist_part  GDS                    +0.108     0         +0.084    -          -      -
release_1_5 (19)   hist_top   GDS                    +0.160     0         +0.099    -          -      -
release_1_5 (19)   ECO 1      final report           -0.134     -0.134    +0.099    -          -      -
release_1_5        hist_part  clean clone, sign-off  +0.089     0         +0.068    3,619      0      867,105
release_1_5        hist_top   clean clone, sign-off  +0.596     0         +0.097    168        0      391,713
release_1_5        ECO 1      ECO, sign-off          +0.596     0         +0.097    -          0      391,713
=================  =========  =====================  =========  ========  ========  =========  =====  ============

(1) The first layouts, with the partition's clock pin on its west edge; the
partition's WNS and TNS are sign-off's, before the setup margin.
(2) The deck was stopped before it ended, once the layout had changed.
(3) The partition's clock pin on its north edge and the lane buffers placed
under their pins; the top's scan pins still crossed the band under the
partitions, and global routing stopped.
(4) The outline planned at 50% with the trunk layer ranges, before the
reset tree; also the first run of record clock_trunks. Flow figures.
(5) The reset tree built after global placement and left to repair.
(6) The same tree with its two lower levels kept from repair.
(7) Counts per rule in the record.
(8) The first layout of the clock enables, with the outline four rows taller;
sign-off's figures of the partition.
(9) Tapered trunks routed again after the routed repair, from a clean clone
of commit 1714b3f, stopped after the top's routed repair; flow figures
(record trunk_taper).
(10) Global routing room along the SRAM pin rows (90 % within 8 um), built
from the floorplan to the top's routed repair in a copy of the release's
build folder; flow figures, and sign-off's clock check alone (skew 0.413 ns).
(11) The whole-clock stage beside the SRAM column, with the trunk ECO; flow
figures in ``func`` mode (the top's ``shift`` setup read -0.860 ns), and
sign-off's clock check of the partition alone (skew 0.282 ns).
(12) The designed clock trunk (record clock_plan), from the release's
placement at 8 threads; flow figures, and sign-off's clock check of the
partition alone (skew 0.260, 0.313 and 0.415 ns for t3, t12 and t13). t16
is the flow as committed.
(13) Spare groups and shared ties (record spares), from the release 1.1.1
placement in copies of its build folder; flow figures, partition area from
the final DEF.
(14) ECO 1 on a trial base (record eco_hot); flow figures of the ECO'd top,
and sign-off's equiv, rtl, gatesim, parasitics and frozen checks.
(15) The partition with the trunk's tap bias at 0.30 ns in place of 0.13,
from the sources in a copy of the release's clone, stopped after the clock
tree, which chose the same tap cell (record release_1_3, Misses).
(16) From the sources in a copy of the working tree, eight threads; flow
figures (record layout_targets).
(17) As (16), at seven threads; t3 stopped at the partition's final report.
(18) The final partition of release 1.4 with sign-off's SPEF, read in four
kinds of session; sign-off's setup slack, the others in the record.
(19) The first build, of commit 3118df0, stopped at the ECO'd top's final
report; flow figures.
