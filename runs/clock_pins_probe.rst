.. ----------------------------------------------------------------------------
.. clock_pins_probe.rst : a tighter top tree against the partition pin spread
.. ----------------------------------------------------------------------------

=================================================
Run clock_pins_probe: top tree at 0.08 ns of skew
=================================================

Sign-off's parasitics put the four partition clock pins 0.294 ns apart at
the slow corner, against 0.1 ns (run signoff_first). The top's tree is built
with ``-max_skew 0.2``, and the pins of ``u_part0`` and ``u_part1`` came
about 0.1 ns later than those of ``u_part2`` and ``u_part3`` in the flow's own
extraction. The top alone was rebuilt from its placement with ``-max_skew
0.08`` on commit a622d16 (the change was not kept), and both layouts were
timed flat with the flow's own SPEF of the top and sign-off's SPEF of the
partition (``FLAT_TOP_DIR`` pointed at a copy). The results are given in the
following table.

================================  ================  ================
Figure, slow corner               -max_skew 0.2     -max_skew 0.08
================================  ================  ================
Partition pins, spread            0.122 ns          0.017 ns
Partition pins, arrival           0.66 to 0.79 ns   1.10 to 1.11 ns
Block insertion, all clk sinks    2.000 to 2.492    2.476 to 3.096
Block skew, all clk sinks         0.492 ns          0.620 ns
Worst setup slack, flat           +1.007 ns         +0.988 ns
Top setup slack, flow, final      +0.159 ns         +0.096 ns
================================  ================  ================

The tighter tree brings the pins together, but it delays the top's own
registers more than the partitions' leaves, and the spread over all ``clk``
sinks then passes the 0.6 ns limit. Neither setting meets both limits, so
the signed-off tree stays, and the pin spread is listed as open. A fix
needs the top's registers balanced to the partitions' leaves rather than to
the partition pins, for example by a latency target on the partition pins
that equals the partitions' insertion (1.53 ns), which was not tried.
