.. ----------------------------------------------------------------------------
.. outline_50.rst : run outline_50, the partition planned at 50 % utilization
.. ----------------------------------------------------------------------------

=========================================================
Run outline_50: the partition outline at 50 % utilization
=========================================================

The first signed-off partition (run signoff_first) was planned for 44 % of
the synthesized cell area and placed at 48.4 % of the core less the SRAMs,
against the specification's 50 %. Its die of 935.52 x 2562.84 um
(2,397,588 um2) was also above the die-area goal of 2,345,000 um2.

Cause and fix
=============

The outline was sized from the synthesized area alone, with a fixed
allowance that overestimated what scan, the clock tree and repair add.
The floorplan script now grows the synthesized area by the measured
factor of run signoff_first (854,347 um2 routed over 772,476 um2
synthesized, 1.106) and sizes the core for 50 % of that. The width stays
at 925.92 um, set by the SRAM stack and the side channels, so only the
front region gets shorter. The front region is rounded down to a whole
row, because the snapping of the SRAM stack adds up to one row.

The target check now judges utilization within one point of 50 %
(49.0 % to 51.0 %). On the outline of run signoff_first it fails::

    utilisation: 48.4% (854347 um2 of cells over 2365985 um2 of core less 602601 um2 of SRAM), 49.0% to 51.0%
    targets: FAIL utilisation: 48.4% (49.0% to 51.0%)

Its self-test gains a case at 48.3 % that must fail.

Global routing
==============

The shorter front region raised global-route overflow from 1,650 to 3,043
tracks, of which 1,094 on Metal2 and 1,412 on Metal3:

.. code-block:: text

    Metal2          153700         87347           56.83%             0 / 12 / 1094
    Metal3          265712        105658           39.76%             9 /  0 / 1412
    Metal4          445594        200813           45.07%             0 /  4 / 99
    Metal5          563407        124282           22.06%             3 /  0 / 438
    Total          1428413        518100           36.27%            12 / 16 / 3043

The congestion map of the placed partition shows the hot spots in the rows
just below the lowest SRAM, where the pins of banks 0 and 1 face the
front region, in the channel between the two SRAM pairs, and along the
south edge under the lane inputs. The middle of the front region stays
moderate, so no padding, channel or pin change was made. Detailed routing
ended with no violation after three rounds (10, 3, 0), and setup slack
rose rather than fell.

Results
=======

The figures of the new outline are compared with the old in the
following table (flow figures of the final stage; sign-off figures in
run closure).

==============================  ====================  ====================
Figure                          signoff_first         outline_50
==============================  ====================  ====================
Partition die (um)              935.52 x 2562.84      935.52 x 2506.14
Partition die area (um2)        2,397,588             2,344,544
Front region height (um)        1,375.92              1,319.22
Utilization, core less SRAMs    48.4 %                50.2 %
Global-route overflow           1,650                 3,043
Detailed-route violations       0                     0
Top die (um)                    3892.32 x 2986.20     3892.32 x 2929.50
Top die area (um2)              11,623,246            11,402,550
==============================  ====================  ====================

The utilization depends on the rest of the layout work in runs
clock_trunks and reset_tree. With the reset tree left to repair, repair's
extra buffers took it to 51.5 %, outside the window.
