===================================
Pieris-HIST interface specification
===================================

1 Ports
=======

Pieris-HIST is seen through four interfaces at its top, ``hist_top``: the
front end and the depth link on ``clk``, AHB-Lite on ``hclk``, and test. The
partition ``hist_part`` is placed four times inside it and has its own
ports towards the die pins and the top. Every budget counts from the mean
clock arrival at the registers and is given as maximum and minimum in ns.
The function behind the ports is given in the Pieris-HIST specification.

1.1 Top
-------

The clock and reset ports are given in the following table.

===========  ===  =====  =====  ==========  ===============================
Port         Dir  Width  Clock  Budget      Notes
===========  ===  =====  =====  ==========  ===============================
``clk``      in   1                         115 MHz, 8.695 ns
``rst_n``    in   1      async              ``clk``-domain reset, low
                                            active, asynchronous assertion
``hclk``     in   1                         50 MHz, 20 ns
``hresetn``  in   1      hclk   9.0 / 0     ``hclk``-domain reset, low
                                            active, released on an
                                            ``hclk`` edge
===========  ===  =====  =====  ==========  ===============================

The front-end ports are given in the following table.

=================  ===  =====  =====  ==========  =========================
Port               Dir  Width  Clock  Budget      Notes
=================  ===  =====  =====  ==========  =========================
``pix_row_valid``  in   1      clk    3.5 / 0     slot present
``pix_row``        in   5      clk    3.5 / 0     row 0 to 31
``pix_sf_end``     in   1      clk    3.5 / 0     last slot of a subframe
``pix_valid``      in   128    clk    3.5 / 0     lane i is pixel column i
``pix_time``       in   1536   clk    3.5 / 0     lane i is bits
                                                  [12i+11:12i]
``pix_busy``       out  1      clk    4.3 / 0     high in reset, CLEAR and
                                                  each gap
=================  ===  =====  =====  ==========  =========================

The depth-link ports are given in the following table.

============  ===  =====  =====  ==========  ============================
Port          Dir  Width  Clock  Budget      Notes
============  ===  =====  =====  ==========  ============================
``dl_valid``  out  1      clk    4.3 / 0     a record is offered
``dl_data``   out  64     clk    4.3 / 0     the record (section 3.2)
``dl_ready``  in   1      clk    3.5 / 0     the depth processor takes it
============  ===  =====  =====  ==========  ============================

The AHB-Lite ports are given in the following table.

=============  ===  =====  =====  ==========  ===========================
Port           Dir  Width  Clock  Budget      Notes
=============  ===  =====  =====  ==========  ===========================
``hsel``       in   1      hclk   9.0 / 0
``haddr``      in   12     hclk   9.0 / 0     byte address, bits 1:0
                                              ignored
``htrans``     in   2      hclk   9.0 / 0
``hwrite``     in   1      hclk   9.0 / 0
``hsize``      in   3      hclk   9.0 / 0     only 3'b010 is served
``hwdata``     in   32     hclk   9.0 / 0
``hready``     in   1      hclk   9.0 / 0
``hrdata``     out  32     hclk   9.0 / 0
``hreadyout``  out  1      hclk   9.0 / 0
``hresp``      out  1      hclk   9.0 / 0     0 OKAY, 1 ERROR
``irq``        out  1      hclk   9.0 / 0     level, high active
=============  ===  =====  =====  ==========  ===========================

The test ports are given in the following table. In ``shift`` both clocks
run at 40 ns, and each scan bit is timed on the clock of its chain.

=============  ===  =====  ==============  ==========  ===================
Port           Dir  Width  Clock           Budget      Notes
=============  ===  =====  ==============  ==========  ===================
``scan_en``    in   1      clk             3.5 / 0     0 in ``func``
``test_mode``  in   1      clk             3.5 / 0     0 in ``func``
``scan_in``    in   144    clk, hclk for   3.5 / 0     [32p+31:32p] to
                           [143:142]                   partition p,
                                                       [141:128] top
                                                       ``clk`` chains,
                                                       [143:142] top
                                                       ``hclk`` chains
``scan_out``   out  144    as ``scan_in``  4.3 / 0     same split, tied
                                                       low in RTL
=============  ===  =====  ==============  ==========  ===================

1.2 Partition
-------------

Every partition port is on ``clk``. The partition has two parameters,
``STAGE_ENTRIES`` (4, legal 4 to 16) and ``SCAN_CHAINS`` (32), and the top
instantiates it without overriding them. Its clock, reset and test ports
are given in the following table.

=============  ===  =====  ==========  ====================================
Port           Dir  Width  Budget      Notes
=============  ===  =====  ==========  ====================================
``clk``        in   1
``rst_n``      in   1      3.5 / 0     the top's synchronised reset
``scan_en``    in   1      3.5 / 0
``test_mode``  in   1      3.5 / 0
``scan_in``    in   32     3.5 / 0
``scan_out``   out  32     4.3 / 0     tied low in RTL
=============  ===  =====  ==========  ====================================

The ports of the lanes and the frame are given in the following table. The
lane and slot inputs come from the die pins through the top band.

=================  ===  =====  ==========  ================================
Port               Dir  Width  Budget      Notes
=================  ===  =====  ==========  ================================
``pix_row_valid``  in   1      4.5 / 0     as at the top
``pix_row``        in   5      4.5 / 0     as at the top
``pix_sf_end``     in   1      4.5 / 0     as at the top
``pix_valid``      in   32     4.0 / 0     lanes 32p to 32p+31
``pix_time``       in   384    4.0 / 0     times of those lanes
``pix_open``       in   1      3.5 / 0     from frame control
``pix_issue``      out  4      4.3 / 0     bank b sent a staging entry
=================  ===  =====  ==========  ================================

The configuration ports are given in the following table.

=================  ===  =====  ==========  ================================
Port               Dir  Width  Budget      Notes
=================  ===  =====  ==========  ================================
``cfg_shape_w``    in   2      3.5 / 0     applied W code
``cfg_shape_h``    in   2      3.5 / 0     applied H code
``cfg_roi_col``    in   5      3.5 / 0     first column of the region,
                                           within the partition
``cfg_bin_width``  in   2      3.5 / 0     bin width code bw
``cfg_win_we``     in   1      3.5 / 0     window write
``cfg_win_addr``   in   6      3.5 / 0     {band[2:0], macropixel[2:0]}
``cfg_win_wdata``  in   12     3.5 / 0     window to write
``cfg_win_rdata``  out  12     4.3 / 0     window at ``cfg_win_addr``
=================  ===  =====  ==========  ================================

The sweep ports are given in the following table.

=============  ===  =====  ==========  ====================================
Port           Dir  Width  Budget      Notes
=============  ===  =====  ==========  ====================================
``pk_req``     in   1      3.5 / 0     read and clear one word
``pk_mp``      in   3      3.5 / 0     macropixel
``pk_word``    in   8      3.5 / 0     word w, bins 2w and 2w+1
``pk_rvalid``  out  1      4.3 / 0     result of one request
``pk_rdata``   out  32     4.3 / 0     {bin 2w+1, bin 2w}
``pk_window``  out  12     4.3 / 0     window of the macropixel
``pk_drops``   out  16     4.3 / 0     drop count of the macropixel
=============  ===  =====  ==========  ====================================

The statistics ports are given in the following table.

=================  ===  =====  ==========  ================================
Port               Dir  Width  Budget      Notes
=================  ===  =====  ==========  ================================
``st_cnt_valid``   out  1      4.3 / 0     one flush beat
``st_cnt_addr``    out  6      4.3 / 0     {row in band[1:0], column
                                           pair[3:0]}
``st_cnt_data``    out  30     4.3 / 0     {odd column [29:15], even
                                           column [14:0]}
``st_mask_valid``  in   1      3.5 / 0     one mask-load beat
``st_mask_addr``   in   6      3.5 / 0     as ``st_cnt_addr``
``st_mask_data``   in   2      3.5 / 0     {odd column, even column}
=================  ===  =====  ==========  ================================

2 Front end
===========

2.1 Slots
---------

A slot is sampled at a rising edge of ``clk`` at which ``pix_row_valid`` is
high, and a slot sampled at edge n is the value on the pins at edge n. Lane
i is pixel column i and goes to partition i div 32. ``pix_valid[i]`` marks
an event and ``pix_time[12i+11:12i]`` is its time (0 to 4095).
``pix_sf_end`` is ignored while ``pix_row_valid`` is low. Slots may come in
consecutive cycles with no gap, with the rows of the band in flight in any
order. How each slot is filtered is given in the Pieris-HIST specification,
section 2.2.

2.2 pix_busy
------------

``pix_busy`` leaves a register and changes only at the edges given in the
following table, except that ``rst_n`` sets it asynchronously. The edge sf
is the one that samples a ``pix_sf_end`` slot with ``pix_open`` high, e is
the end of that gap, and r is the edge at which the synchronised reset is
released. The table also gives what happens to a slot sampled at each edge.

=====================  ===============  ==================================
Edges                  ``pix_busy``     Slot sampled there
=====================  ===============  ==================================
During ``rst_n``,      1                ignored, nothing counted
up to r
r+1 to r+511 (CLEAR)   1                overrun
r+512                  falls            filtered normally
sf                     0                ends the subframe
sf+1 to e-1            rises at sf+1    overrun
e onwards              falls at e       filtered normally
=====================  ===============  ==================================

The front end samples ``pix_busy`` high at its edge sf+2. After a
``pix_sf_end`` slot it presents no slot until it has seen ``pix_busy`` rise
and then fall, so its next slot is sampled at edge e+2 at the earliest. An
unstalled gap ends at e = sf + 8,219. A gap grows while the depth link is
held off.

3 Depth link
============

3.1 Transfers
-------------

A record moves at each rising edge of ``clk`` at which ``dl_valid`` and
``dl_ready`` are both high. Once ``dl_valid`` is high, it stays high and
``dl_data`` stays unchanged until the record moves. ``dl_ready`` may be
high while ``dl_valid`` is low and may be held low for any time. Records are
written only in the gaps of accepted subframes, and up to 16 of them may
still be offered after the gap ends. They come in the order of the
Pieris-HIST specification, section 4.5, at most 96 from one gap. No record is
ever dropped. While the FIFO of 16 records is full the sweep waits, and the
gap and ``pix_busy`` last longer. ``dl_valid`` is low during reset and
CLEAR, and ``rst_n`` clears it asynchronously.

3.2 Records
-----------

Bits 63:62 give the kind of a record. A peak record has the fields given in
the following table.

======  ===========  ====================================================
Bits    Field        Value
======  ===========  ====================================================
63:62   kind         2'b01
61:59   band         ``subframe_band``
58:57   partition    p
56:54   macropixel   m
53      rank         0 for the largest count, 1 for the second
52:44   zero         0
43:28   frame        frame counter [15:0]
27:16   time         window + (bin << bw), modulo 4096
15:0    count        swept count of the peak bin
======  ===========  ====================================================

A summary record ends the records of each macropixel and has the fields
given in the following table.

======  ===========  ====================================================
Bits    Field        Value
======  ===========  ====================================================
63:62   kind         2'b10
61:59   band         ``subframe_band``
58:57   partition    p
56:54   macropixel   m
53:52   peaks        number of peak records before it, 0 to 2
51:44   zero         0
43:28   frame        frame counter [15:0]
27:16   window       window returned with word 0
15:0    drops        events dropped at staging in the macropixel,
                     saturating at 65,535
======  ===========  ====================================================

The frame counter counts the accepted band-7 subframes since reset and
steps at the end of the band-7 gap, so every record of one frame carries
the same frame number.

4 AHB-Lite
==========

4.1 Transfers and responses
---------------------------

The block is an AHB-Lite slave with a 12-bit byte address. A transfer is
taken in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are
high (NONSEQ or SEQ). IDLE and BUSY get OKAY with no wait state. The word
address is ``haddr[11:2]``. ``hwdata`` is taken in the first cycle of the
data phase, and ``hrdata`` is valid in the last cycle of a read that ends
OKAY. The response to each kind of transfer is given in the following
table.

=====================================  =========================  =========
Transfer                               Response                   Waits
=====================================  =========================  =========
``hsize`` other than 3'b010, any       ERROR                      1
address
ID or BRIDGE                           OKAY                       0
Address outside the register map       OKAY, reads 0, write       0
                                       ignored
``clk``-domain register while the      ERROR                      1
synchronised ``clk_ready`` is 0 (from
the third cycle after ``hresetn``)
``clk``-domain register while          OKAY, or ERROR if          7 at most
``clk_ready`` is 1                     ``clk_ready`` falls        (WIN_DATA
                                       before the acknowledge     8,
                                                                  STAT_DATA
                                                                  38)
=====================================  =========================  =========

An ERROR holds ``hreadyout`` low with ``hresp`` 1 for one cycle, then
``hreadyout`` high with ``hresp`` 1. A ``clk``-domain transfer holds
``hreadyout`` low while the handshake runs, so its wait states depend on the
phase of the two clocks. Transfers are served one at a time in bus order.

The worst case is a transfer whose address phase is sampled at edge P+1,
where P is the ``hclk`` edge at which the previous ``clk``-domain transfer
ended and lowered the request. Each synchroniser is passed at the third
edge of its receiving clock at the latest. The steps are given in the
following table.

=============================================  ==========================
Step                                           Worst ``hclk`` edge
=============================================  ==========================
Request low through the ``clk`` synchroniser,  P+4 (26.1 ns + 60.0 ns)
acknowledge falls, and the acknowledge low
through the ``hclk`` synchroniser raises the
request
Request through the ``clk`` synchroniser,      P+8 (P+4 + 26.1 ns +
access and acknowledge register, and the       8.7 ns + 60.0 ns)
acknowledge through the ``hclk`` synchroniser
raises ``hreadyout``
=============================================  ==========================

``hreadyout`` is low from P+1 to P+8, which gives at most 7 wait states. A
first transfer, which finds the acknowledge already low, takes at most 5.
WIN_DATA waits at most one more ``clk`` cycle behind a rebalance write, and
adds at most 1. A STAT_DATA access that meets the count flush and mask load
of its statistics SRAM waits for them (69 ``clk`` cycles from edge sf+1),
and a read takes 3 cycles more, so it adds at most 72 ``clk`` periods
(626.0 ns). At the worst phase of the two clocks, which every crossing of
one transfer shares, that is at most 31 more wait states, 38 in all.

4.2 Handshake
-------------

A ``clk``-domain access crosses on a four-phase handshake, whose phases
are given in the following table.

=====  =======================================  ============================
Phase  ``hclk`` side (bridge)                   ``clk`` side (registers)
=====  =======================================  ============================
1      Holds address, direction and write
       data in payload flops without reset,
       waits for the acknowledge to be seen
       low and raises the request
2                                               Sees the request through
                                                two flops, copies the
                                                payload, performs the
                                                access, loads the read data
                                                and raises the acknowledge
3      Sees the acknowledge through two
       flops, ends the transfer with OKAY
       and ``hrdata``, lowers the request
4                                               Sees the request low and
                                                lowers the acknowledge
=====  =======================================  ============================

The ``clk`` side starts an access only on a request that it has seen low
since its own reset, and only outside CLEAR. It drops an access whose
request falls before it completes, without an acknowledge. The reset values
of the synchronisers are given in the following table.

======================================  ========  ===========
Synchroniser                            Clock     Reset value
======================================  ========  ===========
Request                                 ``clk``   0
Acknowledge                             ``hclk``  1 (busy)
``clk_ready``                           ``hclk``  0
Interrupt                               ``hclk``  0
======================================  ========  ===========

5 Registers
===========

5.1 Register map
----------------

The registers are given in the following table. ID and BRIDGE are answered
by the bridge on ``hclk``. The others are in the ``clk`` domain and are
reached through the handshake. Bits not listed in section 5.2 read 0 and
ignore writes, and writes to read-only registers are ignored with OKAY.

=======  ===============  ======  ============  ======
Address  Name             Access  Reset value   Domain
=======  ===============  ======  ============  ======
0x000    ID               RO      0x4849_5354   hclk
0x004    BRIDGE           RO      0x0000_0000   hclk
0x008    CONFIG           RW      0x0000_000A   clk
0x00C    CONFIG_ACTIVE    RO      0x0000_000A   clk
0x010    PEAK_THRESHOLD   RW      0x0000_0010   clk
0x014    HOT_LIMIT        RW      0x0000_7FFF   clk
0x018    SAT_LIMIT        RW      0x0000_7FFF   clk
0x01C    LEAD             RW      0x0000_0020   clk
0x020    STATUS           RO      0x0000_0000   clk
0x024    PROTOCOL_ERRORS  RW      0x0000_0000   clk
0x028    OVERRUNS         RW      0x0000_0000   clk
0x02C    IRQ_STATUS       W1C     0x0000_0000   clk
0x030    IRQ_ENABLE       RW      0x0000_0000   clk
0x034    PERF_UPDATES     RO      0x0000_0000   clk
0x038    PERF_SLOTS       RO      0x0000_0000   clk
0x040    WIN_INDEX        RW      0x0000_0000   clk
0x044    WIN_DATA         RW      0x0000_0000   clk
0x048    STAT_INDEX       RW      0x0000_0000   clk
0x04C    STAT_DATA        RW      0x0000_0000   clk
=======  ===============  ======  ============  ======

5.2 Fields
----------

The fields of every register are given in the following table.

================  =====  ===============  =================================
Register          Bits   Field            Meaning
================  =====  ===============  =================================
ID                31:0   id               "HIST" in ASCII
BRIDGE            0      clk_ready        ``clk`` domain out of reset and
                                          CLEAR, as seen through its
                                          synchroniser
CONFIG            1:0    w_code           0 gives W = 1, 1 gives 2, 2 and
                                          3 give 4
CONFIG            3:2    h_code           the same for H
CONFIG            8:4    roi_col          first column of the region in
                                          each partition
CONFIG            13:12  bin_width        bw, a bin is 2^bw time units
CONFIG_ACTIVE     13:0   (as CONFIG)      the applied configuration
PEAK_THRESHOLD    15:0   threshold        least count of a peak
HOT_LIMIT         14:0   limit            count that sets the hot bit
SAT_LIMIT         14:0   limit            count that masks a pixel for
                                          the next frame
LEAD              11:0   offset           subtracted from the peak time
                                          by the rebalance
STATUS            2:0    expected_band    band of the next subframe
STATUS            3      band_known       a first slot was seen since
                                          reset
STATUS            4      gap              ``pix_busy``
STATUS            5      clearing         CLEAR runs (reads 0, because
                                          accesses end with ERROR then)
STATUS            31:16  frame            frame counter
PROTOCOL_ERRORS   15:0   count            saturating, any write clears
OVERRUNS          15:0   count            overrun slots, saturating, any
                                          write clears
IRQ_STATUS        0      sf_done          an accepted subframe's gap ended
IRQ_STATUS        1      protocol         a protocol error
IRQ_STATUS        2      overrun          an overrun slot
IRQ_STATUS        3      drop             a staging drop in an accepted
                                          subframe
IRQ_ENABLE        3:0    enable           one bit per IRQ_STATUS bit
PERF_UPDATES      31:0   updates          entries sent from staging to
                                          the 16 banks in the last
                                          accepted subframe
PERF_SLOTS        31:0   slots            accepted slots of the last
                                          accepted subframe
WIN_INDEX         7:6    partition        window selected for WIN_DATA
WIN_INDEX         5:3    band
WIN_INDEX         2:0    macropixel
WIN_DATA          11:0   window           the window at WIN_INDEX
STAT_INDEX        10:9   partition        statistics word selected for
                                          STAT_DATA
STAT_INDEX        8:0    word             row x 16 + column pair, row 0
                                          to 31
STAT_DATA         14:0   count_even       column 32p + 2 x pair
STAT_DATA         15     mask_even        its hot bit
STAT_DATA         30:16  count_odd        column 32p + 2 x pair + 1
STAT_DATA         31     mask_odd         its hot bit
================  =====  ===============  =================================

CONFIG is staged. A write changes what CONFIG reads at once, and the value
is applied to ``cfg_*`` of every partition and to CONFIG_ACTIVE at the next
gap end or CLEAR end. WIN_DATA reads and writes the window table of the
partition at once. STAT_DATA reads and writes one statistics word at once,
after any wait of section 8. The 256 windows reset to 0, and CLEAR leaves
every statistics word at 0.

The IRQ_STATUS bits are set as follows. SF_DONE is set at the end of the
gap of an accepted subframe. PROTOCOL and OVERRUN are set with each protocol
error and each overrun slot. For a slot sampled at edge n, PROTOCOL,
OVERRUN and the PROTOCOL_ERRORS and OVERRUNS counts change at edge n+2.
DROP is set in the gap of an accepted subframe, as the sweep reads the drop
count of each macropixel that dropped an event. Writing 1 to a
bit clears it. ``irq`` is the OR over the bits of IRQ_STATUS AND
IRQ_ENABLE, registered on ``clk`` and passed through the ``hclk``
synchroniser, so it follows within one ``clk`` cycle and three ``hclk``
cycles. Overrun slots
sampled during CLEAR are counted, so OVERRUNS is not 0 after a reset in
which the front end kept presenting slots.

The block built with ECO 1 (release 1.2, ``hist_top_eco_hot``) differs from
the base in two fields only, given in the following table. Every other
register, field and reset value is that of the base.

================  =====  ===============  =================================
Register          Bits   Field            ECO 1
================  =====  ===============  =================================
IRQ_STATUS        4      hot              the flush of an accepted
                                          subframe wrote a count at or
                                          above HOT_LIMIT, in any
                                          partition; W1C, reset 0
IRQ_ENABLE        4:0    enable           bit 4 enables ``hot``; reads
                                          back bits 4:0
================  =====  ===============  =================================

``hot`` is set at the latest by the end of the gap, and again in every
accepted subframe in which a pixel counts at or above HOT_LIMIT, whether
its hot bit was set before or not. A dropped subframe and a software write
of STAT_DATA set nothing. In the base both bits read 0 and ignore writes,
so a driver that writes all ones to IRQ_ENABLE and clears only bits 3:0
sees ``irq`` held high by ``hot`` on the ECO'd block: it must clear bit 4
or leave it disabled.

6 Partition interfaces
======================

From the assertion of ``rst_n`` to the end of CLEAR, ``pix_issue``,
``pk_rvalid`` and ``st_cnt_valid`` are low.

6.1 Frame and configuration
---------------------------

A slot sampled at edge n is dropped as an overrun in every partition when
``pix_open`` is low in the cycle from n to n+1. ``cfg_shape_w``,
``cfg_shape_h``, ``cfg_roi_col`` and ``cfg_bin_width`` change only at the
edge that ends a gap or CLEAR, where ``pix_open`` rises, and apply to every
slot sampled from that edge on. ``pix_issue[b]`` is high for the cycle
after each edge at which bank b sent an entry from staging to its bank. A
sweep request does not set it.

A window is written at the edge at which ``cfg_win_we`` is high, with
``cfg_win_addr`` and ``cfg_win_wdata``. ``cfg_win_rdata`` is registered. It
gives the window at the address sampled at the edge before, so after an
address change it is valid a cycle later, and after a write to the address
it shows the new value a cycle later.

6.2 Sweep
---------

A request sampled at edge q (``pk_req`` high, with ``pk_mp`` and
``pk_word``) gives ``pk_rvalid`` high for the cycle after edge q+8, with
``pk_rdata`` holding the sum and clear of that word. Requests may come on
consecutive edges, and results keep their order and latency. When
``pk_word`` was 0, ``pk_window`` holds window[``subframe_band``][m] and
``pk_drops`` the drop count of m, and that counter is cleared. For other
words ``pk_window`` and ``pk_drops`` are undefined. The top
makes requests only in the gap. The first is sampled at sf+9 by partition 0,
and partition p takes its 2,048 requests after partition p-1.

6.3 Count flush
---------------

Each partition flushes after every subframe, accepted or not. Beat k (0 to
63) is offered from edge sf+2+k for one cycle, with ``st_cnt_valid`` high,
``st_cnt_addr`` = k = {row in band, column pair} and ``st_cnt_data`` holding
the counts of partition columns 2 x pair (bits 14:0) and 2 x pair + 1 (bits
29:15). The counts of a beat are cleared at the edge that offers it. The
top writes them to word ``subframe_band`` x 64 + k of its statistics SRAM
only if the subframe was accepted.

6.4 Mask load
-------------

In every gap the top sends 64 beats, one for each ``st_mask_addr``, with
``st_mask_valid`` high. Each beat writes the two bits of ``st_mask_data``
into the next mask set of the partition, the odd column in bit 1. The beats
end by about sf+70. The next set becomes current at the end of the gap
(Pieris-HIST specification, section 3.11).

7 Resets at the ports
=====================

What each reset does alone is given in the Pieris-HIST specification,
section 5.2, with the minimum length of 100 ns for each. What a transfer
on the AHB-Lite port sees around a reset is given in the following table.

===================================  =======================================
Case                                 Outcome
===================================  =======================================
``clk``-domain transfer waiting      ERROR. It ends OKAY instead if its
when ``rst_n`` is asserted           acknowledge reached the bridge before
                                     ``clk_ready`` fell. The two pass
                                     separate synchronisers, so the order is
                                     free. A write that ends OKAY took
                                     effect and was then reset.
Transfer waiting when ``hresetn``    Abandoned with the bus. The access took
is asserted, alone or with           effect once or not at all, always with
``rst_n``                            its own address and data.
First transfer after ``rst_n``       ID, BRIDGE and unmapped addresses get
alone                                OKAY at once, BRIDGE reading 0.
                                     ``clk``-domain registers get ERROR until
                                     BRIDGE reads 1, which is 2 to 3
                                     ``hclk`` cycles after CLEAR ends.
First transfer after ``hresetn``     ID and unmapped addresses get OKAY at
alone                                once. A BRIDGE read whose address
                                     phase is sampled at the first or
                                     second ``hclk`` edge at which
                                     ``hresetn`` is high reads 0, and from
                                     the third edge it reads 1, because the
                                     ``clk_ready`` synchroniser restarts at
                                     0. A ``clk``-domain transfer sampled
                                     at those two edges waits for the
                                     synchroniser and is then served
                                     normally.
First transfer after both resets     As after ``rst_n`` alone.
===================================  =======================================

During ``hresetn`` the bridge drives ``hreadyout`` 1, ``hresp`` 0 and
``irq`` 0. During ``rst_n`` and CLEAR ``pix_busy`` is 1 and ``dl_valid``
is 0, and ``irq`` falls within three ``hclk`` cycles as IRQ_STATUS is reset.

8 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
given in the following table.

===================================  =======================================
Case                                 Outcome
===================================  =======================================
Two events on one bin in one slot    Both are counted. The merge makes one
                                     word update with an increment of 2 on
                                     that half.
Events on both bins of one word in   One word update with both increments.
one slot
An update for the word of the        The entry takes no match. The update
staging entry sent at that edge      takes a new entry, or is dropped and
                                     counted for its macropixel if none is
                                     free. No event is lost or counted
                                     twice.
Updates of one slot that find        Entries go to the updates with the
staging short of entries             lowest aligned lanes, the others are
                                     dropped and counted.
One word updated in close cycles     Exact, by forwarding from the three
(X, Y, X or X, Y, Z, X)              older ops in the bank pipeline.
Port A read and port B write of one  Port A data is not used.
word on one edge
A sweep read and a pending staging   Result = SRAM word + entry, saturated
entry for the word                   at 65,535 per half. The entry is
                                     invalidated and the word left at 0.
A sweep read and an update of the    Cannot meet. The last update is written
subframe in the bank pipeline        at sf+10, the first sweep read is at
                                     sf+13.
Software and rebalance writes to     The rebalance write goes first and the
windows in one cycle                 software write a cycle later. The
                                     software value stands on a common
                                     window.
Software write to a window between   The rebalance write comes later and
its word-0 read and its rebalance    stands.
write in the sweep
Software window read and a           The read waits until the index has
rebalance write                      stood at the port for three cycles with
                                     no write, and returns the table after
                                     the write.
Software window write during the     Slots whose slot registers load after
acquisition of that band             the write use the new window. Which
                                     slot is first is free, because the
                                     write crosses clocks.
STAT_DATA access and CLEAR, the      The access waits until they end, by
flush or the mask load of that SRAM  about sf+70. During CLEAR the access
                                     ends with ERROR before it waits.
STAT_DATA mask write and a hot-bit   Cannot meet, because the access waits
set                                  while the flush, which alone sets hot
                                     bits, runs.
STAT_DATA write and the mask load    Cannot meet. A write before the load
of the same band                     is used for the next subframe, a write
                                     after it when that band is next loaded.
HOT_LIMIT or SAT_LIMIT written       Each beat compares with the old or the
during the flush or the mask load    new value.
PEAK_THRESHOLD or LEAD written       Each bin is compared with the old or
during the sweep                     the new threshold, and each rebalance
                                     uses the old or the new LEAD, so one
                                     macropixel can see both.
CONFIG written during a subframe or  Staged and applied at the next gap end
a gap                                or CLEAR end, the last value written
                                     winning. A write that lands on the
                                     gap-end edge is applied at the
                                     following gap end. CONFIG_ACTIVE shows
                                     which.
PROTOCOL_ERRORS or OVERRUNS written  The count restarts at 1.
on the edge of an increment
IRQ_STATUS bit cleared on the edge   The bit stays set.
that sets it
AHB transfer and ``rst_n``,          Section 7.
``hresetn`` or both
Slot sampled at the gap-end edge     Filtered normally, with the new
                                     configuration and the new masks.
``pix_sf_end`` slot during a gap     An overrun and nothing else.
Flush clear and a count increment    Cannot meet. No slot is accepted after
                                     sf.
Drop counter clear and a drop        Cannot meet. The last drop is at sf+4.
Full link FIFO and a finished        Cannot meet. The sweep keeps three
macropixel                           entries for every macropixel in flight.
===================================  =======================================
