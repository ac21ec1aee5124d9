.. ----------------------------------------------------------------------------
.. spares.rst : run spares, the spare groups and shared ties in trials
.. ----------------------------------------------------------------------------

===========================================================
Run spares: spare groups, shared ties and their first trials
===========================================================

The spare plan of the specification, section 12, was built in four trial
builds of both levels on 25 December 2026 from 07:50 to 09:15 UTC, each
from the release 1.1.1 placement in a copy of its build folder, at 8
threads. The release build (run release_1_2) took the plan as it stood
after the trials. The trials and what each showed are given in the
following table. The figures are the flow's own, with the reach and area
from ``scripts/check_targets.py`` on the final DEF.

=====  ==========================================  ==========  =========  ===========  ==========
Trial  Change                                      Groups      Spare      Partition    Farthest
                                                   (part/top)  area       utilisation  cell (um)
=====  ==========================================  ==========  =========  ===========  ==========
s1     Groups planned for 182 um, ties shared in   54 / -      8,230 um2  -            (placed
       50 um squares, one row per group                                                only)
s2     Ties held under dont_touch, 176 um,         50 / 31     0.78 % /   50.7 %       189.6 /
       three rows, 80 um tie squares                           1.09 %                  212.8
s3     Bisection over the count with seeded        42 / 28     0.66 % /   50.7 %       200.4 /
       restarts, 178 um, no snap to a cell                     0.99 %                  191.7
s4     Partition planned for 172 um                45 / 28     0.70 % /   50.7 % (1)   225.7 /
                                                               0.97 %                  185.2
s5     Spares fixed in place once legalised        45 / -      0.70 %     51.0 %       178.8
=====  ==========================================  ==========  =========  ===========  ==========

(1) s4 and s5 differ in the placement repair's result, not in the spares:
the partition's cell area was 872,463 and 872,030 um2 against 867,388 um2
in s3.

Shared ties
===========

The floorplan's tie repair gives each tied pin a tie cell, and the
partition had 1,609 of them (11,677 um2), most on the reset pins of flops
without a reset. Sharing them in 50 um squares removed only 11 at first,
because most ties already drove several pins: the script then packed each
square's pins onto the fewest ties, at most eight a tie. In s1 the
placement repair split them again after the tree::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 899, moved 0, removed 0 buffers behind them.

and the partition's cell area rose by 9,600 um2, 797 fanout buffers of
them. The shared nets are now held under dont_touch, and 931 ties stay
removed (6,760 um2), which pays for the partition's spares. Squares of
160 um removed 61 more only, so 80 um was kept.

Placement of the groups
=======================

The first plan (s1, s2) refined a farthest-first cover by minimax Lloyd
iterations, downwards from the first count. It stopped early: at the top it
ended at 30 to 32 groups with a reach of 168 um where 26 groups reach
173 um. A bisection over the count, each count taking the best of 30
seeded restarts, gave 25 groups and 177.6 um at the top, which keeps the
top's spare area at 0.97 to 0.99 % of its cell area. Moving each centre to
the nearest function cell had pushed the top's farthest cell to 211.7 um,
so centres now go to legalisation as they are. The partition plans on one
point per 10 um square in about 3 minutes.

In s4 the partition's farthest cell lay 225.7 um from a complete group,
though the plan had reached 171.2 um. Group 05 had spread over 118 um and
group 29 over 67 um: their flops, the only spare cells without dont_touch,
had been moved by up to 130 um after the tree (``spare_g05_dff_0`` from
(728, 294) to (641, 340) um). Every spare is now FIRM once legalised, and
s5 reached 178.8 um.

Names
=====

Sign-off of the trial layouts stopped in its netlist reader, in rtl,
equiv, crossings, power, ir, gatesim and parasitics::

    ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created

The tie nets had the names of their cells. They are now
``spare_gNN_low_K``. The release build is the first with the new names.

What was not checked
====================

The trials were not signed off in full, since their layouts carried the
name clash above. The reach of s5 was judged on the partition only, and
the partition's utilisation of s5 sits at the top of its band (51.0 %).
