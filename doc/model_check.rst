=================================
Model check of the bank pipeline
=================================

1 Design
========

The bank path of a partition is checked with two Murphi models, each at the
smallest size at which updates collide. ``model/murphi/staging.m`` models the
staging of one bank at message level: the word updates of a slot, send,
match, allocate and drop, the end of sending after the subframe, and the
sweep's lookup, read-through, saturation and clear. Its bank is one in-order
read-modify-write. ``model/murphi/bank_pipe.m`` models that bank cycle by
cycle, from the staging output register to the port B write, with every
forwarding source. Together they show, at these sizes, that the bank path
keeps the histogram equal to the events that reached staging.

Both models keep one half of each word, because the two halves have
separate adders and the same control. Fields of an empty stage or entry,
and data that no later op will use, are left undefined so that states differ
only in what matters. The checker is Rumur (Debian package ``rumur``). Its C
output is compiled with ``cc -O2 -mcx16`` and runs on 4 threads.

1.1 Staging model
-----------------

Each rule of ``staging.m`` is one clock edge. During acquisition a slot
brings up to three word updates for distinct words, in any lane order, and
may be the ``pix_sf_end`` slot. The model follows the rules of the
Pieris-HIST specification, section 3.7, and the structure of the staging
RTL, given in the following table.

=========================  ===================================================
Item                       Model
=========================  ===================================================
Entries                    Occupied and valid bits, address, count; head and
                           tail in a ring
Send                       Head sent if valid and sending is enabled; the
                           entry sent takes no match and is not free
Allocate                   The n-th unmatched update takes the entry n past
                           the tail if n < entries and it was free, else it
                           is dropped and counted
End of sending             Last send edge sf+5, the ``pix_sf_end`` slot
                           reaching staging at sf+4
Sweep                      First request at sf+9, one word an edge, any number
                           of stall edges; lookup registered, the hit entry
                           taken one edge later, the send held for that edge
Hole                       An entry taken by the sweep stays occupied until
                           the head steps over it, on any edge
Gap end                    Any edge after the last lookup is taken
=========================  ===================================================

A message that a state does not expect is an error: a sweep request while
sending is enabled, a sweep request in an edge with word updates, and a gap
end with a valid entry left.

1.2 Bank pipeline model
-----------------------

Each rule of ``bank_pipe.m`` is one clock edge at which staging sends one op
or none. An op is an update (increment 1 or more) or a sweep op (the pending
increment, possibly 0). Any sequence is allowed, including updates and sweep
ops of one word on adjacent edges, which the system never produces. The
stages of an op sent at edge t are given in the following table.

=====  =========================  ============================================
Edge   Register                   Model
=====  =========================  ============================================
t      Staging output             ``send_op``
t+1    Bank input                 ``input_op``, port A address
t+2    Port A samples             ``read_op``, ``sram_rdata`` undefined when
                                  port B writes the same word on this edge;
                                  compares against the ops one, two and three
                                  ahead
t+3    Read data                  ``sum_op`` with the registered source
t+4    Write data                 ``write_op``, forwarding select and
                                  saturating add
t+5    Port B write               ``last_op`` and ``last_data``, then
                                  ``older_data`` a cycle later
=====  =========================  ============================================

The source is the youngest match among the write-data, last-written and
older registers, else the read data register. A matching sweep op gives
zero. The SRAM keeps its word when the other port writes a different word.

2 Checks
========

The properties of both models are given in the following table. Deadlock
(a state with no move other than to itself) is checked in every run.

===========  ==================================================================
Model        Property
===========  ==================================================================
staging      Every word's count equals its SRAM word plus its pending entry,
             saturated (no event lost or counted twice)
staging      The sweep result of each word equals its events since the last
             sweep, saturated, and the drop count equals the dropped events
staging      At most one valid entry per word, at every send and sweep lookup
staging      Valid entries stand in arrival order, and every send is of the
             oldest
staging      Occupied entries run from the head to the tail
staging      An entry waits at most ``STAGE_ENTRIES`` - 1 send edges, so its
             count stays within ``STAGE_ENTRIES`` x the largest update
staging      From every state, staging can drain and the gap can end (liveness)
bank_pipe    Every sum equals the word after all earlier ops of that word,
             saturated; every sweep result equals the events of its word
bank_pipe    Port A data is never used for a word written on the same edge
bank_pipe    A word with no op in flight holds exactly its events
===========  ==================================================================

3 Sizes and results
===================

Each named run sets the sizes of one model. The runs, with the states and
seconds of ``model/murphi/run.sh`` on 4 threads, are given in the following
table.

==============  =======  =====  =========  ======  =========  =======  ======
Run             Entries  Words  Increment  Counts  States     Seconds  Result
==============  =======  =====  =========  ======  =========  =======  ======
staging_e2      2        3      1 to 2     0 to 3  60,416     46       pass
staging_e3      3        3      1          0 to 2  54,822     9        pass
bank_pipe_w2             2      1 to 2     0 to 3  2,036,190  24       pass
bank_pipe_w3             3      1          0 to 2  1,024,057  15       pass
==============  =======  =====  =========  ======  =========  =======  ======

The four runs take 1 minute 44 seconds in all. Counts saturate at 3 (or 2)
in place of 65,535, and the drop counter of the staging model at 3. Two
words reach every combination of the three forwarding compares, because
each compare is made against the reading op's word, and the three-word run
adds distinct words in the misses (X Y Z X). The bank model's addresses
form a scalarset, so runs are reduced by symmetry.

4 What the models leave out
===========================

The following are not modelled:

- more than one bank, and the slot selection, bin unit and merge ahead of
  staging (the merge is taken as correct, so a slot's updates are for
  distinct words),
- the high half of each word, and increments above 2 or counts above 3,
- the 4 to 16 entries of the RTL (2 and 3 are checked, and the rules do not
  depend on the depth),
- the drop report pipeline and the drop counters of more than one
  macropixel,
- the reset clear of the banks (both models start after it) and the bit
  masks of port B,
- the latency of ``pk_rvalid`` and the tags of the sweep port (a sweep
  op's sum is checked where it is formed and moves unchanged to the result
  register).

Two larger sizes are kept out of ``make model``. The staging model with 3
entries and increments of 2 took 182 seconds (518,217 states) without the
liveness check, so ``staging_e3`` uses increments of 1 to keep the whole
check near two minutes. The bank model with 3 words and increments of 2
(``bank_pipe_w3i2``, added by ``run.sh --long``) passed with 20,006,020
states in 461 seconds, past the five-minute limit, so ``bank_pipe_w3`` uses
increments of 1 and counts of 0 to 2.

5 Counterexamples
=================

Each rule of the bank path was removed in turn by an option of
``run.sh``, and each removal gave the counterexample in the following
table. The run explores on one thread, so the trace is a shortest one. The
sequences list one op or slot a cycle on one bank (``-`` for none), as in
the directed tests of ``tests/cases/model_counterexamples.txt``.

=======================  ============================  ========  ==============================
Option                   Sequence                      States    Error
=======================  ============================  ========  ==============================
``--bad-age1``           ``X X``                       65,885    word count differs from the
                                                                 events
``--bad-age2``           ``X - X``                     298,447   word count differs from the
                                                                 events
``--bad-forwarding``     ``X - - X``                   303,287   port A data used for a word
                                                                 written on the same edge
``--bad-priority``       ``X X X``                     388,592   word count differs from the
                                                                 events
``--bad-clear-forward``  sweep ``X``, then ``X``       478,616   word count differs from the
                                                                 events
``--bad-send-match``     ``X X``                       161       every event is in the SRAM or
                                                                 a pending entry
``--bad-sweep-sat``      ``X*2 - Y+X*2 |``, sweep      53,295    sweep result differs from the
                                                                 events
``--bad-hole-skip``      ``X+Y |``, sweep, ``X - -``   57,704    entry waits past its send edge
=======================  ============================  ========  ==============================

The ``--bad-forwarding`` run prints, after the state table:

.. code-block:: text

   Assertion failed: build/model/bank_pipe_w2_bad_forwarding.m:181.7-92:
   port A data used for a word written on the same edge
   Rule "update", a: word_t_1, inc: 1 fired.
   Rule "idle" fired.
   Rule "idle" fired.
   Rule "update", a: word_t_1, inc: 1 fired.

One counterexample was found during development. The first staging model
sent the head only when it was valid and left the entry that the sweep
invalidated where it stood, as the rules of the Pieris-HIST specification,
section 3.7, read. Its first run failed. The ``pix_sf_end`` slot brought X
and Y, X was sent at sf+5, the sweep read Y through and invalidated its
entry, and in the next subframe the head stayed on that empty entry, so X
was never sent and staging would fill and drop every later update. The rule that followed, and that the
staging RTL had taken already, is that an invalidated entry stays occupied
as a hole and the head steps over a hole on any edge without sending. The
``--bad-hole-skip`` option restores the old rule.

The ``--bad-clear-forward`` sequence needs a sweep op and an update of one
word within three edges, which the pins cannot produce, so it has no
directed test.

6 Decisions
===========

The following rules were left open and were decided for the models:

- Holes. A hole counts as occupied, so the free entries are those not
  occupied. While a hole remains, staging has fewer free entries than
  ``STAGE_ENTRIES`` less the valid entries. This can only matter if a hole
  lasts into the next subframe, which needs the gap to end within
  ``STAGE_ENTRIES`` edges of the bank's last sweep lookup. The reference
  model counts free entries from the valid ones.
- Sweep lookup. The lookup is registered and the entry is taken an edge
  later, and the send waits for that edge. This is safe only because no
  update arrives and nothing is sent during the sweep, which the model
  checks as unexpected messages.
- Forwarding registers. The compares are made at the read stage against
  the ops in the sum and write stages and the op written last, and are
  registered as one select. The data comes from the write-data register and
  two registers that keep the last two written words, not from a copy in
  the read data register.
- Sweep ops. A sweep op's write-data register holds its sum (the result),
  port B writes zero, and a later op that matches it takes zero.
- Entry counts. An entry takes adds on at most ``STAGE_ENTRIES`` edges, the
  edge it is allocated and the edges it waits, so at most 8 x 16 = 128
  events at the largest depth, within its 8 bits.

7 Running
=========

``make model`` calls ``model/murphi/run.sh``, which generates, compiles and
runs every named run in ``build/model/``, prints each run's result, states
and seconds, and exits non-zero if any check fails or a run passes 300
seconds. It installs ``rumur`` if it is missing and the user is root. An
option from section 5 runs only the broken variant, prints its error and
trace, and exits non-zero. The option ``--long`` adds ``bank_pipe_w3i2``
with a limit of 900 seconds.
