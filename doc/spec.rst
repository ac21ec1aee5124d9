==========================
Pieris-HIST specification
==========================

1 Design
========

Pieris-HIST is the photon-timing histogram unit of a 128 x 32 pixel
flash-lidar receiver, built on IHP SG13G2 for automotive Grade 1. The sensor
front end delivers one pixel row per cycle of ``clk`` (115 MHz) on 128 lanes,
each a valid bit and a 12-bit time. The block counts the events of every
pixel, masks hot and saturated pixels, and bins the events of each
macropixel into a histogram of 512 bins. Between subframes it reads and
clears every histogram, finds up to two peaks per macropixel and sends them
to the depth processor as 64-bit records. Software reaches the
configuration, the windows and the pixel statistics through a 32-bit
AHB-Lite port on ``hclk`` (50 MHz, asynchronous to ``clk``).

1.1 Levels and sizes
--------------------

The block has two levels. The partition ``hist_part`` is hardened once and
placed four times (``u_part0`` to ``u_part3``), each taking 32 adjacent
pixel columns. The top ``hist_top`` holds the frame statistics, the peak
search, the registers and the clock spine. The estimated cells and the
sign-off limits of each level are given in the following table.

=========  =========  ================  ================  =====================
Level      Instances  Cells, estimate   Cells, sign-off   SRAMs
=========  =========  ================  ================  =====================
hist_part  4          18,000 each       36,000 each       4 histogram banks
hist_top   1          14,000 own        28,000 own        4 statistics SRAMs
Block                 86,000 (32,000                      20
                      unique)
=========  =========  ================  ================  =====================

The estimate was made before the first synthesis, from 5,000 scan flops and
13,000 other cells per partition (section 9.1). The sign-off figures are not
an estimate. They are the reference of the sign-off size check, which passes
a synthesized netlist of up to 1.5 times as many cells, buffers and ties
aside.

After synthesis the partition holds 38,417 cells, 7,433 of them registers,
and the top 12,230 of its own. The final layouts, fill aside, hold 48,533
and 22,641 (run ``size_record``). The partition thus holds 2.1 times its
estimate after synthesis and 2.7 times in its layout, and the top exceeds
its own only in the layout. The logic of the staging alone, built with
four entries per bank (the smallest depth), has 10,983 cells after
synthesis, near the 13,000 estimated for all the partition's logic. The
counts by unit and by origin in the layout are given in the run record
*Run size_record: cells by unit, from synthesis to layout*.

Every SRAM is ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 512 words of 32 bits with
a read port A, a write port B and a bit mask (685.49 x 219.77 um, all signal
pins on Metal2 along one long edge, Metal1 to Metal4 blocked). The kit's
slow Liberty view gives a read access of about 6.6 ns of the 8.695 ns
period, so read data is registered beside the SRAM before any logic uses
it.

1.2 Rates
---------

Each partition sustains four bin updates per cycle, one per bank, so the
block sustains 16 updates per cycle (1.84 G updates/s at 115 MHz). An event
is in its histogram 4 cycles after it is sampled at the pins, and the sweep
of the peak search takes its first word 9 cycles after the last slot of a
subframe.

2 Frame protocol
================

2.1 Bands, subframes and slots
------------------------------

A frame is eight subframes, one for each band of four rows, acquired in
band order 0 to 7 and then again from band 0. The band of a row is
``pix_row[4:2]`` and the row in the band is ``pix_row[1:0]``. During a
subframe the front end presents the rows of the band in flight as slots, at
most one per cycle, in any row order. A slot is present when
``pix_row_valid`` is high. A slot sampled at edge n is the value on the pins
at rising edge n of ``clk``. ``pix_sf_end`` marks the last slot of a
subframe and is ignored while ``pix_row_valid`` is low.

2.2 Slot filter
---------------

The top and every partition hold identical copies of the slot filter. Its
state (``band_known``, ``expected_band``, ``in_subframe``, ``subframe_ok``
and ``subframe_band``) is reset to zero by ``rst_n``. The filter decides a
slot sampled at edge n in the cycle that follows, by the first matching row
of the following table.

===========================================  ============  ================
Slot                                         Outcome       Counted as
===========================================  ============  ================
Any slot while ``pix_open`` is low           dropped       overrun
First slot, band known and expected          accepted
First slot, band known and not expected      dropped       protocol error
First slot, band not yet known               dropped
Later slot, ``subframe_ok``, same band       accepted
Later slot, ``subframe_ok``, other band      dropped       protocol error
Later slot, ``subframe_ok`` clear            dropped
===========================================  ============  ================

A first slot is one that finds ``in_subframe`` clear. It sets
``subframe_band`` to its band and sets ``band_known``. It sets
``subframe_ok`` when it is accepted and clears it otherwise, and it sets
``in_subframe`` unless it carries ``pix_sf_end``. An overrun changes no
state. A ``pix_sf_end`` slot that finds ``pix_open`` high ends the
subframe whatever its band. It clears ``in_subframe``, sets
``expected_band`` to ``subframe_band`` + 1 (modulo 8) and starts the gap.
Only accepted slots are counted per pixel and histogrammed.

2.3 The gap
-----------

The gap starts with the ``pix_sf_end`` slot, sampled at edge sf. The top
drives ``pix_open`` (to the partitions) and ``pix_busy`` (to the front end)
from registers that change at edge sf+1. In the gap four tasks run side by
side:

a) The count flush. Each partition streams its 128 pixel counts to the top
   and clears them.
b) The mask load. The top sends each partition the masks of the next band.
c) The sweep. It reads and clears every word of every bank, partition 0 to
   3, macropixel 0 to 7, word 0 to 255, one word per cycle.
d) The records and the rebalanced windows of each swept macropixel.

The gap ends at the first edge (e) at which all four are complete, with
every record in the link FIFO and every window written. The sequence for a
gap in which nothing stalls is given in the following table.

============  =========================================================
Edge          Event
============  =========================================================
sf            ``pix_sf_end`` slot sampled by the top and the partitions
sf+1          ``pix_busy`` rises and ``pix_open`` falls, and the
              partitions start the count flush
sf+2          First flush beat on ``st_cnt_*``, start of the mask load, and
              the front end samples ``pix_busy`` high
sf+4          The events of the ``pix_sf_end`` slot are in staging
sf+5          Last edge at which staging sends an entry to its bank
sf+9          Partition 0 samples the first sweep request (macropixel 0,
              word 0)
sf+10         Last update of the subframe written into its bank
sf+65         Last flush beat
about sf+70   Flush and mask load finished in every statistics SRAM
sf+8200       Last sweep request (partition 3, macropixel 7, word 255)
e             Gap end, at which ``pix_busy`` falls, ``pix_open`` rises,
              CONFIG is applied and the new masks take over
============  =========================================================

An unstalled gap ends at e = sf + 8,219 (71.5 us), set by the 8,192 sweep
words and the pipeline behind them. A full link FIFO stalls the sweep and
lengthens the gap (section 4.7). At edge e the top also sets
SF_DONE, takes the PERF_UPDATES and PERF_SLOTS snapshots and, after band 7,
counts the frame, in each case only if the subframe was accepted.

A subframe whose first slot was dropped (``subframe_ok`` clear) has a gap
of the same length. Its counts are flushed but not written, the next band's
masks are loaded, and every word is swept and cleared, with no records and
no window change.

2.4 Overruns and the front end
------------------------------

After a ``pix_sf_end`` slot the front end presents no slot until it has seen
``pix_busy`` rise and then fall. A slot sampled at any edge from sf+1 up to
e-1 finds ``pix_open`` low and is dropped and counted as an overrun, so
nothing can enter the band being flushed. Slots sampled during CLEAR are
overruns too. A slot sampled at edge e or later is handled normally. A
front end that waits for ``pix_busy`` to fall can present its next slot at
edge e+2 at the earliest.

2.5 After a reset and resynchronisation
---------------------------------------

After ``rst_n`` the band is unknown. The first subframe after a reset is
dropped without a protocol error, whatever its band, because masks were
never loaded for it. Its gap loads the masks of the band that follows it.
From then on a subframe whose first slot is not in the expected band is
dropped with one protocol error. The expected band is taken from that
dropped subframe, so the next subframe in band order is accepted again. A
front end that carries on at any band after ``rst_n`` alone is therefore
back in step one subframe later without software. For example, if the front
end continues with band 4, band 4 is dropped and band 5 is accepted.

3 Partition
===========

3.1 Units
---------

A partition takes lanes 32p to 32p+31 (pixel columns of partition p). Its
units are listed in data-flow order in the following table.

==================  ========================================================
Unit                Function
==================  ========================================================
Lane input          Registers the 32 lanes, ``pix_row``, ``pix_row_valid``
                    and ``pix_sf_end`` at the south edge.
Slot filter         The copy of section 2.2. Gives accept, the row in band,
                    ``subframe_band`` and the subframe end.
Mask and count      Current and next mask sets (128 bits each) and a 15-bit
                    saturating count per pixel of the band.
Region alignment    Shifts the registered lanes so that aligned lane j is
                    lane ``cfg_roi_col`` + j, the valid lanes after the
                    masks.
Slot selection      Gives each of the 8 slots of each bank its fixed aligned
                    lane and the window of its macropixel.
Bin unit            Difference, range check, bin, bank and address of each
                    slot event.
Window table        8 bands x 8 macropixels of 12-bit windows.
Merge               One word update per word per bank and slot.
Staging             ``STAGE_ENTRIES`` pending word updates per bank, sent to
                    the bank one per cycle.
Bank (x4)           SRAM read, read data register, forwarding, saturating
                    add, SRAM write.
Sweep port          Serves the read-and-clear requests of the top and
                    returns each macropixel's window and drop count.
Drop counters       One per macropixel, 16-bit saturating.
Count flush         Streams and clears the pixel counts in the gap.
==================  ========================================================

``STAGE_ENTRIES`` is 4 (legal 4 to 16). It is the sizing parameter of the
partition, fixed at the first synthesis at its smallest value, and the
workload's drop counts at that depth are reported with the cell count.

3.2 Pipeline
------------

The registers that a slot sampled at edge n passes are given in the
following table, each with the work done in the cycle before it.

=====  ===============================  ========================================
Edge   Register                         Work in the cycle before
=====  ===============================  ========================================
n      Lane input                       Pins to registers
n+1    Slot registers (valid, time,     Slot filter, masks, count increment,
       window) of each bank slot,       region alignment of the times and the
       pixel counts                     valid lanes, slot selection, window
                                        read
n+2    Slot events (valid, address,     Difference, range check, bin, bank and
       half) for each bank slot         address
n+3    Word updates of each bank        Same-word merge, increments, order
n+4    Staging entries                  Match, allocate, drop count
=====  ===============================  ========================================

An event is in its histogram once it is in staging, so the pin-to-histogram
latency is 4 cycles. The bound is 9 cycles, the edge at which the sweep
takes its first word (section 2.3).

A slot sampled at the gap-end edge e uses the configuration applied at e
in every stage. The region alignment and the slot selection take
``cfg_shape_w``, ``cfg_shape_h`` and ``cfg_roi_col`` from the pins in the
cycle after e. The bin units (n+1 to n+2) register the bin width and the
height from the pins, and the merge (n+2 to n+3) reads the height from a
register of its bank, so both hold the new values from edge e+1 on.

3.3 Macropixel shapes and region of interest
--------------------------------------------

A macropixel is W x H pixels with W and H each 1, 2 or 4, set by the shape
codes of CONFIG (0 gives 1, 1 gives 2, 2 and 3 give 4). A partition
histograms 8 macropixels in each subframe. For aligned lane j and row in
band r, the macropixel column is c = j div W, and the event is in the region
only if c is below the number of macropixels across and ``cfg_roi_col`` + j
is at most 31. The arrangement for each H is given in the following table.

===  ==================  ===============  ==================  ============
H    Macropixels across  Macropixel rows  Macropixel m         Lanes used
===  ==================  ===============  ==================  ============
4    8                   1                c                   8W
2    4                   2                4 (r div 2) + c     4W
1    2                   4                2r + c              2W
===  ==================  ===============  ==================  ============

With 4 x 4 and ``cfg_roi_col`` = 0 the 8 macropixels cover the whole band of
the partition. Smaller shapes cover a region of interest whose first column
is ``cfg_roi_col``. The region is never wrapped and never reaches into the
next partition. Events outside the region are counted for their pixel but
not histogrammed.

3.4 Banks and addresses
-----------------------

Bin b of macropixel m is held in word w = b div 2, the even bin in bits
15:0 and the odd bin in bits 31:16. The four banks hold the 8 macropixels as
given in the following table.

=====  ========================  ============================
H      Bank                      Address
=====  ========================  ============================
2, 4   m mod 4                   256 (m div 4) + w
1      2 (m mod 2) + (w mod 2)   128 (m div 2) + (w div 2)
=====  ========================  ============================

A slot with H = 1 reaches only two macropixels. Without the split by word
parity it would load two banks, and the partition would sustain two updates
per cycle. With it, every shape loads all four banks. Both mappings are one
to one, so each bank word belongs to exactly one macropixel and word.

Slot k of bank b takes a fixed aligned lane for each shape, as the
following table gives, so the selection is a small multiplexer per slot and
no crossbar.

===  ==================================  ====================================
H    Slots 0 to W-1                      Slots W to 2W-1
===  ==================================  ====================================
4    lane Wb + k (macropixel b)          lane W(b+4) + k - W (macropixel b+4)
2    lane Wb + k (macropixel             unused
     4 (r div 2) + b)
1    lane W (b div 2) + k (macropixel    unused
     2r + b div 2)
===  ==================================  ====================================

For H = 1 banks 2c and 2c+1 take the same lanes, and the word parity keeps
each event in one of them. At most 8 events of one slot reach one bank,
with the 4 x 4 shape.

3.5 Bin arithmetic
------------------

The bin unit forms diff = time - window[``subframe_band``][m] as a 13-bit
signed number. The event is histogrammed only if 0 <= diff < (512 << bw),
where bw is the bin width code, and then bin = diff >> bw. The difference
never wraps, so a window near 4095 cannot fold late times into low bins. The
ranges for each code are given in the following table.

====  =========  =================  ==================  ===============
bw    Bin width  Span (512 << bw)   Limit L             Rebalance step
====  =========  =================  ==================  ===============
0     1          512                3584                256
1     2          1024               3072                512
2     4          2048               2048                1024
3     8          4096               0                   2048
====  =========  =================  ==================  ===============

Times and windows are in units of the front end's time count. The limit L
is 4096 - (512 << bw), the largest window whose span ends within the time
range. The window of a slot is read into its slot register, so a window
written during acquisition applies from the next slot on.

3.6 Merging
-----------

The events of one slot bound for one bank that fall in the same word become
one word update {addr, inc_lo, inc_hi}, with inc_lo the events on the even
bin and inc_hi those on the odd bin (each 0 to 8). The word updates of a
slot are ordered by their lowest aligned lane. That order decides which
updates are dropped when staging is full.

3.7 Staging
-----------

Staging holds ``STAGE_ENTRIES`` entries {addr[8:0], cnt_lo[7:0],
cnt_hi[7:0]} per bank in arrival order. At each edge, with the word updates
of one slot arriving, the rules below apply in this order.

1. Send. If sending is enabled and the head entry is valid, the head is sent
   to the bank at this edge and leaves staging.
2. Match. A word update whose address equals that of a valid entry adds its
   counts to the entry. The entry sent at this edge takes no match.
3. Allocate. The updates that found no match take free entries at the tail,
   in their order. The free entries are ``STAGE_ENTRIES`` less the entries
   valid before this edge, so the entry sent at this edge is not free until
   the next edge.
4. Drop. An update that finds no free entry is dropped, and its inc_lo +
   inc_hi events are added to the drop count of its macropixel.

Sending is enabled during acquisition and up to and including edge sf+5.
From sf+6 to the end of the gap nothing is sent, and what remains in staging
is read through by the sweep. The first slot of a subframe, sampled at edge
s, can be sent at s+5, so a subframe of N slots gets N sending edges per
bank, and a bank that is busy in every slot sends one update per slot. An
entry receives at most 8 events per edge for at most ``STAGE_ENTRIES``
edges, so its 8-bit counts cannot reach 255.

3.8 Bank pipeline and forwarding
--------------------------------

A bank op is {addr, inc_lo, inc_hi, clear}. The edges of an op sent at
edge t are given in the following table.

=====  ==========================================================
Edge   Step
=====  ==========================================================
t      Staging output register (front region)
t+1    Bank input register, beside the SRAM
t+2    Port A samples the read address
t+3    Read data register, with the forwarding compares made in
       the cycle before
t+4    Write-data register: forwarding select, 16-bit saturating
       add of each half
t+5    Port B writes the word
=====  ==========================================================

The ops sent at t+1, t+2 and t+3 read the word before the op sent at t has
written it. The op sent at t+3 reads on the edge of that write, where port
A returns undefined data. Each of these three older ops is a forwarding
source. The compares against the write-data register and the two registers
that keep the last two written ops are made a cycle early, and the youngest
match supplies the data in place of the SRAM's. Port A data is never used
for a word that port B writes on the same edge. The forwarding select, the
add and the write-data register form the one-cycle loop, so a bank accepts
an update to any word, including the one just updated, every cycle.

Each half adds its increment with saturation at 65,535. A clear op writes
zero, returns the saturated sum as its result and forwards zero to later
ops.

3.9 Sweep read-through and clear
--------------------------------

A sweep request (macropixel, word) is mapped to its bank and address with
the applied shape. The staging of that bank is searched for the address. A
matching entry supplies inc_lo and inc_hi and is invalidated, and the op
goes down the bank pipeline as a clear op, taking the staging output
register. The result is the SRAM word plus the pending entry, saturated at
65,535 in each half, and the word is left at zero with no pending entry.
The result of word 0 carries the macropixel's window and drop count, and
that drop counter is cleared.

The last update of a subframe is sent by edge sf+5 and written at sf+10.
The first sweep request, sampled at sf+9, is read at sf+13, so the sweep
sees every update without forwarding from the acquisition. The sweep reads
every bank word exactly once, so staging is empty when it ends. The port
timing is given in the Pieris-HIST interface specification, section 6.

3.10 Saturation
---------------

The widths and limits of every count in the block are given in the
following table.

=========================  =====  ==============================
Count                      Bits   At the limit
=========================  =====  ==============================
Pixel count                15     saturates at 32,767
Staging entry, each half   8      cannot reach 255
Bin (half of a bank word)  16     saturates at 65,535
Sweep result, each half    16     saturates at 65,535
Drop count per macropixel  16     saturates at 65,535
PROTOCOL_ERRORS, OVERRUNS  16     saturate at 65,535
Frame counter              16     wraps
=========================  =====  ==============================

3.11 Counts and masks
---------------------

Every event of an accepted slot is counted for its pixel, masked or not and
inside the region or not. An event is histogrammed only if its pixel's bit
in the current mask set is clear. The next mask set is loaded by the top in
the gap. The partition copies the next set into the current set on every
edge while ``pix_open`` is low, the last copy being made at the edge where
``pix_open`` rises, so every slot accepted after the gap uses the new set.
The count flush reads and clears the counts in the gap (Pieris-HIST
interface specification, section 6).

3.12 Reset clear
----------------

Each partition counts the 512 cycles of CLEAR on its own and writes zero to
every word of its four banks, one address per cycle on port B.

4 Top
=====

4.1 Units
---------

The units of the top are given in the following table.

======================  ===================================================
Unit                    Function
======================  ===================================================
Reset synchroniser      Two-stage release of ``rst_n`` for the ``clk``
                        domain, bypassed by ``test_mode``.
Frame control           Slot filter, CLEAR, gap sequence, ``pix_open``,
                        ``pix_busy`` and the frame counter.
Statistics (x4)         Statistics SRAM p for partition p: reset clear,
                        flush write, hot bits, mask load, software access.
Peak search             Sweep requests, local maxima, the two largest peaks
                        and the records.
Rebalance               New window of each swept macropixel.
Link FIFO               16 records of 64 bits towards the depth processor.
Register block          ``clk`` side of the registers and of the handshake.
AHB bridge              ``hclk`` side: AHB-Lite slave, local registers,
                        synchronisers.
Performance counters    Bank updates and accepted slots per subframe.
======================  ===================================================

4.2 Frame control
-----------------

Frame control registers ``pix_row_valid``, ``pix_row`` and ``pix_sf_end`` at
the same edge as the partitions' lane registers and runs its slot filter in
the following cycle. It holds CLEAR for 512 cycles after reset, then sets
``pix_open`` (one register per partition) and clears ``pix_busy``. It runs
the gap of section 2.3 and ends it when the statistics, the sweep, the
records and the window writes report done. The frame counter counts the
accepted band-7 subframes since reset and wraps at 16 bits.

4.3 Frame statistics
--------------------

Statistics SRAM p holds the 1,024 pixels of partition p, two per word, each
a mask bit and a 15-bit count. Word (band x 4 + row) x 16 + column pair
holds the even column of the pair in bits 15:0 and the odd column in bits
31:16. The mask bit is the top bit of each half.

In the gap of an accepted subframe the flushed counts are written to the
words of ``subframe_band`` under the bit mask. The count bits are always
written. The mask bit is written only to set it, when the count is at or
above HOT_LIMIT, and it is never cleared by the flush. The hot bit is
therefore sticky: only software (STAT_DATA) and the reset clear clear it. A
dropped subframe writes nothing. In the block built with ECO 1 each such
flush write of a mask bit also sets IRQ_STATUS bit 4 (section 13.1).

In every gap the top reads the 64 words of ``expected_band`` and sends
partition p mask = hot or (count >= SAT_LIMIT) for each pixel. The count is
that of the band's last accepted subframe, one frame earlier. The flush and
the mask load use different bands, so they never touch the same word. A
software access to STAT_DATA waits while CLEAR, the flush or the mask load
of that SRAM runs. During CLEAR every word of the four SRAMs is written to
zero.

4.4 Peak search
---------------

For each macropixel of an accepted subframe the swept counts are h[0] to
h[511]. Bin b is a local maximum if h[b] >= PEAK_THRESHOLD, h[b] > h[b-1]
and h[b] >= h[b+1], with h[-1] = h[512] = 0. An all-zero histogram has no
peak. The two largest maxima by count are reported, ties going to the lower
bin. The time of a peak is window + (b << bw), taken modulo 4096 in 12 bits.
The window is the one returned with word 0, which is the window used to bin
the subframe unless software changed it during acquisition. A window at or
below L keeps the time below 4096.

4.5 Records
-----------

For each macropixel of an accepted subframe, in sweep order, the peak
search writes the rank-0 peak record, the rank-1 peak record (those that
exist) and then a summary record. A peak record carries the band, the
partition, the macropixel, the rank, the frame counter, the peak time and
the count. A summary carries the number of peaks, the window used and the
drop count of the macropixel. At most 96 records are written in one gap. The
bit layouts are given in the Pieris-HIST interface specification, section
3.2.

4.6 Rebalance
-------------

After each macropixel of an accepted subframe the window of
(``subframe_band``, m) in partition p is rewritten, for use when that band
is acquired in the next frame. With L = 4096 - (512 << bw) and the old
window taken from word 0, the rule is as follows.

- A peak was found: new = clamp(time of the rank-0 peak - LEAD, 0, L), the
  subtraction being signed.
- No peak, old >= L: new = 0, so the search wraps to the start.
- No peak, old < L: new = min(old + (256 << bw), L).

The clamp keeps every window within 0 to L, so a peak near time 0 with a
large LEAD gives 0 and not a wrapped window near 4095. The rebalance write
goes through the partition's window port. When a software write to the
window table falls on the same cycle, the rebalance write goes first and the
software write a cycle later, so the software value stands.

4.7 Link FIFO
-------------

The link FIFO holds 16 records of 64 bits. ``dl_valid`` is high while it is
not empty, and a record leaves at each edge where ``dl_valid`` and
``dl_ready`` are both high. The sweep never drops a record. It requests the
first word of a macropixel only when the FIFO, counting the records it holds
and three entries reserved for each macropixel still in flight, has room for
three more. Each macropixel then holds three entries until its records are
written. While ``dl_ready`` is held high the sweep never stalls. A
slower depth processor stalls the sweep and lengthens the gap, and
``pix_busy`` stays high until the gap ends.

4.8 Registers
-------------

The register block holds the configuration (CONFIG, staged and applied at
the next gap end or CLEAR end), the thresholds, the status and error counts,
the interrupt, the performance counters and indirect access to the windows
and to the statistics SRAMs. ID and BRIDGE are answered by the AHB bridge on
``hclk``. Every other register sits in the ``clk`` domain and is reached
through the handshake of section 5.3. The register map is given in the
Pieris-HIST interface specification, section 5.

4.9 Performance counters
------------------------

The top counts the entries sent from staging to the 16 banks and the
accepted slots of each subframe. At the end of the gap of an accepted
subframe the two counts are copied to PERF_UPDATES and PERF_SLOTS, and both
counts restart at every gap end. Their ratio is the bank updates per
accepted slot, 16 when every bank is busy in every slot.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks of each mode are given in the following table.

=====  =========  =========  ============================================
Clock  func       shift      Sinks
=====  =========  =========  ============================================
clk    8.695 ns   40 ns      Partitions, and the top except the bridge
hclk   20 ns      40 ns      AHB bridge and its synchronisers
=====  =========  =========  ============================================

``clk`` and ``hclk`` are asynchronous. Only the handshake, the ``clk_ready``
flag and the interrupt cross between them, each through a two-flop
synchroniser (``hist_sync2``).

5.2 Resets
----------

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through a two-stage synchroniser in the top, whose output also
drives the partitions' ``rst_n``, timed by recovery and removal so that all
four leave reset in the same cycle. ``hresetn`` resets the ``hclk`` domain.
It is released synchronously by the AHB system, so it drives the ``hclk``
flops directly, with recovery and removal timed, and the first transfer
after it is decoded normally. Either reset may be asserted alone. What each
does is given in the following table.

=================  ===========================  ===========================
Part               ``rst_n`` alone              ``hresetn`` alone
=================  ===========================  ===========================
``clk`` domain     Restarts: CLEAR, band        Keeps running, keeps its
                   unknown, counts and drop     registers, histograms,
                   counts zero, registers and   windows and records.
                   windows at reset values,
                   link FIFO empty.
``hclk`` domain    Keeps running. ID and        Restarts: ``hreadyout`` 1,
                   BRIDGE answer. A pending     ``hresp`` OKAY, request
                   ``clk``-domain access ends   low, acknowledge
                   with ERROR unless its        synchroniser busy,
                   acknowledge was already      ``clk_ready`` and ``irq``
                   on its way.                  synchronisers 0.
Pins               ``pix_busy`` high and        ``irq`` low until its
                   ``dl_valid`` low from the    synchroniser passes the
                   assertion to the end of      interrupt again.
                   CLEAR.
=================  ===========================  ===========================

``pix_open`` stays low, ``pix_busy`` high, ``dl_valid`` low and
``clk_ready`` low during reset and CLEAR. CLEAR lasts exactly 512 cycles.
If the synchronised reset is released at edge r, the banks are written at
edges r+1 to r+512 and the statistics SRAMs one edge later, and at edge
r+512 ``pix_busy`` falls, ``pix_open`` rises and ``clk_ready`` rises.
Counted from the pin, r is the second edge that samples ``rst_n`` high.

Each reset must be held for at least 100 ns (5 ``hclk`` periods and 11.5
``clk`` periods). The minimum covers one round trip of the handshake,
derived in the following table for the worst phase of the two clocks.

=============================================  =========================
Step                                           Worst time
=============================================  =========================
Request through the ``clk`` synchroniser       3 ``clk`` periods, 26.1 ns
Access and acknowledge register                1 ``clk`` period, 8.7 ns
Acknowledge through the ``hclk`` synchroniser  3 ``hclk`` periods, 60.0 ns
Round trip                                     94.8 ns
=============================================  =========================

While ``hresetn`` is held the request is low, so within 26.1 ns the
``clk`` side sees it fall and within one more cycle drops an unfinished
access or lowers its acknowledge. A reset of at least one round trip
therefore ends with the handshake idle on both sides, and the first
transfer after it starts cleanly. With ``rst_n`` the ``clk`` side clears at
once, and the bridge sees ``clk_ready`` fall within 3 ``hclk`` periods
(60 ns), well inside the 100 ns. ``clk_ready`` then stays low through the
512 cycles of CLEAR, so no request from before the reset can be acted on.
The ``clk`` side also acts only on a request that it has seen low since its
own reset. The outcomes at the AHB port are given in the Pieris-HIST
interface specification, section 7.

5.3 Handshake
-------------

A ``clk``-domain register access crosses on a four-phase request and
acknowledge handshake. The bridge holds the address, direction and write
data in payload flops without reset, which change only when a new transfer
starts. It waits for the synchronised acknowledge to be low, raises the
request, waits for the acknowledge, completes the transfer and lowers the
request. The ``clk`` side copies the payload when it starts the access,
performs it, loads the read data and raises the acknowledge, and lowers the
acknowledge when it sees the request low. An access whose request falls
before it completes is dropped without an acknowledge. The acknowledge
synchroniser on the ``hclk`` side resets to busy (1), and the ``clk_ready``
and interrupt synchronisers reset to 0.

5.4 Modes
---------

The block has two modes, ``func`` and ``shift``. In ``func``
``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, both clocks
run at 25 MHz, the clock gates are forced open and ``rst_n`` reaches the
``clk`` flops directly, bypassing its synchroniser.

In ``shift`` the tester drives ``clk`` and ``hclk`` from two channels at
the same 40 ns period, with no phase relation between them, so the two
clocks stay asynchronous in both modes. Every scan chain lies within one
domain, so no shift path crosses between them. ``scan_en`` reaches the flops
of both domains and is set up to the edges of each, with the 3.5 ns input
budget of section 9.4 counted from ``clk``. Into the ``hclk`` flops it is
bounded by one ``hclk`` period, the 40 ns shift period, in place of the
8 ns bound of the functional crossings, which covers the handshake alone.

5.5 Scan
--------

Every flop of the function is a mux-D scan flop, inserted after synthesis.
The spare flops of section 12 are not, and neither are the registers that
an ECO builds from them (section 13). The RTL declares
``scan_in``, ``scan_out`` (tied low), ``scan_en`` and ``test_mode``. The
chains are given in the following table. No chain holds more than 300
flops, and no chain mixes ``clk`` and ``hclk`` flops.

===========  ======  ===========  =======================================
Level        Chains  Clock        Bits of ``scan_in`` and ``scan_out``
===========  ======  ===========  =======================================
hist_part    32      clk          [31:0] of the partition
hist_top     14      clk          [141:128] of the block
hist_top     2       hclk         [143:142] of the block
Partition p  32      clk          [32p+31:32p] of the block
===========  ======  ===========  =======================================

32 chains of at most 300 flops give room for 9,600 flops per partition, and
14 give 4,200 for the top's own ``clk`` flops.

5.6 Clock gating
----------------

Wide, rarely written register banks are clock gated: the rows of the window
table, the entries of the link FIFO, the rows of the next mask set and the
current mask set. Each gate is ``sg13g2_slgcp_1`` behind the wrapper
``hist_clock_gate`` (GATE = enable, SCE = ``test_mode``), so every gate is
open in test. A gate drives at most six sinks, or a leaf buffer after the
gate drives them, to keep the slew at the clock pins within 150 ps at the
typical corner. SRAMs, clock gates and synchronisers sit behind their own
wrapper modules.

6 Floorplan
===========

6.1 Block
---------

The die is a rectangle of 3892.32 x 2925.72 um (LEF view of run
``release_1_5``). Its regions, from the south edge to the north edge,
are given in the following table.

=============  =========  ==================================================
Region         Height     Contents
=============  =========  ==================================================
Top band       about      Each lane's port buffer and hold cells straight
               20 um      below its partition pin, and the repeaters of the
                          frame-control nets
Partitions     2.51 mm    ``u_part0`` to ``u_part3`` side by side in column
                          order, 30 um apart at most, 30 um from the west
                          and east edges
Logic band     about      Clock spine, partition interface registers,
               150 um     statistics logic, and the peak search below the
                          centre column
SRAM row       about      S0 and S1 at the west end, S2 and S3 at the east
               240 um     end, pins facing south, each mostly over its
                          partition. The centre column between S1 and S2
                          (about 600 um) holds the register block, the
                          clock crossing and the link FIFO. Each SRAM's
                          read-data register sits in the row below its
                          output pin, so that the access and the wire to
                          the logic band take a cycle each
=============  =========  ==================================================

The pin sides of the block are given in the following table.

=========  ================================================================
Edge       Pins
=========  ================================================================
South      ``pix_valid`` and ``pix_time`` of each lane straight below its
           partition pin, and ``pix_row_valid``, ``pix_row``, ``pix_sf_end``
           and ``pix_busy`` at the middle channel
North      ``dl_*``, AHB-Lite, ``irq``, ``clk``, ``hclk``, ``rst_n`` and
           ``hresetn`` at the centre column
West       ``scan_in`` and ``scan_out`` bits [63:0] (partitions 0 and 1),
           ``scan_in`` bits [143:128], ``scan_en`` and ``test_mode``, all
           beside the logic band
East       ``scan_in`` and ``scan_out`` bits [127:64] (partitions 2 and 3)
           and ``scan_out`` bits [143:128], beside the logic band
=========  ================================================================

6.2 Partition
-------------

Each partition is 935.52 x 2502.36 um (LEF view of run ``release_1_5``,
section 9.1). The front region at its south holds
the lane registers in column order along the edge, then the mask and count
arrays, the bin units, the merge and the staging. Above it the four SRAMs
form one stack in R0 and MX pairs, so that two pin edges face one channel.
From south to north the stack is B0 (pins south, bank 0 logic at the top of
the front region), B1 (pins north), channel C12 (banks 1 and 2, about
160 um), B2 (pins south), B3 (pins north) and a north channel (bank 3 and
the ports to the top, about 100 um). A side channel of about 100 um on the
west carries the update streams to banks 1 to 3 (about 30 bits each), the
sweep, statistics and configuration buses and the clock trunk, because only
Metal5 crosses an SRAM and it runs east to west. A second side channel of
about 140 um on the east takes the logic of the banks that does not fit
beside the stack. Both side channels are held to 40% density at placement.

The partition's lane inputs and ``pix_row_valid``, ``pix_row`` and
``pix_sf_end`` are on its south edge, the lanes in column order. Every
other port is on the north edge, which faces the top's logic band: the
clock pin above the west side channel, then the scan inputs, reset and
test enables, the configuration, sweep and statistics ports, and the scan
outputs at the east end.

7 Clocking
==========

The ``clk`` trunk runs from the north-edge pin down the centre column to a
spine in the logic band, and from the spine to each partition's clock pin
on its north edge. Inside the partition the trunk runs south through the
west side channel to the bank channels and on to the front region (section
7.1). A first
layout with the pin on the west edge, at mid-height, left the top's tree
reaching the pins round the partitions through the 30 um channels, and the
top missed hold by 0.49 ns after the clock tree (run ``route_first``). The top's own flops and SRAMs are balanced to the
partitions' leaves. ``hclk`` stays in the centre column. Every clock net
above the leaf buffers runs on Metal4 or Metal5 with double width and double
spacing. The clock budgets are given in the following table.

===================  ============================================  ==================
Item                 Value                                         Checked by
===================  ============================================  ==================
Top insertion        at most 2.4 ns from the block pin to each     top sign-off and
                     partition pin, the four within 0.1 ns         flat clock script
Partition insertion  at most 2.7 ns from its pin to any sink       partition sign-off
Partition skew       at most 0.3 ns                                partition sign-off
Top sinks            within 0.2 ns of the partitions' mean leaf    flat clock script
                     arrival
Block insertion      at most 5.1 ns from the block pin to any      flat clock script
                     flop or SRAM
Block skew           at most 0.6 ns between the latest arrivals    flat clock script
                     at any two ``clk`` sinks at one corner
===================  ============================================  ==================

The flat clock script checks insertion and skew over every ``clk`` sink at
both corners, because each level's sign-off counts only its own registers.
It applies the grade's derates after the mode SDC, as sign-off does, so the
insertion is the latest derated arrival. The skew is the spread of the
latest arrivals at one corner. The spread from the earliest early arrival
to the latest late one also contains the derates' on-chip variation, which
the slacks already cover, so it is reported beside the skew and not judged.
The split is derived in section 9.3.

7.1 Partition clock
-------------------

The partition's root buffer stands straight below the clock pin and is
fixed there. The tree builder then builds one tree over all sinks, and the
stages that carry the whole clock, from the root to the first stage that
drives more than one stage, are placed again along a corridor. The
corridor runs down the centre line of the west side channel, at least
45 um from the SRAMs' west edges, and turns east 40 um below the front
region's top edge, 53 um below bank 0's pin row, to the branch stage, which
keeps its place across the front region. The repeaters are spaced evenly
along the corridor. Each stage is found from the clock port, by query.

The branch stage feeds the front region's subtrees. The subtrees that clock
the bank and north channels would climb back past the SRAMs from the
branch, through a side channel, and their registers were the latest of the
partition. They are fed instead from a tap in the west side channel beside
the repeater nearest their height, so that their trunk runs along the
middle of the bank channel, about 70 um from the pin rows of banks 1 and 2.
The tap's cell and up to two delay stages ahead of it are chosen by timing
every choice on the placement and keeping the one with the smallest spread
of the latest register arrivals at the slow corner, with the channels'
registers counted 0.13 ns later than the estimate.

The placement estimate does not time the routed clock wires closely
enough for the skew budget, neither the tap's branch nor the others (run
layout_targets), so the skew is set on the extracted routed layout, at the
slow corner, where its budget holds. The routed repair sizes the tree's own buffers and inverters
one drive step at a time: a cell that carries the latest register but not
the earliest takes the next stronger cell, and one that carries the
earliest but not the latest the next weaker one. It takes the step that
narrows the spread of the latest register arrivals most, while a step
narrows it by more than 2 ps, up to 24 steps. A step must keep the clock
path transition within 90% of its limit, and the worst setup slack at the
smaller of its value before the sizing and 0.1 ns, since moving registers
against the SRAMs' clocks moves the SRAM read path. Cells that carry both
registers, the whole-clock stages among them, and clock gates keep their
cells, and a cell fixed in place (the trunk and the tap) takes only a cell
no wider than its own. The resized cells' nets are routed again with the
repair, and the sizing runs once more on the wires that this gives.

Every cell with a pin on a trunk net, the root aside, is padded by three
sites on each side while the moved stages are legalized, so that the wide
wire can reach its pins without narrowing. A stretch without the wide rule
is allowed at a pin only, up to 4 um, counting pieces joined by vias as one
stretch. The router narrows the wide wire inside a box round each pin that
the net enters, so a trunk that passes a load's pin on its way to another
can narrow for up to 15 um. After the routed repair, every trunk net
with a narrowed stretch over 3 um is routed again, ahead of all other nets,
and the build stops if one is left after three passes.


8 Power
=======

The partition grid is Metal5 and TopMetal1, with Metal5 straps across each
SRAM's Metal4 supply pins, and the partition's supply pins are on
TopMetal1. The top adds TopMetal2 straps, which are the block's supply
pins, and joins the partitions from TopMetal2. Signals route on Metal1 to
Metal5 at both levels. The static IR drop is 3% per rail for the block,
divided into 1.5% per rail per level, because the drops of the two levels
add (18 mV of 1.2 V each).

9 Budgets
=========

9.1 Partition outline
---------------------

The partition's width is the SRAM width plus the channels: 100 um of side
channel on the west, 685.49 um of SRAM and 140 um on the east, 925.9 um of
core. The height follows from the cells, so that the placed standard-cell
area over the core less the SRAMs is 50%, within one point. Scan,
placement, the clock tree and repair took the synthesized area up by a
factor of 1.106 on the first routed partition (run signoff_first), so the
outline is planned at 50% of the synthesized area times that factor. The first estimate below was made
before the first synthesis. The first estimate is
about 5,000 scan flops of 69 um2 (``sg13g2_sdfrbp_1``) and 13,000 other
cells of about 10 um2, 475,000 um2 in all, plus 15% for the clock tree
and repair, about 546,000 um2. The derivation is given in the following table.

===========================================  ==================  ==========
Item                                         Area                Note
===========================================  ==================  ==========
Placed standard cells                        546,000 um2         estimate
Free core at 50%                             1,092,000 um2       estimate
Four SRAMs                                   602,600 um2
Core needed                                  1,694,600 um2       estimate
Height at 797.5 um wide                      2.12 mm             estimate
First outline                                0.80 x 2.2 mm       47% at the
                                                                 estimate
===========================================  ==================  ==========

The first synthesis gave 38,421 cells and 772,476 um2 of standard cells, each flop counted as its scan twin, at
four staging entries. Planned at 44%, the first outline was 935.52 x
2562.84 um, and the routed partition held 48.4% (run signoff_first). Planned
at 50% of the grown area, the floorplan script sets 935.52 x 2506.14 um
(2,344,544 um2, under the goal of 2,345,000 um2), and the routed partition
holds 50.2% (runs outline_50 and closure). From the smaller synthesis of
release 1.3 the script sets 935.52 x 2502.36 um (2,341,008 um2). The
routed partition of release 1.5 holds 50.8% (867,105 um2 of cells, run
``release_1_5``), after the routed stage gives its hold cells and other
cells the smallest sizes that the extracted layout allows; its cell area
stays above the area goal of 790,000 um2.
The SRAM stack with its halos and channels takes about 1.11 mm of
the height, and the front region the rest.

9.2 Die
-------

The width is 30 um of margin on each side, four partitions of 935.52 um
and three channels of 29.76 um, 3892.32 um. The height is the top band
(22.7 um), the partitions (2502.36 um), the logic band (153.4 um) and the
SRAM row with its halos (239.8 um), 2925.72 um, which gives 11,387,838 um2
against the goal of 11,450,000 um2. Two SRAMs at each
end take 2 x 685.49 um, which leaves 1120 um for the centre column.

9.3 Clock insertion and skew
----------------------------

The block's insertion limit of 5.1 ns is split as 2.4 ns from the top pin
to each partition pin and 2.7 ns inside the partition. The top's own sinks
are bound by the same 5.1 ns directly. The partitions' leaves lie within a
window of 0.4 ns (0.1 ns between the four pins plus 0.3 ns inside), and
that window contains their mean arrival. The top's sinks lie within 0.2 ns
of the mean, so the spread over all ``clk`` sinks is at most
0.4 + 0.2 = 0.6 ns, the block's skew limit. Without the split, four
partitions that each pass alone with 0.3 ns on pins 0.56 ns apart would
give 0.86 ns.

The four partition clock pins hang on a tree of their own rather than on
the top's general tree: one root buffer midway between the outer pins, fed
from the ``clk`` port's net, and one buffer midway between each pair of
pins, all 20 um north of the pins, so that the wires from the root to the
four pins are of equal length. The path has as many stages as the top's
general tree. The top's own sinks still arrived later than the partitions'
mean leaf arrival, all of them, so the routed repair gives that root a
sg13g2_buf_8, which delays the four pins together by about 0.115 ns at the
slow corner and puts the mean near the middle of the top sinks' window
(run top_balance).

The tree builder builds the top's tree for 0.25 ns clock edges, against the
SDC's 0.4 ns, because it balances on placement estimates and a long hop
into a small buffer came out of routing 0.2 ns later than the rest of the
tree (run clock_plan). Repair and sign-off keep the SDC's limit.

The ``clk`` pin's net leaves the pin straight inward. The router keeps
the default width on a segment that starts at a pin, so a run along the die
edge to a root buffer beside the pin breaks the trunk rule. Metal4 and
Metal5 are kept out of a 3 um band along the north edge, 100 um to each
side of the ``clk`` pin and open at the column of every pin on that edge,
for the routing.

9.4 Port budgets
----------------

Every port budget counts from the mean clock arrival at the registers:
from the register clock pin nearest that mean, which the constraints
choose when they are read. The layout flow reads them on each stage's own
parasitics, with no derate set, as sign-off does. One pin then serves both
corners of a flow session, where sign-off chooses one for each corner; on
the partition of release 1.4 the two pins lay 3 ps apart at the slow
corner (run ``flow_reference``). The
top's budgets, with what each leaves inside the block after the setup
uncertainty of 0.26 ns, are given in the following table.

=========================  =====  ========  ========  ===================
Ports                      Clock  Max (ns)  Min (ns)  Left inside (ns)
=========================  =====  ========  ========  ===================
Front-end inputs           clk    3.5       0         4.94
``pix_busy``               clk    4.3       0         4.14
``dl_valid``, ``dl_data``  clk    4.3       0         4.14
``dl_ready``               clk    3.5       0         4.94
AHB-Lite in and out        hclk   9.0       0         10.74
=========================  =====  ========  ========  ===================

The budgets of ``pix_busy`` and ``dl_ready`` are set here. ``pix_busy``
leaves a register in the top and takes the same 4.3 ns as the depth link's
outputs, which leaves about 4.1 ns for the route to the south edge.
``dl_ready`` takes the 3.5 ns of the other inputs, and feeds only the link
FIFO beside its pin.

The partition's budgets are derived from the top's and are given in the
following table.

=============  ========  ========  ============================================
Group          Max (ns)  Min (ns)  Ports and derivation
=============  ========  ========  ============================================
Lanes          4.0       0         ``pix_valid`` and ``pix_time``. 3.5 ns at
                                   the die pin plus 0.5 ns in the top band.
Frame control  4.5       0         ``pix_row_valid``, ``pix_row`` and
                                   ``pix_sf_end``. 3.5 ns plus 1.0 ns of
                                   repeated nets from the middle channel.
From the top   3.5       0         ``pix_open``, ``cfg_*`` inputs, ``pk_*``
                                   inputs, ``st_mask_*`` and ``rst_n``. A top
                                   register and its route.
To the top     4.3       0         ``pix_issue``, ``cfg_win_rdata``, ``pk_*``
                                   outputs and ``st_cnt_*``. The route to a
                                   register in the logic band.
=============  ========  ========  ============================================

In ``shift`` the test inputs take 3.5 ns and ``scan_out`` 4.3 ns of the
40 ns period. ``scan_in`` and ``scan_out`` count from the clock of their
chain. ``scan_en`` takes its 3.5 ns against ``clk``, and reaches the ``hclk``
flops within one ``hclk`` period (section 5.4).

9.5 SRAM read path
------------------

The read access of about 6.6 ns at the slow corner becomes about 7.3 ns with
the late derate of 1.10. With 0.26 ns of uncertainty and the register's
setup, about 1 ns of the 8.695 ns period is left for the wire to the read
data register, which is therefore placed beside the SRAM pins. The same
holds for the statistics SRAMs.

10 Grade
========

The targets apply at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, and hold is met at the fast corner too. Grade 1 adds a 5% late
aging derate on the cell delays of data and clock paths. The values applied
by the grade set-up script and the SDC, which only tighten the kit, are
given in the following table.

==========================  ==========
Item                        Value
==========================  ==========
Late cell derate            1.10
Early cell derate           0.95
Net derate, late and early  1.05, 0.95
Max transition, data nets   1.0 ns
Max transition, clock nets  0.4 ns
Setup uncertainty           0.26 ns
Hold uncertainty            0.05 ns
==========================  ==========

11 Verification
===============

The self-checking top-level testbench is written from this specification
and the Pieris-HIST interface specification, apart from the RTL, and checks
against the reference model. Its runs are given in the following table.

=====================  ====================================================
Run                    What it covers
=====================  ====================================================
``+test=workload``     Sustained subframes of the 4 x 4 shape on random
                       rows, with slots back to back and all 16 banks
                       busy, the activity for power and the two figures
                       below
``+test=shapes``       Every pair of shape codes, with 2 x 1 and 4 x 1 on
                       rows 0 and 2 at four updates per cycle per
                       partition, region positions, bin widths and both
                       ends of the time range
``+test=directed``     Forwarding cases X, Y, X and X, Y, Z, X, an update
                       meeting an entry being sent, read-through
                       saturation at 65,535, window clamp and wrap, peak
                       ties and edge bins
``+test=staging``      Full staging, drop order and drop counts per
                       macropixel, the DROP interrupt, staging empty after
                       each sweep
``+test=protocol``     First subframe after reset, wrong bands,
                       resynchronisation, a slot in each cycle after
                       ``pix_sf_end``, overruns, ``pix_busy`` edges
``+test=link``         Record order and formats, ``dl_ready`` held low, a
                       full FIFO that stalls the sweep, no record lost
``+test=regs``         Reset values, access and fields of every register,
                       ERROR responses, unmapped addresses, CONFIG staging,
                       indirect window and statistics access, ``irq``
``+test=resets``       ``rst_n``, ``hresetn`` and both, at the minimum
                       length, in mid-traffic and in each cycle of a
                       crossing transfer, from a random start state, and an
                       access in the first cycle after each reset
``+test=model_cases``  A case written by the reference model
                       (window_ends); with ``+long`` every case, each of
                       whose checks a shorter run also makes
``+test=gap_end``      Slots in every cycle through two gaps, at whose
                       ends CONFIG changes the height and the bin width,
                       so that the slots sampled at e and e+1 open the
                       next band
=====================  ====================================================

The workload run prints two figures, whose goals are given in the following
table.

==============================  ======  ===================================
Figure                          Goal    Measured as
==============================  ======  ===================================
``FIGURE updates_per_cycle``    >= 16   PERF_UPDATES / PERF_SLOTS after a
                                        workload subframe
``FIGURE latency_cycles``       <= 9    Events in the ``pix_sf_end`` slot
                                        placed in the first words that the
                                        sweep reads, and found counted
==============================  ======  ===================================

The sweep reads partition 0, macropixel 0, word 0 at sf+9, so the latency
figure is 9 when those events are counted, against the internal latency of
4 cycles to staging.

The bank pipeline (staging with merge, send, match and allocate, the
bank's read, forwarding and write, and the sweep read-through and clear) is
model-checked in Murphi with ``make model`` before its RTL is written. The
model, the size at which requests collide in it, what it leaves out and
what had to be decided are described in Model check of the bank pipeline.
Each counterexample it finds becomes a directed test.

11.1 Verification matrix
------------------------

Each requirement of this specification and of the Pieris-HIST interface
specification is shown by a bench run, a make target or a group of the
sign-off command, as given in the following table. Every bench run compares
the records and register reads with the reference model. The run column
names the record in which the result stands, and layout figures are given
in that record. A check marked (1) was added to the bench after run
``top_closure`` and first ran in sign-off in run ``release_1_0``.

.. list-table::
   :header-rows: 1
   :widths: 20 48 14 18

   * - Requirement
     - Shown by
     - Result
     - Run
   * - Slot filter, gaps, overruns and resynchronisation (sections 2.2 to
       2.5)
     - ``+test=protocol`` checks every outcome of the slot filter, a slot in
       each cycle after ``pix_sf_end``, the edges of ``pix_busy`` and the
       error and overrun counts. ``+test=resets`` checks that the first
       subframe after ``rst_n`` is dropped without an error.
     - pass
     - release_1_0
   * - Shapes, region, bin arithmetic, masks and pixel counts (sections 3.3
       to 3.5 and 3.11)
     - ``+test=shapes`` runs every pair of shape codes, region positions and
       bin widths, and reads the statistics back after each shape.
       ``+test=model_cases`` plays case window_ends, and with ``+long``
       (``make bench``) all nine cases.
     - pass
     - release_1_0
   * - Configuration and masks applied at the gap end to the slots sampled
       at e and later (section 3.2)
     - ``+test=gap_end`` changes the height and the bin width at two gap
       ends with slots in every cycle. ``make unit-gap-end`` changes the
       shape, the bin width, the region column and the masks at e, with
       slots at e and e+1, and checks ``pix_issue``, the sweep and the
       flush at the partition's ports.
     - pass
     - release_1_3
   * - Merge and staging, drop order and drop counts (sections 3.6 and 3.7)
     - ``+test=staging`` checks full staging, the drop counts of every bank
       and macropixel and the DROP interrupt. ``+test=workload`` drops
       nothing at four entries.
     - pass
     - release_1_0
   * - One update per bank and cycle to any word, forwarding, saturation,
       sweep read-through and clear (sections 3.8 to 3.10)
     - ``+test=directed`` (with ``+long`` in ``make bench``) plays X, Y, X
       and X, Y, Z, X, a match on the send edge, read-through at 65,535 and
       the counterexamples of the bank model. ``make model`` runs the model
       (Model check of the bank pipeline, section 3).
     - pass
     - release_1_0, ``make model`` not recorded
   * - Statistics, hot and saturated masks (section 4.3)
     - ``+test=regs`` makes a pixel of every mask pair hot and accesses the
       statistics during the flush and the mask load.
     - pass
     - release_1_0
   * - Peak search, records and rebalance (sections 4.4 to 4.6)
     - ``+test=regs`` wraps a window at the clamp and finds a target after
       it, ``+test=directed`` covers the window ends, and every run checks
       its records.
     - pass
     - release_1_0
   * - Link FIFO and back-pressure (section 4.7)
     - ``+test=link`` stalls the link at random and holds ``dl_ready`` low
       for 4,000 cycles, which stalls the sweep. ``dl_data`` must hold while
       stalled, and no record may be lost.
     - pass
     - release_1_0
   * - Registers and AHB-Lite transfers (interface specification, sections
       4, 5 and 8)
     - ``+test=regs`` checks reset values, every field, ERROR for other
       sizes, unmapped addresses, IDLE and BUSY, pipelined reads, CONFIG
       staging, indirect access and ``irq``.
     - pass
     - release_1_0
   * - Reference model
     - ``make test`` runs the hand-worked checks of the model and compares
       the committed cases with their generator, in ``make ci``.
     - pass
     - not recorded
   * - Netlists equal to the RTL, coverage and mutants
     - Sign-off groups ``rtl``, ``equiv``, ``coverage`` and ``mutants``, and
       ``make equivalence-part`` in ``make ci``
     - see run record
     - release_1_0, mutant_survivors
   * - 16 bin updates per cycle (section 1.2)
     - ``+test=workload`` prints ``FIGURE updates_per_cycle``, PERF_UPDATES
       over PERF_SLOTS with all 16 banks busy, which the sign-off ``goals``
       group judges.
     - 16
     - release_1_0
   * - An event in its histogram within 9 cycles (section 1.2)
     - ``+test=workload`` checks that the events of the ``pix_sf_end`` slot
       are counted in the first words that the sweep reads, and the
       sign-off ``goals`` group judges the figure. The figure is printed as
       9 once that check passes, because the edge of the first sweep
       request is inside the block and is not seen at the pins.
     - 9
     - release_1_0
   * - Clocks, ``clk`` 8.695 ns and ``hclk`` 20 ns asynchronous, both 40 ns
       in ``shift`` (section 5.1)
     - Sign-off ``sdc`` group (periods against the locked limits) and
       ``slack`` group, in both modes at the slow and fast corners
     - see run record
     - release_1_0
   * - Modes ``func`` and ``shift``, full scan, chains of at most 300 flops
       on one clock (sections 5.4 and 5.5)
     - Sign-off ``slack`` group in each mode, ``make scan-part`` and ``make
       scan-top`` (a shift through every chain), ``make targets`` (chain
       lengths)
     - see run record
     - release_1_0
   * - Clock gating, at most 150 ps at the gated clock pins (section 5.6)
     - Sign-off ``clocks`` group, clock slew at the typical corner
     - see run record
     - release_1_0
   * - Setup and hold uncertainty of 0.26 and 0.05 ns (section 10)
     - Sign-off ``sdc`` group (uncertainty)
     - see run record
     - release_1_0
   * - Port budgets of the top and the partition (section 9.4)
     - Sign-off ``sdc`` group (input and output delays, drivers and loads),
       ``slack`` group, and ``clocks`` group (port registers near the mean
       arrival)
     - see run record
     - release_1_0
   * - Clock insertion and skew, 5.1 and 0.6 ns for the block, 2.7 and
       0.3 ns in the partition, partition pins within 0.1 ns (sections 7
       and 9.3)
     - ``make flat-timing`` in both modes at the slow and fast corners, and
       the partition's sign-off ``clocks`` group, whose skew ``make
       targets`` holds to 0.3 ns
     - pass, 0.189 ns in the partition
     - release_1_5
   * - Utilisation of 50% within one point and channels of at most 30 um
       (sections 9.1 and 9.2)
     - ``make targets``, and the floorplan check in ``make ci-flow``
     - pass, 50.8%
     - release_1_5
   * - Static IR drop of 1.5% per rail and level, 3% summed (section 8)
     - Sign-off ``ir`` group at each level, and ``make targets``, which adds
       the drops of the two levels
     - see run record
     - release_1_0
   * - Grade derates, 1.10 and 0.95 on cells, 1.05 and 0.95 on nets
       (section 10)
     - Sign-off ``sdc`` group (derates, and nothing looser than the kit).
       The derates are listed in its timing reports.
     - see run record
     - release_1_0
   * - Transition limits of 1.0 ns on data nets and 0.4 ns on clock nets
       (section 10)
     - Sign-off ``electrical`` group (slew against the limits of the SDC).
       Both limits are listed in its timing reports.
     - see run record
     - release_1_0
   * - Floorplan rules, with pin sides, macro orientation, keep-outs, chains
       and routing layers (section 6)
     - The floorplan check, run by ``make ci-flow`` on the partition's
       global placement in CI and by ``make check-floorplan`` on the placed
       layouts of both levels. Sign-off ``placement``, ``macros`` and
       ``routing`` groups (top signal and supply layers).
     - pass at both levels
     - check_floorplan_fault (partition), closure (both levels),
       release_1_0 (sign-off groups)
   * - Clock nets above the leaf buffers on Metal4 or Metal5 with double
       width and spacing (section 7)
     - ``make clock-nets-part`` and ``make clock-nets-top``
     - pass, no exception at either level
     - clock_trunks, closure
   * - ``rst_n`` alone in mid-traffic (section 5.2, and interface
       specification, section 7)
     - ``+test=resets``, step "rst_n alone in mid-traffic". Slots come in
       every cycle through the reset and the clear, and a ``clk``-domain
       read is waiting, which ends with ERROR or with OKAY and its data.
       ``pix_busy`` is high and ``dl_valid`` low at every edge in reset and
       CLEAR, CLEAR lasts exactly 512 cycles, slots up to edge r are
       ignored and later ones counted as overruns, ID answers, and the next
       subframe is dropped without an error. (1) ``pix_busy`` and
       ``dl_valid`` follow within 0.5 ns of the assertion, every register,
       the windows and the statistics are at their reset values, and
       ``irq`` is low. The link FIFO holds records only in the step with
       both resets.
     - pass
     - release_1_0
   * - ``hresetn`` alone in mid-traffic
     - ``+test=resets``, step "hresetn alone in mid-traffic". Accepted slots
       come through the reset, ``hreadyout`` is 1 and ``hresp`` and ``irq``
       are 0 at every ``hclk`` edge in reset, the ``clk`` registers and the
       records of the subframe are kept, and ``irq`` passes again. (1) A
       ``clk``-domain read is waiting when ``hresetn`` asserts, and the
       windows are kept.
     - pass
     - release_1_0
   * - An access in the first cycle after each reset ends, at each port
       that takes transfers
     - ``+test=resets``. AHB-Lite transfers start at the first ``hclk``
       edge after every release, front-end slots come in every cycle across
       the release of ``rst_n`` alone, of ``hresetn`` alone and (1) of both,
       and ``dl_ready`` is high in every cycle while ``dl_valid`` stays low.
       After ``rst_n`` and after both resets the ``clk`` registers end with
       ERROR, after ``hresetn`` alone they wait and are served. (1) ID,
       BRIDGE and an unmapped address answer OKAY with no wait state,
       BRIDGE reads 0 and, after ``hresetn`` alone, 1 on the next read, and
       BRIDGE reads 1 within three ``hclk`` cycles of the end of CLEAR,
       which is checked after every reset of every run.
     - pass
     - release_1_0
   * - Each reset at its minimum length of 100 ns, alone and together
     - ``+test=resets`` holds ``rst_n`` for 100 ns, and ``hresetn`` alone or
       both together for five ``hclk`` periods, in every step. ``rst_n``
       moves 0.2 ns later where it would fall on a ``clk`` edge. ``make
       xcheck`` releases both after 100 ns from an unknown start and finds
       no control output unknown.
     - pass
     - release_1_0 (with ``make xcheck``)
   * - Resets from a random start state
     - ``+test=resets`` applies both resets at the minimum length after
       1,200 cycles of random inputs on every port, with ``hready`` driven
       apart from the slave (1). The second resets run of ``make bench``
       starts every flop and memory from random values (1). The sign-off
       ``gatesim`` group runs every bench run on both netlists from three
       random starts and from all ones. Each reset alone is applied only
       from states reached by traffic after a reset, because the other
       domain is not defined before its own reset.
     - pass
     - release_1_0 (``gatesim``)
   * - A reset in each cycle of a transfer between the clocks
     - ``+test=resets``, the sweeps. ``rst_n`` hits a ``clk``-domain write
       and a read at 33 points 8.1 ns apart, less than a ``clk`` period,
       over the whole handshake at the worst phase of the clocks (1 for the
       read and the finer steps). ``hresetn`` alone hits a write and a
       read, and both resets hit a write, in each of 14 ``hclk`` cycles (1
       for the read, the odd cycles with both resets and cycles 12 and 13).
       Each transfer must end with ERROR, or with OKAY only while its
       acknowledge was on its way. An OKAY read must return the value from
       before the reset (1), a write must take effect once or not at all
       with its own address and data, the other registers must not change,
       and the access in the first cycle after must be answered as above.
       Reads are not swept with both resets, because the bus abandons
       them.
     - pass
     - release_1_0
   * - Bench runs within 40 s of simulator time (sign-off bench rules)
     - Sign-off ``bench`` group, the nine runs of the sign-off set. The
       resets run now simulates 768 us instead of 416 us.
     - 37.1 s and 41.7 s with the groups side by side, 39.0 s in the
       partition's release bars. Sign-off notes the time over 40 s and
       passes.
     - release_1_0, bench_time
   * - Sign-off passes at both levels under the grade's derates and
       transition limits, which appear in the timing reports (exit
       criterion)
     - ``make signoff``, the sign-off command at each level and then the
       own checks
     - see run record
     - release_1_0
   * - The own clock-net script reports no exception (exit criterion)
     - ``make clock-nets-part`` and ``make clock-nets-top``
     - pass
     - closure
   * - Hand-over of the GDS, netlists, constraints and grade set-up of
       both levels, with every target met (exit criterion)
     - ``make handoff``
     - built by ``make signoff`` from a clean clone, every view present,
       with the integration notes
     - release_1_0

12 Spare cells
==============

Both levels carry groups of spare cells in their base layers, so that a
late functional change can be made in the metal layers alone (section 13).
The spares are placed after the placement repair and before the clock tree,
and they change no function. The reach and area targets hold at both
levels and are measured on the final layout.

12.1 Group
----------

The cells of a group follow from the fixes that the units of this block
would need. Control fixes add a term to an enable, a select or a state
machine's next state, a status fix adds a register with reset, and a change
between the statistics units and the register block needs a net of up to
2 mm. The cells are given in the following table.

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_nand2_1``     2      Terms of an enable or a decode
``sg13g2_nor2_1``      2      Terms of a clear or a set
``sg13g2_inv_1``       2      Polarity
``sg13g2_mux2_1``      1      A select, a load enable or an AND-OR term
``sg13g2_dfrbpq_1``    1      A status or pipeline register with reset
``sg13g2_buf_4``       1      The driver of a long ECO net
``sg13g2_tielo``       2      Ties of the group's 16 inputs
=====================  =====  ==============================================

A group takes 136.1 um2. Every input but the flop's clock and reset is tied
low, the flop's data included, so no spare output switches: out of reset
the flop holds its low data. Only the flop's clock pin toggles,
which costs its clock pin's power. The group has two ties and not one,
because the library's fanout limit is 8. The gates, ties and tie nets are
held under dont_touch through the tree, the repairs and routing, so that no
later repair sizes, removes, splits or buffers them. The flop is left free,
because the tree builder does not take a dont_touch sink. The cells stand
in three rows round the group's centre, the widest first.

12.2 Spare flop
---------------

The spare flop's clock pin is on ``clk`` in the base. It is a sink of the
clock tree like any register, balanced with the others, so an ECO that uses
it adds no sink and changes neither the tree nor its skew. Its reset pin is
on the level's reset tree in the base (the partition's ``rst_n``; at the
top the synchronised ``rst_n``, which ``test_mode`` bypasses) for the same
reason: an ECO that uses the flop adds no load to a reset net, whose trunk
runs to the partitions' ``rst_n`` pins. A group that the flow adds after
the reset tree is built (section 12.3) takes its reset from the nearest
leaf of the tree with a pin to spare, or is tied low where none has one; an
ECO then joins it as it joins a base net. It has no scan pins and is on no chain, so a register
built from it is not scanned, and the chain lengths of the base stay as they
are. A change that needs a register on ``hclk`` must use a base flop of that
domain or go to the base layers.

12.3 Number and placement
-------------------------

A group is placed at each centre of a Manhattan k-centre cover of the
level's function cells: the registers and logic gates of its own function,
without port buffers, repeaters, hold, reset and clock cells, ties,
antennas and fill. The centres are the fewest that bring every function cell
within 178 um of one (a bisection over the count, with 30 seeded restarts
of each count in the partition and 60 at the top), so they follow the logic
and leave the SRAMs and empty areas bare. At the top the
178 um leave 22 um of the reach for the group's spread and for
legalisation. The partition plans for 172 um, because legalisation moved a
group at its west edge by 28 um. Control units get groups of their own, at
the unit's cell nearest the centroid of its cells, because most late fixes
land there and a centroid can fall on an SRAM between a unit's clusters. The figures of each level
are given in the following table.

=========  ===========================  ===========
Level      Control units with a group   Plan radius
=========  ===========================  ===========
hist_part  slot filter, count flush,    172 um
           sweep port
hist_top   register block (two groups)  178 um
=========  ===========================  ===========

The repairs after the plan size cells and move them along late paths,
which can take a function cell away from every group (run layout_targets).
After the tree's repair and again after the routed repair, every function cell is measured
as the reach target measures it, and a group is built at each cell that
lies more than 198 um from a complete group, until none does. Such a group
is built as in section 12.1, and its flop takes its clock from the nearest
leaf net of ``clk`` that has a pin to spare under the fanout limit, so that
it is a sink of the tree like the others.

At each level every function cell lies within 200 um of a complete group,
measured from its centre to the centre of the group's farthest cell, and
the spare area is at most 1% of the level's cell area, fill, SRAMs and
partitions aside. The reach is a target of the base. In an ECO'd block the
groups that the ECO used still carry their names, so the reach is not
judged there.

The partition stays at 50% utilisation within one point with the spares
counted. Their area is paid for by shared ties: the floorplan gives every
tied pin a tie cell of its own, and before the spares are placed, ties of
one kind in each 80 um square share one cell for up to eight pins. In the
partition this removes about 930 of 1,609 ties (6,760 um2).

12.4 Names
----------

A spare is named ``spare_gNN_KIND_I``, with the group number NN, the kind
(``nand2``, ``nor2``, ``inv``, ``mux2``, ``dff``, ``buf`` or ``tie``) and
its index in the group. An ECO script finds the groups by this pattern and
takes the nearest free group to the logic it changes.

13 Engineering change orders
============================

An ECO changes the routed database of one level of a release. A change of
the partition changes all four instances, so it needs its own sign-off of
the partition and a new build of the top's views. ECO 1 changes the top
alone. The RTL,
bench and scripts of the base stay as they are, so that the base database
can be rebuilt, and every change of RTL, model, bench or cases is a patch
that the build applies to a copy. The ECO'd block is signed off on its own,
against the patched RTL and bench, with the base's limits and with no cell
added, removed or moved.

13.1 ECO 1, hot-pixel interrupt
-------------------------------

IRQ_STATUS bit 4 (``hot``) is set, at the latest by the end of the gap,
when the flush of an accepted subframe writes a count at or above
HOT_LIMIT for any pixel of any partition, which is the flush write that
sets a hot bit (section 4.3). Writing 1 clears it, and the set wins over a
clear in the same cycle, as for bits 0 to 3. IRQ_ENABLE bit 4 enables it
into ``irq``, and IRQ_ENABLE reads back bits 4:0. Both reset to 0.

Each statistics unit registers a hot write from the port B registers that
already hold the write: ``write_enable`` high, the unit's ``access_done``
low (an indirect write raises it in the same cycle as its own write) and a
mask bit written with data 1 (a flush writes 1 to both mask bits, and the
reset clear writes 0). A unit's port B registers spread along its SRAM over
up to 1.4 mm, so each unit takes two spare groups. One, among the mask and
data registers, forms the mask term and sends it inverted through its
buf_4. The other, between ``write_enable`` and ``access_done``, qualifies it
and registers the flag, which its buf_4 drives to the register block in
the centre column. There the four flags are ORed into the set of bit 4, so
the bit is set two ``clk`` cycles after the flush write is registered. The
gap cannot end that soon, because its sweep reads all 8,192 histogram words
first. A pixel that stays hot sets the bit again in every accepted subframe
of its band, since the flush writes its mask bit whenever the count is at
or above HOT_LIMIT.

The register block's part uses three spare groups: bit 4 of IRQ_STATUS and
IRQ_ENABLE, a term of ``irq_level``'s next
state, and bit 4 of the read data ahead of ``hs_rdata``. The base reads 0
in bit 4 at both addresses, so the read term is ORed in while an access
completes. The decodes it needs (the completion, the IRQ_STATUS and
IRQ_ENABLE read selects and writes) are found by their function in the
base netlist, since their names depend on synthesis. Two base pins change
their net: the D inputs of ``irq_level`` and of ``hs_rdata[4]``, which now
take the old next state ORed with the new term. The six flops of the ECO
keep the reset that they have in the base (section 12.2).
ECO 1 uses 11 of the top's 27 groups (run ``release_1_5``).

The new paths from the flag registers to IRQ_STATUS bit 4 run up to about
1.2 mm in one ``clk`` period of 8.695 ns. Base nets are taken from the copy
of their buffer tree nearest the spare that has a pin to spare under the
fanout limit and at least 0.5 ns of setup slack, so that the load the ECO
adds leaves the base's paths met, and the three longest new nets of the
register block are driven through free buf_4 cells. No register of the ECO is on a scan chain, and
the ECO adds no clock sink.
