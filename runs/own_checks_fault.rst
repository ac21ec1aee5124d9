.. ----------------------------------------------------------------------------
.. own_checks_fault.rst : the project's own checks fail on bad inputs
.. ----------------------------------------------------------------------------

=====================================================
Run own_checks_fault: each own check on a bad input
=====================================================

``make own-checks-self-test`` runs each of the project's own checks on small
inputs made for the purpose, one that must pass and at least one that must
fail, and fails itself if any is judged wrongly. It was run on commit
a3b2277, after the last change to the flat timing and clock-net scripts,
and exited 0. The lines below are from that run.

.. code-block:: text

   xcheck self-test: PASS (the check failed as it must, see build/xcheck/self_test.log)
   scan too_long: FAIL scan_out[0]: 301 flops (at most 300)
   scan mixed_clocks: FAIL scan_out[1]: clocks clk, hclk (one clock port per chain)
   scan broken_link: FAIL scan_out[1] is driven by a constant (0) after 5 flops
   scan held_in_reset: FAIL scan_out[0]: the pattern arrives never, the chain holds 8 flops
   scan self-test: PASS, 0 of 6 cases judged wrongly
   clock_nets: FAIL, 4 exceptions
   clock_nets self-test: PASS
   flat_timing func slow: FAIL, 3 misses
   flat_timing: FAIL, 2 of 2 sessions
   flat_timing self-test: PASS
   targets crowded: FAIL utilisation: 66.7% (at most 50%)
   targets wide_channel: FAIL channels: u_part1 to u_part2 31.00 um (0 to 30 um)
   targets long_chain: FAIL chains: ... chain 0 (clk) holds 301 flops (at most 300)

The reset X check's bad input is a run with no reset pulse, in which the
control outputs stay unknown. The clock-net check's bad layout routes a trunk
on Metal2 and Metal3 without the wide rule. The flat timing check's bad
design loads one partition's clock net with 0.9 pF, which delays its pin
and spreads the clock over the limits.
