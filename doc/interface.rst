mignonette-eq interface specification
=====================================

This document gives what is seen at the ports and registers of
``mignonette_eq``, fully enough to verify the block from. The arithmetic of
the soft values is in the block specification (doc/plan.rst).

Ports
-----

All ports are synchronous to the clock named in the table and sampled on its
rising edge, except the resets.

================= ===== ====== ========= =====================================================
port              dir   width  clock     meaning
================= ===== ====== ========= =====================================================
``clk``           in    1                equalizer clock, 156 MHz
``rst_n``         in    1      async     clk-domain reset, active low
``cfg_clk``       in    1                register clock, 50 MHz
``cfg_rst_n``     in    1      async     cfg_clk-domain reset, active low
``sample_valid``  in    1      clk       a sample is offered
``sample_ready``  out   1      clk       the block accepts a sample
``sample_data``   in    48     clk       antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q
                                         from bit 0 up, 12-bit two's complement each
``sample_tag``    in    12     clk       carrier 4:0, timeslot 7:5, training code 10:8,
                                         modulation 11 (0 GMSK, 1 8PSK); read at a burst's
                                         first sample
``sample_last``   in    1      clk       the burst's last sample (sample 147)
``soft_valid``    out   1      clk       a soft-value beat is offered
``soft_ready``    in    1      clk       the decoder accepts the beat
``soft_data``     out   18     clk       three 6-bit soft values, d0 in 5:0, d1 in 11:6,
                                         d2 in 17:12
``soft_tag``      out   12     clk       the burst's tag, constant over its beats
``soft_first``    out   1      clk       first beat of a burst
``soft_last``     out   1      clk       last (116th) beat of a burst
``reg_req``       in    1      cfg_clk   register request
``reg_write``     in    1      cfg_clk   1 for a write, 0 for a read
``reg_addr``      in    8      cfg_clk   register address
``reg_wdata``     in    32     cfg_clk   write data
``reg_ack``       out   1      cfg_clk   request completed
``reg_rdata``     out   32     cfg_clk   read data, valid while ``reg_ack`` is high
``scan_en``       in    1      both      scan shift enable
``test_mode``     in    1      both      test mode: reset synchronizers bypassed, clock
                                         gates open
``scan_in``       in    16     both      scan chain inputs (chain 15 on cfg_clk)
``scan_out``      out   16     both      scan chain outputs
================= ===== ====== ========= =====================================================

In functional operation ``scan_en`` and ``test_mode`` are 0.

Parameter
---------

``mignonette_eq`` has one module parameter.

=================== ======= ======== ==========================================
parameter           values  default  meaning
=================== ======= ======== ==========================================
``TRELLIS_STATES``  4, 8    4        states of the trellis
=================== ======= ======== ==========================================

The block is hardened with the default. Both values give the same ports,
stream behaviour, latency limit and registers. They differ only in the soft
values, each of which is given bit-exactly by the block specification for
its value.

Streams
-------

A sample or a soft-value beat is transferred on a rising edge of ``clk`` where
its valid and ready are both high. Once a source raises valid, it keeps valid
high and data, tag and flags stable until the transfer. ``sample_ready`` does not depend on
``sample_valid`` in the same cycle, and ``soft_valid`` does not depend on
``soft_ready`` in the same cycle.

A burst is 148 samples, the last marked by ``sample_last``. The framing rules
for a misplaced or missing ``sample_last`` are in the block specification. A
committed burst gives exactly 116 beats with one ``soft_first`` and one
``soft_last``. Bursts leave in the order in which they were committed. The tag
of the beats is the tag of the burst's first sample.

``sample_ready`` is low while the clk side is in reset or waits for its
register reload, and otherwise only for one of ingest's holds:

- at a burst's first sample, while ``CONTROL`` disables, while both raw
  buffers are taken, or while a committed burst has not yet left the
  factorizer, which it does when the factorizer ends the burst's last
  engine job, a tap of the end rows. With every unit free that job ends
  1,037 cycles after the burst's last sample, 288 cycles into the
  prefilter's filter pass (workload run), so after a burst whose samples
  came without gaps the next burst's first sample is accepted 1,038 cycles
  after its last sample at the earliest, and gaps inside a burst shorten the
  wait.
- at a burst's sample 61, while the previous burst's training samples are
  still in use

The hold at the first sample keeps bursts offered back to back from queuing
at the factorizer (doc/plan.rst, Burst flow and throughput). With
``soft_ready`` held high, the last beat of every burst leaves at most 1,500
cycles after its last sample was accepted, at any offered rate, and bursts
offered back to back are accepted at a rate of at least one per 3,000
cycles. At 4 states the latency from a burst's last sample to its last beat
is 1,362 cycles for every burst whose samples come without gaps while
``soft_ready`` has been high since the block was last empty (workload and
throughput runs), and bursts offered back to back are accepted one every
1,185 cycles (throughput run).

With ``soft_ready`` held low from a burst's first sample, the input backs
up and ``sample_ready`` stays low until the bursts in flight can move. A
testbench that checks the factorizer's hold at the first sample holds
``soft_ready`` low for 5,375 cycles from the first accepted sample, derived
in doc/plan.rst (Burst flow and throughput) from the stage-latency run.

Soft values
-----------

Each beat carries the three soft values of one data symbol, for symbols 3 to
60 and then 87 to 144. A soft value that carries a bit is a 6-bit
two's-complement odd number from -31 to +31. Its sign is the hard decision
(positive for 0) and its magnitude 2 q + 1 grows with the metric margin of
that decision, with q from 0 to 15 in steps of 32 metric units
(doc/plan.rst).

- In 8PSK bursts the three values carry bits d0, d1 and d2 of the symbol.
- In GMSK bursts d0 carries the GMSK bit and its margin, and the d1 and d2
  fields are zero.

At 4 states the two symbols of a subset, k and k + 4, differ in d0 and d1.
The magnitudes of d0 and d1 are therefore limited both by the margin over
the competing paths and by the margin of the choice between k and k + 4, so
a symbol received near the decision boundary of any bit gives a small
magnitude in that bit. In GMSK bursts the magnitude is the margin between
the paths that end in symbol 0 and in symbol 4.

Register port
-------------

A request is presented by raising ``reg_req`` with ``reg_write``, ``reg_addr``
and ``reg_wdata``, all held stable until ``reg_ack`` is seen. ``reg_ack`` is
high for exactly one cycle, the cycle after the block samples ``reg_req`` high
while ``reg_ack`` is low. The request completes on that edge. For a read,
``reg_rdata`` holds the data while ``reg_ack`` is high and is zero otherwise.
The master lowers ``reg_req``, or presents its next request, in the cycle
after the acknowledge, so requests can complete every second cycle.

Addresses are word indices. An address not listed reads as zero, and a write
to it is acknowledged and ignored. Bits not listed read as zero and ignore
writes.

======= ================== ===== ============ ==============================================
address name               kind  reset        fields
======= ================== ===== ============ ==============================================
0x00    ``ID``             RO    0x4D455130   block identifier
0x01    ``CONTROL``        RW    0x00000001   bit 0 enable: 1 accepts new bursts
0x02    ``LOAD``           RW    0x00000400   bits 23:0 diagonal load added to the covariance
0x03    ``STATUS``         RO                 bit 0 synced: 0 from each write, and from
                                              either reset, until the clk side has taken
                                              the values that follow it, even when they
                                              are unchanged; bit 1 clk side out of reset
0x04    ``BURSTS_IN``      RO    0            bits 15:0 committed bursts, wrapping
0x05    ``BURSTS_OUT``     RO    0            bits 15:0 bursts whose last beat left, wrapping
0x06    ``FRAMING_ERRORS`` RO    0            bits 15:0 discarded bursts, wrapping
0x07    ``FLOORED_PIVOTS`` RO    0            bits 15:0 bursts with a floored pivot in the
                                              factorization of the noise covariance,
                                              wrapping
======= ================== ===== ============ ==============================================

The counters count in the clk domain and are read from a snapshot that is
renewed continuously. A counter change shows in a read that starts 24
cfg_clk cycles, or 16 cfg_clk cycles plus 16 clk cycles where that is
longer, or more after the event. After either reset the snapshot reads as
zero until the first new snapshot arrives, at most 24 cfg_clk cycles, or 16
cfg_clk cycles plus 16 clk cycles where that is longer, after both resets
have ended. Either clock may stop between reset pulses. The bounds in cycles
then count only time in which both clocks run.

Requests that meet
------------------

- A read of ``CONTROL`` or ``LOAD`` returns the last value written on the
  register port, whether or not it has reached the clk side.
- ``CONTROL`` and ``LOAD`` cross together, one transfer at a time. A
  transfer starts on the cfg_clk edge after a write completes. A write that
  completes while an earlier transfer is in flight is held, and one transfer
  is sent when that transfer ends, with the values after the last write
  completed by then. The clk side ends with the last value written.
  ``STATUS`` bit 0 is 0 until then.
- Each transfer carries the values held when it starts. The clk side takes
  them when it arrives and keeps them until the next transfer arrives, so it
  holds the values of every transfer in turn, each for at least one clk
  cycle. This holds at any ratio of the two clock periods, with ``clk``
  slower than ``cfg_clk`` too. A transfer ends within 8 cfg_clk cycles plus
  8 clk cycles of its start. For example, a write that clears the enable
  while no transfer is in flight, followed at once by a write that sets it,
  makes ``sample_ready`` low between bursts for at least one clk cycle.
- At a burst's first sample, with no other hold, ``sample_ready`` follows the
  clk-side enable from the clk edge at which a transfer arrives, with no
  delay of its own. Ingest forms it from the clk-side copy of ``CONTROL``
  without a further register, so the transfer bound above is also the bound
  from the write's transfer start to ``sample_ready``.
- A burst uses the clk-side values of ``LOAD`` and ``CONTROL`` at its first
  sample. A burst whose first sample is accepted 24 cfg_clk cycles (480 ns),
  or 17 cfg_clk cycles plus 16 clk cycles where that is longer, or more
  after the acknowledge of a write uses the written value. One whose
  first sample was accepted before that acknowledge uses the earlier value.
  In between, the order is free: the burst uses one value or the other.
- Clearing the enable lets the burst in progress and the bursts in flight
  finish. No new burst starts until the enable is set again.

Resets
------

Either reset is asserted asynchronously and released synchronously inside the
block. The minimum reset pulse is 160 ns at the rated clocks, and otherwise 8
cfg_clk cycles and 24 clk cycles, whichever is longer, with both clocks
running, for either reset alone or both together.
While a domain is in reset its ports accept nothing: ``sample_ready`` and
``soft_valid`` are low during ``rst_n``, and ``reg_ack`` is low during
``cfg_rst_n``.

``rst_n`` alone clears the whole clk domain: every burst in flight, every
counter and the clk-side copies of the registers. A burst in mid-output ends
without ``soft_last``. The decoder must discard an unfinished burst when it
sees ``soft_first``, so a burst after the reset is never joined to the
remains of one before it, even when both have the same tag. The cfg_clk
registers keep their values and are sent to the clk side again.
``sample_ready`` stays low until that reload is complete. A read sampled on
the first or second cfg_clk edge after ``rst_n`` falls returns ``STATUS``
and the counters as before the reset. From the third edge ``STATUS`` bits 1
and 0 read 0, and from the fourth the counters read zero until the first new
snapshot arrives.

``cfg_rst_n`` alone returns ``CONTROL`` and ``LOAD`` to their reset values and
abandons a register request in progress. The clk side keeps running: bursts
in flight finish, and the reset values are sent to the clk side, which takes
them for the bursts that start after they arrive. ``sample_ready`` falls
after the third rising clk edge that follows the fall of ``cfg_rst_n``, so a
sample can still be accepted on the first three, and it stays low until the
reload is complete, which can stall a burst in mid-input. The stalled burst then continues and is
committed or discarded by the framing rules.

Either reset clears its own side of every crossing at once. A copy of it
synchronized to the other clock clears the other side on that clock's
rising edge, so no transfer is left half done and no port or register of
the other side changes between its own clock edges. The counts after the
fall of a reset hold when the fall lies 1 ns or more before an edge of the
other clock, and with an edge that close the block may take one edge more. A request that is
presented in the first cycle after ``cfg_rst_n`` rises is acknowledged once
the block has left reset, and a sample offered in the first cycle after
``rst_n`` rises is accepted once ``sample_ready`` rises.

The release is counted in edges. Each count below starts at the first edge
after the reset rises and holds when no edge of the other clock lies within
1 ns of the cfg_clk edge named. With a clk edge that close, the block may take
one clk edge more. The first two rows count cfg_clk edges alone and hold at
any phase of clk.

=============================== ===========================================================
after the release of            the block
=============================== ===========================================================
``cfg_rst_n``                   samples ``reg_req`` first on the third cfg_clk edge, so a
                                request held from the first cycle has ``reg_ack`` high in
                                the cycle after that edge
``rst_n``                       reads ``STATUS`` bit 1 as 0 in a read sampled on the first
                                or second cfg_clk edge and as 1 from the third
either reset, or the later of   raises ``sample_ready`` after the third clk edge that
both                            follows both the third cfg_clk edge and the second clk
                                edge, unless one of ingest's holds (Streams) applies then,
                                so a sample held from the first cycle is accepted on the
                                fourth such clk edge. This holds in mid-input too, after
                                ``cfg_rst_n`` alone.
=============================== ===========================================================

The clk side of the register crossing leaves reset on the second clk edge,
and the reload request that the cfg_clk side raises on its third edge is
sampled only from the clk edge after that. With ``clk`` faster than
``cfg_clk`` the second clk edge always comes first, so the count runs from
the third cfg_clk edge. With ``clk`` slower it can come later, and the count
then runs from the second clk edge.
