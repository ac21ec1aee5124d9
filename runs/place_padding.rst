.. ----------------------------------------------------------------------------
.. place_padding.rst : cell padding against the partition's hot spots
.. ----------------------------------------------------------------------------

=======================================
Run place_padding: padding in placement
=======================================

The probe route of run place_first found 15,379 overflowed tracks in the
placed partition, nearly all in hot spots of the front region on Metal2 and
Metal3. Placement packed the front region's logic tightly while the side
channel and the bank channels stayed light.

Global placement now pads every cell by one site on each side and aims at a
density of 0.55 instead of 0.60 (``flow/part/config.mk``). The same netlist was
placed again with ``make place-part`` and probed with the same global route
(flow layer adjustments, unbuffered clock). A padding of two sites with one
more in detailed placement was also tried and routed worse.

==============================  =============  ==============  ==============
Figure                          place_first    one site, 0.55  two sites, 0.55
==============================  =============  ==============  ==============
Overflow, all layers            15,379         8,630           10,870
Overflow, Metal2                7,489          4,434           (not read)
Metal2 usage                    57.2 %         55.5 %          (not read)
Worst setup slack, placed       +0.358 ns      +0.488 ns       +0.540 ns
Worst hold slack, placed        +0.063 ns      +0.127 ns       (not read)
Cells after placement           42,226         41,851          (not read)
Placed utilisation              54.0 %         53.7 %          (not read)
==============================  =============  ==============  ==============

The overflow is still far from zero, so the front region will need more room
or lighter layer reserves before detailed routing; routing was not run. After
a clock tree (tried once, outside the make targets, on place_first), the same
probe read 16,289, so the tree adds little to it.
