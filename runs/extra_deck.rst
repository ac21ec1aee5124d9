.. ----------------------------------------------------------------------------
.. extra_deck.rst : run extra_deck, the kit's extra DRC rules on the top
.. ----------------------------------------------------------------------------

===================================================
Run extra_deck: the kit's extra rules on the top
===================================================

The kit's extra DRC rules had not run to an end on the top's GDS: the
earlier runs were killed by the kernel for lack of memory (run full_deck;
run release_1_1, section on the extra deck). This run gave the rules the
host to itself, early in a session, with the parts one after another.

Set-up
======

* GDS: the top of release 1.1 (run release_1_1, built from commit 1c145f1),
  in that build's folder, unchanged since.
* Configuration: ``signoff/hist_top_extra_deck.toml``, which is
  ``signoff/hist_top_full_deck.toml`` without the density rules (those ran
  in run release_1_1 and are listed in ``signoff/pending``).
* Command, from a clone of the project that links to that build folder::

      signoff run signoff/hist_top_extra_deck.toml --only drc -j 1 --out OUT

* Host: 15 cores, 47 GB, nothing else running when it started. A sampler
  read the resident memory of each KLayout process every 15 seconds. From
  20:36 on, small timing sessions of the layout (under 0.7 GB
  each, a minute or less) ran beside it; the host never held more than
  6.7 GB in all.
* The sign-off command is version 1.6d. It ran the extra rules flat, on one
  thread.

Parts
=====

==================================  ==========  =====================  ==========================
Part                                Peak        Time (UTC)             End
==================================  ==========  =====================  ==========================
Extra rules (flat, one thread)      3.6 GB      20:12 to 20:55 (43 m)  0 errors
Wells and buried layer              0.9 GB      20:55 to 20:58 (3 m)   0 markers
Main deck, back-end tiles           1.3 GB      20:58 to 21:01 (3 m)   0 markers
Main deck, front-end tiles          1.3 GB      21:01 to 21:03 (2 m)   0 markers
==================================  ==========  =====================  ==========================

The whole run took 56 minutes (20:07:40 to 21:03:40), with a peak of
3.8 GB for the command and its children. Its verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3358 s
           note: black boxes, not checked inside: hist_part (passed in build/signoff/hist_part/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL hist_top_extra_deck (not signed off): 1 passed; ...

The deck item reads "ran 862 KLayout rules"; the extra rules' log ends with
"Number of DRC errors for maximum rule set: 0".

What it shows
=============

The kit's extra rules pass on the top's GDS. Their memory is a tenth of
what the killed runs reported (34.7 GB at their peak in run release_1_1),
which ran on the GDS of release 1.0.1 with an earlier version of the
sign-off command; which of the two made the difference was not tried. The
partition's extra rules were clean before (run full_deck). The ``tool:``
row of the extra deck leaves ``signoff/pending``; the density rules stay
listed for the chip's fill.

Release 1.2
===========

The extra rules ran again on the GDS of release 1.2 (run release_1_2):
the partition, the base top and the ECO'd top, each with its own
configuration (``signoff/hist_part_extra_deck.toml``,
``signoff/hist_top_extra_deck.toml``,
``signoff/hist_top_eco_hot_extra_deck.toml``) and the same command as
above. They did not have the host to themselves. The three started between
10:06 and 10:29 UTC beside the release build's sign-off of the ECO'd top,
its own checks and, from 10:52 to 11:29, the three release bar runs; the
load average stood near 40 on the 15 cores.

========================  ===============  =========  =======================================
GDS                       Time (UTC)       Peak       End
========================  ===============  =========  =======================================
hist_part                 10:06 to 11:30   5.9 GB     killed by the kernel for lack of memory
                                                      (the host was full), no verdict
hist_top (base)           10:29 to 11:47   3.6 GB     PASS, 3 of 3 items
hist_top (ECO 1)          10:29 to 11:47   3.6 GB     PASS, 3 of 3 items
hist_part, again          11:36 to 12:36   5.9 GB     PASS, 3 of 3 items, 0 markers
========================  ===============  =========  =======================================

The partition's second run started at 11:36, once the release bars had
ended; its extra rules took 45 minutes with 0 errors, at 4.9 GB.

Both tops' extra rules end with "Number of DRC errors for maximum rule set:
2". Both markers are of M3.d (minimum Metal3 area, 0.144 um2), at
(3481.0, 2532.0) and (3521.3, 2532.0) um, inside ``u_part3``'s outline
0.3 to 0.9 um below its north edge, where the top's wires end on two of its
pins. The partition is a black box in these runs, so the pin metal that
the stubs join is not in the layout checked, and sign-off's drc check
passes them. The markers were not checked on a merged layout. Release 1.1
had none.

Release 1.3
===========

The extra rules ran on the GDS of release 1.3 (run release_1_3) with the
same configurations and command, beside the release build's sign-off and
own checks and, for the ECO'd top, beside the release bars. The results
are given in the following table.

========================  ===============  =======================================
GDS                       Time (UTC)       End
========================  ===============  =======================================
hist_part                 22:53 to 23:52   PASS, 3 of 3 items, 0 markers
hist_top (base)           23:26 to 00:21   PASS, 3 of 3 items, 0 markers
hist_top (ECO 1)          00:02 to 01:16   PASS, 3 of 3 items, 0 markers
========================  ===============  =======================================

Each run ends with "Number of DRC errors for maximum rule set: 0". The two
M3.d markers that release 1.2 showed at ``u_part3``'s pins are gone with
the new layout of the top; the merged layout was not checked.

Release 1.4
===========

The extra rules ran on the GDS of release 1.4 (run release_1_4) with the
same configurations and command, beside the release build's sign-off, its
own checks and its release bars. The results are given in the following
table.

========================  ===============  =======================================
GDS                       Time (UTC)       End
========================  ===============  =======================================
hist_part                 04:50 to 06:09   PASS, 3 of 3 items, 0 markers
hist_top (base)           06:27 to 07:35   PASS, 3 of 3 items, 0 markers
hist_top (ECO 1)          -                not run (below)
========================  ===============  =======================================

Both runs end with "Number of DRC errors for maximum rule set: 0". The
first runs of both tops were stopped for lack of memory, beside the
release build's sign-off: the ECO'd top's by hand at 05:14, when the host
had 6 GB left (its deck at 20 GB after 17 minutes), and the base top's at
06:04 by a watch on the host's free memory, at 3 GB left (its deck above
27 GB after 78 minutes). The base top's deck ran again from 06:27, beside
the release bars and the own checks. The
ECO'd top's deck did not run again: one top's deck takes up to about
28 GB, two do not fit the host side by side, and one after the other they
would not end in the time set for the release. The ECO changes 137 nets on Metal1 to
Metal5 and Via1 to Via4 of the base top; its GDS is checked by sign-off's
main deck (release bar, PASS), not by the extra rules.

Release 1.5
===========

The extra rules ran on the three GDS of release 1.5 (run release_1_5) with
the same configurations and command, one at a time, beside the release
build's layout, sign-off, own checks and release bars. Each GDS waited for
the one before it to end. A watch on the host's free memory would have
stopped a deck below 3 GB, but it never had to. The results are given in
the following table.

========================  ===============  ========  =======================================
GDS                       Time (UTC)       Peak      End
========================  ===============  ========  =======================================
hist_part                 09:26 to 10:23   5.9 GB    PASS, 3 of 3 items, 0 markers
hist_top (base)           10:23 to 11:24   3.8 GB    PASS, 3 of 3 items, 0 markers
hist_top (ECO 1)          11:24 to 12:19   3.8 GB    PASS, 3 of 3 items, 0 markers
========================  ===============  ========  =======================================

The peak is the largest resident size of one process of the run, as
``/usr/bin/time -v`` gives it. All three runs end with "Number of DRC
errors for maximum rule set: 0". The host's free memory, sampled every 20
seconds, never fell below 17 GB. Run one at a time, the three decks took
2 hours 53 minutes in all.

