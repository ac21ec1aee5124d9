.. ----------------------------------------------------------------------------
.. mutant_survivors.rst : the mutants that the bench does not catch
.. ----------------------------------------------------------------------------

==================================================================
Run mutant_survivors: new bench checks, and why five mutants stand
==================================================================

Sign-off draws mutants of the RTL at each level and runs the bench on each
(run signoff_first). Seven survived: two at the partition and five at the
top. Two new bench checks went in on commit 8365155, and the draws were run
again with ``make ci-design-part`` and ``make ci-design-top`` on that
bench. The outcome for each mutant is given in the following table.

======  =====  =========================================================  ===============================
Level   No.    Change                                                     Outcome
======  =====  =========================================================  ===============================
top     0      ``u_part2`` bank 3 staging: one term of the rank adder      caught, ``+test=staging``
               (``prefix[82]``) stuck at 0
top     92     ``u_part2`` mask row 1, pair 9: clock-gate enable with      caught, ``+test=regs``
               ``mask_valid`` stuck at 0
top     4      ``u_part1`` bank 3 merge: member bit of slot 6 in the       survives: no input reaches it
               even-half count of slot 0 stuck at 0
top     29     ``u_part0`` bank 0 merge: slot 3's same-word term in        survives: no input reaches it
               ``first[6]`` stuck at 1
part    30     bank 2 slot 6 bin unit: bit 0 of its height code stuck      survives: no input reaches it
               at 0
part    96     bank 2: ``read_valid`` without its reset                    survives: no input reaches it
top     28     AHB bridge: second stage of the ``clk_ready``               survives: no input reaches it
               synchronizer without its reset
======  =====  =========================================================  ===============================

The two checks that were added are these:

* The staging run sends every set of new words among a bank's eight slots
  into all 16 banks on the 4 x 4 shape, one slot at a time with staging
  empty, so that the rank of each update against the free entries shows in
  the drop counts of every bank, not only in partition 0 bank 0.
* The regs run makes one pixel of every mask pair hot in every partition,
  so that every mask bit loads and the events of each masked pixel are
  seen to stop in the next band.

The top draw then reads 90.0% of all mutants and 100% of the control draw
(86.7% and 95% before). The partition draw is unchanged at 96.7% and 95%.

Survivors that no input reaches
===============================

The five mutants that still survive change nothing that the interface
specification allows an input to reach. No test can catch them, so none was
written; they stay in the draws as survivors. The reasons are these:

* **4 and 29.** Slot 6 (and every slot from 4 to 7) carries events only
  with the 4 x 4 shape, and then it takes macropixel b + 4 of bank b, while
  slots 0 to 3 take macropixel b (Specification, section 3.4). The two
  macropixels lie 256 words apart in the bank, so an event of slot 0 or 3
  never holds the same word as one of slot 6. ``same_word[0][6]`` and
  ``same_word[3][6]`` are therefore always 0, and a stuck member bit or a
  stuck inverse of that term is never seen. (The mutant's terms were read
  from the mutated netlist: the 8-bit member vector of slot 0 and row 3 of
  ``same_word``.)
* **30.** Slot 6 carries events only with H = 4, whose height code is 2
  (or 3, which also selects H = 4); bit 0 of the code has no effect on the
  mapping of either. With H = 2, the only code whose bit 0 matters, slot 6
  has no lane. The shape changes only at a frame start, in the gap, so the
  unit's copy of the code never lags an event.
* **96.** ``read_valid`` takes ``in_valid`` on each edge, and ``in_valid``
  is held at 0 by the same reset. The interface specification requires each
  reset to last at least 100 ns with the clocks running, so ``read_valid``
  is 0 from the first edge in reset, while the sum stage behind it is held
  in reset too.
* **28.** The same holds for the second stage of the ``clk_ready``
  synchronizer: its first stage is reset, and at least five ``hclk`` edges
  fall within a reset of the minimum length. Its output is read only by
  registers that ``hresetn`` holds.

A reset shorter than one clock edge, or one applied with the clock
stopped, would show 96 and 28; the interface specification rules both out,
and the bench does not drive them.

Release 1.3
===========

The RTL of commit a4e50f2 gives new draws (run release_1_3). The partition
reads 96.7 % of all mutants and 90 % of the control draw, the base top
93.3 % and 100 %. The mutants that survive are given in the following
table, with what catches each one outside sign-off's bench.

======  =====  =========================================================  ===============================
Level   No.    Change                                                     Outcome
======  =====  =========================================================  ===============================
part    32     bank 2 staging: bit 3 of ``op_inc_lo`` stuck at 0          caught by ``make unit-bank``
part    92     bank 3 slot 7 bin unit: ``!diff[12]`` stuck at 1 at        caught by ``make unit-bin``
               bin width code 3
top     9      ``u_part0`` bank 1 slot 2 bin unit: ``!diff[12]`` stuck   caught by ``make unit-bin``
               at 1 at bin width code 2
part    98     bank 2: ``read_valid`` without its reset                    survives: no input reaches it
top     28     AHB bridge: second stage of the ``clk_ready``               survives: no input reaches it
               synchronizer without its reset
======  =====  =========================================================  ===============================

Mutant 32 needs an increment of 8 or more in one staging op, which the
bench's short sign-off runs never send. The bank path bench
(``tests/unit/bank_path_tb.sv``) does, and ``make unit-bank``, now part of
``make test``, runs it on the design and on a copy of staging with bit 3
of the low increment cleared, where it finds 8,243 errors. Mutant 92 takes
times before the window as in range at width code 3;
``make unit-bin`` now also runs its bench on that change and fails with
253,798 errors, as it fails on mutant 9, the change it was written for.
Mutants 98 and 28 are those of the table above (96 and 28).
