=============
Design review
=============

1 Review
========

The Pieris-HIST architecture plan was reviewed before any design work by
reviewers who had only the requirements and the plan. Each finding below was
shown with a concrete failing case, and the plan was corrected for every
finding marked fixed. Rows R1 to R21 are the findings of that review. Rows S1
to S5 were found on a second reading of the plan against the specification,
and the design follows the rule given in their fix column.

A finding is serious when the failing case loses or corrupts data, hangs an
interface or misses a sign-off limit. Every serious finding is covered by at
least one run that fails when the fix is taken out.

2 Runs that cover the findings
==============================

The runs named in the tables are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it does
   * - ``+test=workload``
     - Testbench run of a sustained workload with slots back to back and all
       16 banks busy. Prints ``FIGURE updates_per_cycle`` and
       ``FIGURE latency_cycles`` and the drop counts at the chosen staging
       depth.
   * - ``+test=shapes``
     - Every macropixel shape, region of interest and bin width, with shape
       changes between subframes.
   * - ``+test=directed``
     - Directed bank and bin cases: word patterns X,Y,X and X,Y,Z,X,
       read-through saturation, both ends of the time range.
   * - ``+test=staging``
     - Staging full, a match on the edge an entry leaves for the bank, drop
       order and drop counts.
   * - ``+test=protocol``
     - Out-of-step subframes, slots of the wrong band, a slot in each cycle
       after ``pix_sf_end``.
   * - ``+test=link``
     - Link back-pressure with ``dl_ready`` low, which stalls the sweep.
   * - ``+test=regs``
     - Register access, window and statistics read-back, statistics accesses
       during the count flush and the mask load.
   * - ``+test=resets``
     - ``rst_n`` and ``hresetn`` alone in each cycle of an AHB transfer and in
       mid-frame, and an access in the first cycle after each reset.
   * - ``+test=model_cases``
     - Plays the cases of tests/cases, which the reference model generates
       (model/gen_cases.py), and compares every record and register read.
   * - tests/test_model.py
     - Hand-worked checks of the reference model (pytest).
   * - Bank model
     - Murphi model of the bank update pipeline (model/murphi), run by
       ``make model``.
   * - Flat clock check
     - Insertion and skew over every ``clk`` sink of the assembled block, at
       the slow and fast corners.
   * - Floorplan check
     - CI check of the placed design against the floorplan targets
       (utilization, keep-outs, pin sides, macro orientation).
   * - Top sign-off
     - Placement, electrical and hold checks of ``hist_top``.

3 Findings of the plan review
=============================

The findings of the plan review, with their fix and cover, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Updates to words X, Y, X of one bank in consecutive cycles. The second
       X reads before the first X is written, and the only forwarding source
       holds Y, so one count is lost. With X, Y, Z, X the read meets the write
       on the same edge.
     - Serious
     - Every update not yet written when a later one reads its word is a
       forwarding source (three with this timing), compared a cycle early,
       youngest first. Port A data is never used for a word that port B
       writes on the same edge.
     - Bank model, ``+test=directed``, case staging_drops (``+long``), test
       ``test_r1_repeated_word_keeps_every_count``
   * - R2
     - A new event matches a staging entry on the edge that entry leaves for
       the bank, so its count is lost or the entry is counted twice.
     - Serious
     - The entry that leaves on an edge takes no match. The event allocates a new
       entry, or is dropped and counted when none is free.
     - Bank model, ``+test=staging``, case staging_drops (``+long``), tests
       ``test_r2_*``
   * - R3
     - A bank half holds 65,535 and a pending entry adds 2. The 16-bit
       read-through sum gives 1 and the peak is missed.
     - Serious
     - The read-through sum saturates at 65,535 in each half.
     - ``+test=directed``, case saturation (``+long``), test
       ``test_r3_read_through_saturates``
   * - R4
     - A 2x1 shape with slots on rows 0 and 2 puts every event into banks 0
       and 1, so a partition sustains two updates a cycle instead of four.
     - Serious
     - For shapes one pixel high, bank = 2 (m mod 2) + (w mod 2) at address
       (m div 2) x 128 + (w div 2).
     - ``+test=shapes`` (2 x 1 and 4 x 1 on rows 0 and 2, PERF_UPDATES 16 a
       slot), case shapes_flat (``+long``), test
       ``test_r4_flat_shape_reaches_four_updates_per_cycle``
   * - R5
     - Rebalancing needs the old window to turn a peak bin into a time, but
       the window table could not be read and records carried no time base.
     - Serious
     - The sweep port returns each macropixel's window with its first word,
       the configuration port reads back, and peak records carry absolute
       times.
     - ``+test=regs``, cases window_ends and rebalance_wrap (``+long``)
   * - R6
     - ``rst_n`` alone during band 3 restarts the block at band 0 while the
       front end carries on, and the offset never closes.
     - Serious
     - The expected band is taken from the first subframe after reset. A
       subframe whose first slot is outside the expected band is dropped,
       counted as a protocol error and reloads the expectation.
     - ``+test=resets``, ``+test=protocol``, case dropped_subframe
       (``+long``)
   * - R7
     - A clk-domain register access is waiting on the handshake when
       ``rst_n`` asserts. The bus stalls through reset and the clear, then the
       old request completes with OKAY. With ``hresetn`` alone a high
       acknowledge is forgotten.
     - Serious
     - Four-phase handshake. A clk-ready flag ends a pending access with
       ERROR, the clk side acts only on a request seen low since its reset,
       the acknowledge synchronizer resets to busy, and each reset lasts at
       least one round trip.
     - ``+test=resets``
   * - R8
     - A synchronizer on ``hresetn`` holds the address registers in reset
       while a transfer in the first cycle after release completes with OKAY.
     - Serious
     - ``hresetn`` is released synchronously by the AHB system and drives the
       hclk flops directly, with recovery and removal timed.
     - ``+test=resets``
   * - R9
     - ``pix_busy`` rises two or more cycles after the ``pix_sf_end`` slot, so
       a front end that resumes on a low ``pix_busy`` has its next slot
       dropped or counted into the band being flushed.
     - Serious
     - The gap starts with the ``pix_sf_end`` slot, ``pix_busy`` rises on the
       next edge, and every slot from then to the gap end is dropped and
       counted as an overrun.
     - ``+test=protocol``, case dropped_subframe (``+long``)
   * - R10
     - A peak at time 20 with an offset of 32 gives a window of 4084, and a
       window of 3,900 maps time 100 into bin 296.
     - Serious
     - 13-bit signed difference, events below 0 or at 512 << width and above
       are not histogrammed, windows clamped to 0 to 4096 - (512 << width).
     - ``+test=directed``, case window_ends, tests ``test_r10_*``
   * - R11
     - An unbalanced spine puts the partition clock pins 0.56 ns apart, each
       partition passes with 0.3 ns of its own skew, and the block reaches
       0.86 ns against 0.6 ns.
     - Serious
     - Partition insertion at most 2.7 ns and skew 0.3 ns, partition pins
       within 0.1 ns, top sinks within 0.2 ns of the partitions' mean leaf
       arrival, top pin to partition pin at most 2.4 ns.
     - Flat clock check at both corners (``make flat-timing``, run
       top_closure): block insertion 2.307 ns and skew 0.284 ns, the
       partition pins 0.046 ns apart at the slow corner, on a tree of
       their own
   * - R12
     - The staging depth rule only adds entries to reach the cell estimate.
     - Serious
     - No change. Any depth from 4 to 16 serves the function. The depth is
       set at the first synthesis and the workload's drop counts are reported
       beside the cell count.
     - ``+test=workload`` drop figures at the chosen depth
   * - R13
     - About 540,000 um2 of cells is 54% of a 0.80 x 2.0 mm core less its
       SRAMs, above the 50% target.
     - Serious
     - The outline is derived from the first synthesis, grown by what scan,
       the tree and repair add (1.106, measured on run signoff_first), and
       planned at 50% of the core less the macros (0.94 x 2.51 mm, 50.2%
       routed).
     - Floorplan check, targets check within 49% to 51% (run closure)
   * - R14
     - 1,664 lane inputs need a buffer each at the top, and the tracks under
       the partitions hold no cell row.
     - Serious
     - A top band of about 20 um between the die edge and the partitions
       holds the lane buffers, hold cells and frame-control repeaters.
     - Top sign-off (electrical and hold)
   * - R15
     - The centre column between S1 and S2 is 259 um wide (about 57,000 um2)
       against about 100,000 um2 needed.
     - Serious
     - S0 and S1 move to the west edge and S2 and S3 to the east, leaving
       about 600 um. The peak search sits in the logic band below.
     - Top sign-off (placement)
   * - R16
     - Staging was placed both in the bank and in the front region.
     - Minor
     - Staging sits with the tree in the front region, and each
       bank receives one update stream over the side channel.
     - Partition floorplan regions, floorplan check
   * - R17
     - The derates listed cells only.
     - Minor
     - 5% early and late on nets too.
     - Sign-off timing of both levels
   * - R18
     - The partition clock route doubles back past the SRAM stack.
     - Minor
     - The pin moved to the partition's north edge above the side channel,
       because from mid-height on the west edge the top's tree reached it
       round the partitions. The partition's own tree then runs south; its
       insertion is 1.53 ns against 2.7 ns.
     - Partition sign-off (clocks), run route_first
   * - R19
     - An indirect statistics read can meet a flush write on the same word.
     - Minor
     - Indirect statistics accesses wait while the count flush and the mask
       load run. The interface specification states how a mask write meets a
       hot-bit set.
     - ``+test=regs``, case masks_from_stats (``+long``)
   * - R20
     - An asynchronous ``rst_n`` moves ``dl_valid`` and ``pix_busy`` at any
       time.
     - Minor
     - The integration notes state that the front end and the depth
       processor are reset with ``rst_n``.
     - ``+test=resets`` (``dl_valid`` low and ``pix_busy`` high in reset)
   * - R21
     - One clock gate driving 8 flops exceeds the 150 ps clock-pin slew at
       the typical corner.
     - Minor
     - At most 6 sinks per gate, or a leaf buffer after it.
     - Electrical sign-off of both levels

4 Findings of the second reading
================================

The findings of the second reading and the rule the design now follows are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - S1
     - A macropixel whose window reaches the upper clamp with no peak steps
       to the clamp again and again, so a target below it is never found.
     - Serious
     - With no peak, a window at the clamp or above wraps to 0. Otherwise it
       steps by 256 << width, up to the clamp.
     - ``+test=regs`` (3584 wraps to 0, then the target at 100 gives 68),
       cases window_ends and rebalance_wrap (``+long``, 3584, 0, 256, 512,
       then the target at 1000 gives 968), test
       ``test_wrap_then_find_target_at_1000``
   * - S2
     - A CONFIG write during the sweep changes the shape, so the rest of the
       sweep reads the banks with the new mapping and the records mix two
       shapes.
     - Serious
     - CONFIG is staged and applied at the gap end (or the end of the clear).
       CONFIG reads return the staged value, CONFIG_ACTIVE the applied one.
     - ``+test=shapes``, case shapes_tall (``+long``), test
       ``test_config_is_staged_until_gap_end``
   * - S3
     - A subframe dropped for being out of step still flushed its counts over
       the statistics of its band and rebalanced that band's windows from an
       empty histogram.
     - Serious
     - A dropped subframe writes no statistics, no window and no record. Its
       gap still loads the next band's masks and clears the histograms.
     - ``+test=protocol``, case dropped_subframe (``+long``), test
       ``test_dropped_subframe_writes_no_statistics_or_windows``
   * - S4
     - ``hresetn`` or ``rst_n`` asserts during a register access, the payload
       flops reset to zero, and the other domain completes the access with
       address 0 or data 0.
     - Serious
     - The address, direction, write data and read data flops have no reset.
       They are loaded when a transfer starts and held until the next one, so
       an access caught by a reset takes effect or not but never writes wrong
       data or another address.
     - ``+test=resets``
   * - S5
     - The first subframe after reset is histogrammed with the mask set left
       from before the reset (or none), so hot pixels reach the histograms.
     - Minor
     - The first subframe after reset is always dropped, without a protocol
       error. Its gap loads the masks of the band that follows.
     - Every case of tests/cases starts with it, ``+test=resets``, test
       ``test_first_subframe_after_reset_is_dropped_without_error``

5 Findings on the routed layouts
================================

The routed layouts of runs signoff_first and top_closure were read against
the plan. The findings and the fixes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The outline, planned at 44% of the synthesized area, placed at 48.4%
       and gave a die of 2,397,588 um2, above its goal of 2,345,000 um2.
     - Serious
     - Planned at 50% of the grown area (R13), die 2,344,544 um2.
     - Targets check, sign-off goals (runs outline_50, closure)
   * - L2
     - A clock gate's output into its own inverter lies within one routing
       cell and was routed on Metal2 and Metal3 (196 such nets in the
       partition), and repairs and the ECO routed trunk nets without the
       clock layers.
     - Serious
     - Each trunk net gets the wide rule and its own Metal4-Metal5 range at
       every routing step, the ECO included.
     - Clock-net check of both levels (runs clock_trunks, closure)
   * - L3
     - The reset net of about 4,000 registers became chains of up to 21
       buffers, which cost recovery time.
     - Minor
     - A reset tree grouped by place after the clock tree, kept from repair.
     - Recovery and removal slack per corner (run reset_tree)
   * - L4
     - The flow timed both corners with nominal wires and read setup 0.14 ns
       better than sign-off, which a 0.3 ns margin covered.
     - Minor
     - The flow takes sign-off's corner factors and extraction.
     - Flow and sign-off slack within 16 ps (run flow_correlation)

6 Findings on the release 1.0 hand-off
======================================

Release 1.0 was read as the chip team that takes the block would read it.
The findings and their fixes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Flat timing read the mode SDC without the grade, so its slacks,
       insertion and skew had no derate, and it took its port reference
       among all registers of the block, which put ``dl_data[39]`` 0.032 ns
       short of output hold against a pin inside ``u_part3``.
     - Serious
     - The grade is read after the mode SDC and a session without derates
       fails. Skew is the spread of the latest arrivals, with the
       early-to-late spread beside it. The budgets count from the top's own
       reference, as in sign-off and the integration notes.
     - Flat check and its self-test (runs flat_grade, release_1_0_1)
   * - H2
     - The Liberty views had no derate, because the timing model writer
       drops the derates, and gave the late clock-to-output even in the fast
       view, so the top and the chip timed the block's inside without the
       grade. ``clk`` and ``hclk`` carried the data slew limit.
     - Serious
     - Graded views written per mode and corner, calibrated against flat
       timing, with 0.4 ns on the clock pins; the parent sets no second cell
       derate on them.
     - View check against flat timing (run views_grade)
   * - H3
     - The hand-off SDC sourced the sign-off command's helper and the trunk
       rule sourced a hook of the router, which a chip team's timer cannot
       read.
     - Serious
     - Stand-alone SDC per level and mode with the reference pins written
       out; the trunk rule is a statement in the integration notes.
     - Hand-off timing check against sign-off, within 10 ps (run
       handoff_sdc)
   * - H4
     - The top's TopMetal2 supply straps stopped 4.8 um inside the west and
       east edges and the LEF blocked them, so a chip router could not
       reach them.
     - Serious
     - Straps run to both edges, and the LEF leaves them clear of the
       obstruction; the IR drop is analysed with the supply at the strap
       ends only.
     - Supply reach and edge-fed IR checks (run supply_edges)
   * - H5
     - Both modes held ``scan_en`` by case analysis, so the scan enable
       network was never timed and no view had an arc on it.
     - Serious
     - Shift mode times ``scan_en`` at the shift clock with its 3.5 ns
       budget; ``test_mode`` is a static pin; views are written per mode.
     - Sign-off slack in shift mode at both levels (run release_1_0_1)
   * - H6
     - The integration notes gave the outline of run signoff_first and
       wrong scan pin heights and strap counts.
     - Minor
     - The outline, pin and strap tables are generated from the hand-off
       LEF views and name their run.
     - ``make doc-figures`` and its self-test (run release_1_0_1)
   * - H7
     - The kit's extra DRC rules and density rules had never run on the
       layouts.
     - Minor
     - Full-deck configurations of both levels, and a density table per
       layer for the chip's fill.
     - Full-deck DRC runs (run full_deck)
   * - H8
     - The scan-shift check and the hand-off netlists ran in open tools that
       the team's tools had not been tried for.
     - Minor
     - The scan check runs in the team's simulator and synthesis, and the
       router writes the hand-off netlists; the SPEF stays with the open
       extraction, with the failure recorded.
     - Scan check and its self-test (run scan_tools)
   * - H9
     - The first clean-clone build of release 1.0.1 ran the top's ``clk``
       port net 38.4 um along the die edge at the default width, and moving
       the root buffer below the pin put the top's sinks 0.292 ns from the
       partitions' mean leaf arrival, against 0.2 ns.
     - Serious
     - A keep-out band along the north edge makes the pin's net drop
       inward, and the routed repair delays the partition pins by 0.115 ns
       with a smaller root on their tree.
     - Clock-net check and flat check (runs top_balance, release_1_0_1)
   * - H10
     - The edge-fed IR check read the partition's typical view under a name
       that the hand-off folder no longer has, and stopped.
     - Minor
     - It reads the functional typical view by its hand-off name.
     - Supply checks (run release_1_0_1)
   * - J1
     - The top's balance against the partitions' mean leaf arrival rests on
       a fixed root cell (``TOP_PART_ROOT_CELL``, sg13g2_buf_8) chosen for
       the release 1.0.1 layout; a new outline moves the arrivals.
     - Serious
     - Closed. The flow sets the balance from the arrivals of the layout
       it built, at both corners. At the clock tree stage the partition
       pins' tree takes as many buffer stages ahead of its root as bring the
       partitions' mean leaf arrival nearest the middle of the top's sinks
       (placement estimate, slow corner). The routed repair then times the
       partition pins and the top's sinks at the slow and the fast corner,
       adds the partition's own mean leaf arrival at each pin's transition
       (a table that the partition's views write for each corner), and
       chooses the root and pair drives, the stage count and the cells of
       the two stages next to the root by the worse corner, within the
       clock slew limit; it chooses again on the wires of its own routing,
       since routing the tree's nets again moved the arrivals by up to
       44 ps. Release 1.1 as first built (run release_1_1) balanced the
       slow corner only and missed: 0.203 ns (slow) and 0.243 ns (fast)
       against 0.2 ns. The release as rebuilt (run release_1_1b) reads
       0.166 ns (slow) and 0.162 ns (fast) in flat timing, where the repair
       had estimated 0.165 and 0.162 ns. The flat check fails a build that
       misses.
     - Runs clock_enables, release_1_1, release_1_1b
   * - J2
     - The flow's own reports time only the ``func`` mode, so ``scan_en``
       at the top is first seen at sign-off.
     - Minor
     - Closed. The flow's final reports time both modes, and the table of
       flow against sign-off in run release_1_1 has the ``shift`` rows. The
       first ``shift`` report of a new top layout read -0.177 ns
       (``scan_en`` into the top's ``hclk`` registers) ahead of sign-off;
       the release layout reads +0.151 ns in the flow and +0.115 ns in
       sign-off (run release_1_1b; +0.153 and +0.117 ns in run
       release_1_1), 36 ps apart, which is listed as open.
     - Runs clock_enables, release_1_1, release_1_1b
   * - J3
     - The top's extra-deck ``tool:`` row rests on runs that shared the
       host with other builds.
     - Minor
     - Closed. Run with ``-j 1`` at the start of a session, with the host
       to itself (run extra_deck): on the release 1.1 top GDS the extra
       rules ran flat on one thread in 43 minutes and peaked at 3.6 GB, and
       ended with 0 errors; the wells and the main deck's tiles followed, at
       1.3 GB or less, and the drc check passed. The earlier runs that were
       killed (up to 34.7 GB) ran on the release 1.0.1 GDS with an earlier
       version of the sign-off command. The ``tool:`` row is gone. The full
       deck ran again on the GDS of run release_1_1b (run release_1_1b,
       section on the full deck).
     - Runs release_1_1, extra_deck, release_1_1b
   * - J4
     - The input budgets were timed with a buf_4 driver only.
     - Minor
     - Integration notes, sections 5 and 9, state that the budgets and the
       views hold for inputs driven as by sg13g2_buf_4, and that a weaker
       driver was not tried.
     - Integration notes

7 Findings on release 1.1
=========================

Release 1.1 (run release_1_1b) was read against the specification's exit
criteria and the records of its runs. The findings and their fixes are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - ``scan_en`` had an input budget against ``clk`` alone, so at the
       ``hclk`` flops its paths were ``clk`` to ``hclk`` crossings under
       the functional 8 ns bound in every mode. The top's worst ``shift``
       setup (+0.115 ns, ``scan_en`` to ``u_ahb_bridge.hs_wdata[5]``) was
       timed against that bound, and so was the -0.860 ns of attempt E of
       run trunk_taper.
     - Serious
     - ``scan_en`` keeps its 3.5 ns budget against ``clk``, and its paths
       into the ``hclk`` flops are bounded by one ``hclk`` period (40 ns in
       ``shift``) in place of the crossings' 8 ns, which now covers the
       handshake alone. A second input delay against ``hclk`` with false
       paths across was tried first: sign-off's early check failed it
       (the false paths overrode the crossing bound into the partitions'
       ``scan_en`` pins), and a ``-through`` net crashed the timer.
       Specification sections 5.4 and 9.4 state how the clocks relate in
       ``shift``.
     - The ``shift`` report's ``scan_en.rpt`` (the path into an ``hclk``
       flop with its required time at the 40 ns edge), sign-off (run
       release_1_1_1)
   * - K2
     - Three stretches of partition clock trunk without the wide rule, an
       exit criterion that release 1.0.1 met.
     - Serious
     - The trunk's path is designed in the clock scripts (specification
       section 7.1): root fixed below the pin, whole-clock stages on a
       corridor down the west side channel, the channels' subtrees on a
       tap beside the bank channel, pads on trunk cells and a routed
       stage that takes the tapers left at pins. The plan was reviewed
       first (section 8). The top's tree is built for 0.25 ns clock edges,
       which brings its own sinks' spread back.
     - Clock-net check at both levels, sign-off clock figures, flat timing
       (runs clock_plan, release_1_1_1)
   * - K3
     - A build with a negative ``shift`` slack in the flow's final report
       went on to the end.
     - Minor
     - The final report stops the build on a negative setup or hold slack
       in either mode. It was seen to fail on attempt E's top:
       ``FAIL, hist_top_shift: setup -0.860 ns``.
     - Commit c125e3b, run release_1_1_1
   * - K4
     - The top carries 370 more hold cells than release 1.0.1, untraced.
     - Minor
     - Traced, not changed (run hold_cells): 242 are on the front inputs
       into the partitions, whose lane registers moved behind clock gates,
       and 196 of those were put in by the routed repair's first pass,
       which chose a partition pin tree that its second pass took back;
       81 are at the SRAM inputs, behind the later top tree, and 31 on
       scan shift paths.
     - Run hold_cells
   * - K5
     - The routed repair's mend of commit 35fd398 had not run in a full
       build.
     - Minor
     - The release build is that run; its record says whether the settled
       pass changed the database.
     - Run release_1_1_1

8 Findings of the clock plan review
===================================

The revised clock plan of section 7.1, with the trial figures of run
clock_plan up to t4, was reviewed against the requirements before the
release build, apart from the work that produced it. The findings and what became
of each are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - L1
     - Skew stood at 0.381 ns with the corridor, and the tap's choice on
       placement estimates moved the estimated spread by 6 ps only.
     - Serious
     - The tap brought sign-off skew to 0.260 ns in t3. The estimate reads
       the channels' subtrees short, so the tap counts their registers
       0.13 ns later (measured on t12).
     - Run clock_plan, release figure in run release_1_1_1
   * - L2
     - The clock-net check judged each piece alone, so a staircase of short
       narrow pieces passed; two 1 um nets between repair inverters were
       exceptions.
     - Serious
     - The check joins narrow pieces across vias into one stretch and
       measures the piece after a via, which it skipped; a staircase layout
       in its self-test fails. The inverter pairs did not come back in
       later trials; the repair's clock changes were not turned off.
     - Clock-net self-test, run clock_plan
   * - L3
     - Trunks other than the corridor still ran within a few um of pin rows,
       and a 3 um band pushes the pins' escapes to where they run.
     - Serious
     - Keep-out bands and corner boxes were tried and dropped: they raised
       the overflow from 3,911 to between 4,651 and 8,663. The tap's trunk
       runs mid-channel. Tapers left at pins are routed again after the
       repair.
     - Run clock_plan
   * - L4
     - The top's ``shift`` setup and balance window were not dealt with.
     - Serious
     - ``scan_en`` is timed at the shift clock (K1); the top is built and
       signed off on the new views; the top's tree is built for sharper
       edges.
     - Run release_1_1_1
   * - L5
     - Utilization had 0.1 point of room, and padding 2,000 cells blocks
       rows.
     - Serious
     - Padding does not add cell area; utilization is checked in the
       release build.
     - Targets check, run release_1_1_1
   * - L6
     - The trial settings were not in the flow's configuration.
     - Serious
     - They are in ``flow/part/config.mk`` and the stage stamps; the
       release is built from a clean clone.
     - Run release_1_1_1
   * - L7
     - The port budgets' reference was chosen before the stages moved.
     - Minor
     - The SDC is read again after the move.
     - ``flow/scripts/post_cts.tcl``
   * - L8
     - The tap is scored at the slow corner only, without a transition
       check; the corridor stages keep their sizes.
     - Minor
     - Open, listed in run clock_plan. Sign-off's clock slew check covers
       the transition.
     - Run clock_plan
   * - L9
     - The keep-out script banded every block master.
     - Minor
     - The keep-outs were dropped (L3).
     - Run clock_plan
   * - L10
     - Padding is lost in the routed repair, and the root was not locked.
     - Minor
     - The root and the corridor stages are fixed in place after the tree
       stage; the trunk ECO runs after the repair.
     - Run clock_plan
   * - L11
     - The corridor's geometry is assumed, not asserted.
     - Minor
     - Open: the corridor is the west side channel's centre line, 55 um
       from the SRAMs, by the floorplan.
     - Run clock_plan
   * - L12
     - Clock transition, sign-off hold, fast-corner skew, flat timing, IR,
       power and the top were not reported for the trials.
     - Minor
     - The release build reports them.
     - Run release_1_1_1

9 Findings on release 1.1.1 and of the spare and ECO plan review
=================================================================

Rows M1 to M3 are findings on release 1.1.1. Rows M4 to M23 come from a
review of the spare plan (specification section 12) and the ECO 1 plan
(section 13.1), made from the specification and the interface
specification alone, apart from the work that produced the plans. The
review ran while the first trial builds of the plans were made, and its
fixes went into the release build. The findings and what became of each are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - M1
     - A loop in the partition's clock network (trial t15) passed the
       flow's reports and sign-off's clock check; only the count of sinks
       with an arrival showed it.
     - Serious
     - The final report of both levels and of the ECO'd top fails when a
       register or macro clock pin has no clock arrival. It failed on a
       partition layout with one leaf buffer cut from its tree (485 of
       7,491 sinks), ``make clock-sink-fault``.
     - Run spares, release figures in run release_1_2
   * - M2
     - In ``shift``, ``scan_en`` into the ``hclk`` flops has no hold check,
       because the clk-to-hclk false path takes it.
     - Minor
     - The integration notes, section 7, state the tester's obligation and
       its figure.
     - Integration notes
   * - M3
     - The kit's extra DRC rules did not run on release 1.1.1.
     - Minor
     - Run on the release 1.2 GDS of both levels and on the ECO'd top,
       beside other runs on the host. Both tops pass, each with two M3.d
       markers at the pins of ``u_part3`` inside its black box. The
       partition's first run was killed for lack of memory on the shared
       host, and its second run passed.
     - Run extra_deck
   * - M4
     - The partition's spares cannot be used if an ECO may change only the
       top.
     - Serious
     - Section 13 now allows an ECO of either level; a partition ECO needs
       its own sign-off and new top views. ECO 1 changes the top.
     - Specification section 13
   * - M5
     - The reach and area targets were stated per level.
     - Minor
     - Both targets hold at both levels and are judged on the final layout.
     - ``make targets``
   * - M6
     - The top's spare area follows from the cover and is not controlled.
     - Minor
     - Measured: 28 groups, 0.97% to 0.99% of the top's cell area in the
       trials. The release figure is recorded.
     - Run release_1_2
   * - M7
     - A control-unit group at a centroid can land on an SRAM.
     - Minor
     - The group goes to the unit's cell nearest the centroid.
     - ``flow/scripts/spare_plan.py``
   * - M8
     - The reach of an ECO'd block counts used groups, and a free group is
       found by name.
     - Minor
     - The reach is a target of the base and is not judged on the ECO'd
       top. ECO 1 takes the nearest unused groups of its own run.
     - Specification section 12.3
   * - M9
     - The reach margin ignores cells that move after the spares are
       placed.
     - Serious
     - Seen: a free spare flop moved 130 um and 50 cells fell outside the
       reach. Spares are now fixed once legalised, and the reach is judged
       on the final layout.
     - Run spares
   * - M10
     - "A spare never switches" is wrong for the flop's clock pin.
     - Minor
     - Reworded. The spare flops are sinks of the tree and are in the
       skew and flat-timing figures.
     - Specification section 12.1
   * - M11
     - The reset pin of the ECO's flops was not addressed.
     - Serious
     - Each ECO flop takes the reset net of the register next to it, in the
       ``clk`` domain; the patched RTL resets the same registers.
     - Specification section 13.1, ``equiv`` of the ECO sign-off
   * - M12
     - dont_touch covered the tie nets only, and named the wrong step.
     - Minor
     - Gates, ties and tie nets are under dont_touch from placement on;
       the flop stays free for the tree builder and is fixed in place.
     - Specification section 12.1
   * - M13
     - Spare and ECO registers are not scan flops, against section 5.5.
     - Serious
     - Section 5.5 now excludes them. The ECO's six registers are on no
       chain. Test patterns of the ECO'd block must hold them in reset or
       mask their captures. The coverage lost was not measured.
     - Specification sections 5.5 and 13.1
   * - M14
     - The register block's cells were not counted.
     - Minor
     - The ECO uses three groups there, with every cell assigned by
       ``flow/scripts/eco_hot.tcl``.
     - Run eco_hot
   * - M15
     - The tap qualifies with ``access_done``, which must be a one-cycle
       pulse in the cycle of the software write.
     - Minor
     - ``access_done`` rises only in the cycle after a grant, and the next
       grant waits while it is high. The hot_irq test writes STAT_DATA with
       both hot bits set and sees no set. A read completing on flush beat
       0 is excluded only because ``gap_start`` is part of the busy term,
       a margin of one cycle, which the record lists.
     - hot_irq test, run eco_hot
   * - M16
     - The tap must use the signal that commits the write.
     - Minor
     - ``write_enable`` is the port B register that drives the SRAM's
       write enable, the only write qualifier of the port.
     - Specification section 4.3
   * - M17
     - The set latency was given as three cycles, and the gap bound as the
       mask load.
     - Minor
     - Two cycles, and the 8,192-word sweep bounds the gap.
     - Specification section 13.1
   * - M18
     - Two base pins change their net, which "new connections only" does
       not plainly allow.
     - Minor
     - Stated: the D pins of ``irq_level`` and ``hs_rdata[4]``.
     - Specification section 13.1
   * - M19
     - An emptied tie or a repair step would break the cell goals.
     - Minor
     - The ECO runs no repair or clean-up; the sign-off's cell goals are 0.
     - ``frozen`` of the ECO sign-off
   * - M20
     - The long nets' timing, slew and antennas were not shown.
     - Minor
     - The ECO's final report gives the slack into and out of its
       registers at both corners; the antenna checks run on its GDS.
     - Run release_1_2
   * - M21
     - Equivalence needs an RTL patch of exactly the gates' function.
     - Minor
     - The patched RTL states the tap as built; ``equiv`` proves the ECO
       netlist against its synthesis.
     - ``equiv`` of the ECO sign-off
   * - M22
     - Bit 4 repeats every frame for a pixel that stays hot.
     - Minor
     - Stated in the specification and the interface specification.
     - Specification section 13.1
   * - M23
     - The interface specification still showed bits 3:0, said OR for the
       enable, and gave drivers no warning.
     - Minor
     - The ECO's two fields are tabled as the difference from the base,
       the ``irq`` sentence reads AND per bit, and a driver note is added.
     - Interface specification, section 5
