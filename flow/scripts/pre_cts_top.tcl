# -----------------------------------------------------------------------------
# pre_cts_top.tcl : sharper clock edges while the top's tree is built
# -----------------------------------------------------------------------------
# The tree builder balances the top's sinks on placement estimates. A long
# hop into a small buffer came out of routing 0.2 ns later than the rest of
# the tree, with a 0.61 ns edge, and no later step mends the top's own tree.
# A tighter clock-path transition while the tree is built keeps such hops
# short. post_cts.tcl reads the SDC again, so repair and sign-off keep its
# limit.
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
