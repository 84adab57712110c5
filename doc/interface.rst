Zurna-HAG interface
===================

Zurna-HAG takes the packets of 16 pixel-chip chains, gives each hit a 40-bit
tile time and a calibrated charge, merges the 16 streams into one stream in
time order, and sends each hit to the uplink framer as a 128-bit space point.
This page gives everything that can be seen at the ports and through the
registers. A testbench or a reference model can be written from it alone.

Ports
-----

All inputs except ``rst_n`` and ``reg_rst_n`` are sampled on the rising edge of
their clock. All outputs change only after a rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 128 MHz (7.8125 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``chain_valid``
     - in
     - 16
     - clk
     - Bit c qualifies the packet of chain c
   * - ``chain_data``
     - in
     - 1024
     - clk
     - Packet of chain c in bits 64c+63 to 64c
   * - ``sp_valid``
     - out
     - 1
     - clk
     - A space point is offered on ``sp_data``
   * - ``sp_data``
     - out
     - 128
     - clk
     - Space point
   * - ``sp_ready``
     - in
     - 1
     - clk
     - The framer takes the point in a cycle with ``sp_valid`` and ``sp_ready`` both high
   * - ``trig_valid``
     - in
     - 1
     - clk
     - A trigger at tile time ``trig_time``
   * - ``trig_time``
     - in
     - 40
     - clk
     - Trigger time
   * - ``sync_valid``
     - in
     - 1
     - clk
     - A chain reference is given
   * - ``sync_chains``
     - in
     - 16
     - clk
     - The chains that the reference applies to
   * - ``sync_local``
     - in
     - 24
     - clk
     - Local timestamp read by those chains
   * - ``sync_time``
     - in
     - 40
     - clk
     - Tile time at which they read it
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register port reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request level
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - Byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` must be 0. Chain 0 sits at
the north end of the west edge and chain 15 at the south end.

Time
----

Tile time is a 40-bit count that wraps. One tick of tile time is one tick of
the chips' local timestamps. Zurna-HAG never compares two times as plain
numbers. Time *a* is before time *b* when bit 39 of (*a* - *b*) mod 2\ :sup:`40`
is 1, and *a* is at or after *b* otherwise. This order holds for any two times
less than 2\ :sup:`39` ticks apart, so the tile time can wrap during operation.
Every register that sets a time distance (``reorder_window``,
``lateness_limit``, drift limits) is at most 32 bits wide, far below that.

Kept times
~~~~~~~~~~

Zurna-HAG keeps some times and compares them with later ones: each chain's
newest hit time, the pushed and start terms of each chain's bound, the time of
the last released point and the four triggers. Each kept time expires against
the newest sync time, which is ``sync_time`` of the newest sync sampled since
``rst_n``. The epoch of a time is its bits 39:36. A kept time expires when the
epoch of the newest sync time less the epoch of the kept time, modulo 16, is 2
to 7. It has then lain more than 2\ :sup:`36` ticks behind the newest sync
time, and it expires at the latest when it lies 2\ :sup:`37` ticks behind it.
An expired time stops counting within two cycles of the later of the sync that
expires it and the moment it was kept. Before any sync, no kept time expires.
What an expired time no longer does is given under Holding the merge, Bound,
Out-of-order flag and Depth.

The ordering rules hold as long as the tile time moves by less than
2\ :sup:`38` ticks from one sync to the next. In operation it moves by less
than half a rollover of the chips' timestamps (see Rebase to tile time).

Chain packets
-------------

A chain delivers a 64-bit packet in each cycle in which its ``chain_valid`` bit
is high. There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - parity
     - Set so that the 64 bits hold an odd number of ones
   * - 62:61
     - type
     - 01 data, 10 configuration reply, 00 and 11 invalid
   * - 60:53
     - chip ID
     - Chip on the chain; bits 1:0 select one of four chips
   * - 52:47
     - channel
     - Channel of the chip, 0 to 63
   * - 46:23
     - timestamp
     - Local timestamp of the chip, 24 bits, wraps
   * - 22:15
     - ADC
     - Charge sample
   * - 14:0
     - reserved
     - Ignored, but counted in the parity

A packet with even parity or an invalid type is dropped and counted once as an
error. A configuration reply is dropped and counted as a configuration reply. A
data packet becomes a hit.

The pixel ID of a hit is {chain[3:0], chip ID[1:0], channel[5:0]}, 12 bits.

Input contract
~~~~~~~~~~~~~~

Each chain delivers at most B = 5 packets back to back, and at most 5 + n/16
packets (rounded down) in any window of n cycles. Within this contract no hit
is lost in the calibration lanes. A chain that breaks it may lose hits, and
each lost hit is counted as a lane drop of that chain.

The contract does not keep hits from being lost at the merge. The output takes
one point a cycle, which is exactly the sum of the chains' average rates, so
when every chain bursts at once the backlog drains only as the chains fall
below their limit. A chain whose hits carry later times than the others' then
waits at the merge, and once its buffer of D hits and its pushed hit are full
a further hit is dropped and counted as a reorder drop (see Release). With
D = 4, every chain at its limit and the chains starting a few cycles apart,
the contention run of the testbench loses 9 of its 1,112 hits this way.

Rebase to tile time
-------------------

A sync (``sync_valid`` high) says that each chain c with ``sync_chains[c]`` set
read its local timestamp ``sync_local`` at tile time ``sync_time``. It loads
that chain's reference and restarts the chain's reference age at 0.

For a data packet sampled at edge *e*, the chain's reference is the one loaded
by the newest sync sampled at an edge at or before *e*. A sync and a packet
sampled at the same edge: the packet uses the new reference. The age of the
reference is *e* minus the edge at which its sync was sampled.

The hit's time is ``ref_time + d``, where *d* is (timestamp - ``ref_local``)
mod 2\ :sup:`24`, taken as a signed 24-bit number. The hit is time-faulted
instead when the chain has had no sync since reset, or when the age of its
reference is larger than ``reference_lifetime``. A hit at an age equal to
``reference_lifetime`` is not faulted. The signed distance wraps at half a
rollover, so ``reference_lifetime`` must be set to less than half a rollover of
chip ticks, in core cycles, less the transport delay of the chain.

A time-faulted hit carries its raw 24-bit local timestamp in bits 23:0 of its
time, with bits 39:24 zero, and sets the time fault flag. Each time-faulted hit
is counted as a time fault of its chain.

Calibration
-----------

Each hit reads one table word. The table has 4096 words, one for each pixel ID,
and is written and read through the register port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - pedestal
     - Subtracted from the ADC value
   * - 23:8
     - gain
     - Unsigned, 12 integer and 4 fraction bits
   * - 24
     - mask
     - 1 drops every hit of the pixel
   * - 31:25
     - spare
     - Stored and read back, no function

The charge is ((ADC - pedestal) x gain) / 16, rounded down. A difference
below 0 gives a charge of 0. A result above 65535 gives 65535 and sets the
charge saturated flag. A masked hit is dropped and counted as masked. The
table is not cleared by reset, so it must be loaded after power-up.

Merge and the ordering rule
---------------------------

Each chain has a reorder buffer of D = 4 entries, kept in time order. The
merge takes the hits of all 16 chains and releases them one per cycle into a
single stream. Its aim is that every point leaves in time order. A point that
cannot leave in order is still delivered, with its out-of-order flag set.

Holding the merge
~~~~~~~~~~~~~~~~~

A chain *holds* the merge while all of these are true: its bit of
``chain_enable`` is set, it has had a sync since reset, it has a newest hit time
that has not expired, and fewer than ``idle_timeout`` cycles have passed since
its last hit that was not time-faulted. A chain that holds can still have hits
in flight, so the others wait for it up to its bound.

Bound
~~~~~

Each holding chain keeps a bound. None of its later hits is expected before
the bound. The bound is the latest of these terms:

- the window term, the chain's newest hit time less ``reorder_window``, current
  one cycle after the hit that sets the newest time is inserted,
- the pushed term, the time of the last hit that an arrival pushed out of the
  chain's full buffer since the chain started to hold,
- the lateness term, the newest hit time of any chain less ``lateness_limit``,
  current four cycles after the newest hit of any chain is inserted,
- the start term, the time of the last point released to the output when the
  chain started to hold.

A chain's newest time counts for the lateness term until it expires. The
pushed and start terms are dropped when the chain stops holding, and each of
them when it expires (see Kept times).

``lateness_limit`` is measured between sampling edges: a hit may be sampled up
to ``lateness_limit`` ticks behind the newest hit sampled at the same edge or
earlier.

A hit that is not time-faulted becomes its chain's newest hit when its time is
after the newest hit time, or when the chain has none (after reset, or once it
has expired). Time-faulted hits don't move the chain's newest time or its idle
count.

Release
~~~~~~~

- The head of a chain's buffer leaves when its time is at or before the
  chain's bound, when it is time-faulted, or when the chain does not hold.
- A hit that arrives at a full buffer, in a cycle in which the head does not
  leave, pushes out the earlier of the head and itself. The pushed hit goes
  straight to the merge. If the merge has not yet taken the chain's previous
  pushed hit, the new one is dropped and counted as a reorder drop.
- The merge compares the chains' offers. A hit is released only when every
  other chain either holds no earlier hit or bound, or does not hold and has
  no earlier hit in its buffer. Ties go to the lower chain number.
- Time-faulted hits sort before all others and leave at once, behind any hits
  already in a merge stage. One that arrives at a full buffer is the one
  pushed out, and is dropped if the chain's previous pushed hit is still
  waiting.

Hits that are already on their way through the merge count against later
hits, so a hit in transit is never overtaken by a later one. Once a merge
stage has a hit ready to leave, a hit that arrives later with an earlier time
does not wait for it to be passed; it follows, and is flagged out of order.
This keeps the merge from stopping when its stages are full.

Out-of-order flag
~~~~~~~~~~~~~~~~~

The output stage keeps the time of the last released point that carries
neither the time fault flag nor the out-of-order flag. A point that is not
time-faulted and whose time is before that time gets the out-of-order flag.
Once the kept time has expired, the next point that is not time-faulted is not
flagged, and its time is kept instead. So every point without a flag leaves in
time order (equal times allowed).

A hit of a holding chain is never flagged when all of these are true: it lies
within ``reorder_window`` of its chain's newest hit, it lies within
``lateness_limit`` of the newest hit of any chain (measured as under Bound), it
arrives at most D places after a later hit of its chain, and it is not before
the last point released when its chain started to hold, while that time has
not expired.

What the registers give
~~~~~~~~~~~~~~~~~~~~~~~

With ``reorder_window`` and ``lateness_limit`` at 0xFFFFFFFF, a chain's hits
leave in time order as long as no hit arrives more than D places after a hit
later than itself. With ``reorder_window`` at 0 and ``lateness_limit`` at 0
(the reset values), a hit leaves as soon as it is the earliest offer in the
merge, and hits that arrive out of order are flagged. Both hold however far the
tile time moves, as long as it moves by less than 2\ :sup:`38` ticks from one
sync to the next (see Kept times).

Depth
-----

The output stage keeps the last four triggers, each until it expires (see
Kept times). Each point that is not time-faulted is paired with the newest
unexpired trigger whose time is at or before the point's time. Its drift is the
point's time minus the trigger time, and its depth is (*d* x
``depth_factor``) / 256, rounded down, in 31 bits, where *d* is the drift field
(the low 24 bits of the difference). A point with no such trigger gets the
no-trigger flag, drift and depth 0, and never the outside-window flag. A point
whose drift is below ``drift_min`` or above ``drift_max`` gets the
outside-window flag, with drift and depth as computed. A time-faulted point
gets drift and depth 0 and neither flag.

A trigger sampled at edge *e* is used for points that leave the merge at edge
*e* + 2 or later. Whether a trigger sampled within 2 cycles of a point leaving
the merge is used is free, so a test must keep triggers at least 16 cycles
away from the arrival of the hits that should pair with them. The four
triggers are kept in arrival order, whatever their times.

Space points
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - time
   * - 51:40
     - pixel ID
   * - 67:52
     - charge
   * - 91:68
     - drift (low 24 bits of the 40-bit difference)
   * - 122:92
     - depth
   * - 123
     - time fault
   * - 124
     - out of order
   * - 125
     - outside window
   * - 126
     - no trigger
   * - 127
     - charge saturated

Points pass through a 512-deep FIFO to the framer. ``sp_data`` holds steady
while ``sp_valid`` is high and ``sp_ready`` is low. When the FIFO is full the
merge stops. Hits then collect in the reorder buffers, and once those are full
the rule for pushed hits applies, so hits are dropped and counted, never
stalled at the chain ports.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The output delivers one point per cycle. Latency is counted from the edge that
samples ``chain_valid`` to the edge at which the framer takes the point. It is
15 cycles for a hit that waits for nothing. A hit can wait in three places:

- in its lane, behind hits of its own chain or its partner chain (chains 2l
  and 2l+1 share lane l, which serves one hit a cycle, taking the two chains in
  turn when both have hits waiting);
- in the merge, for another chain's bound or earlier hit (it is then *held*);
- in the merge, for its own chain's bound, which follows its newest hit a cycle
  later, so a lone hit of a holding chain takes at least 16 cycles;
- in the merge, while other hits leave ahead of it: hits of other chains with
  earlier or equal times, earlier hits of its own chain that wait there too,
  and hits that were already in transit ahead of it in a merge stage, which it
  never overtakes (see Release). Each such hit costs at most one cycle.

With ``sp_ready`` high and no chain holding, a hit that waits only in its lane
reaches the framer within 20 cycles for any input within the contract. A hit
that also waits in the merge reaches the framer within 20 + k cycles, where k
is the number of points that the framer takes at edge *e* + 20 or later before
it takes the hit (*e* is the edge that samples its packet). So the output never idles while a hit older than 20 cycles is
inside the block. When all 16 chains deliver at once, k can reach about 75.

Register port
-------------

The port uses a four-phase level handshake on ``reg_clk``:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req`` (the same edge is allowed).
2. Zurna-HAG performs the access and raises ``reg_ack``. After a read
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. Zurna-HAG lowers ``reg_ack``. The next request may start in the cycle after.

``reg_write``, ``reg_addr`` and ``reg_wdata`` must hold while ``reg_req`` is
high. When the core is idle and the access is not to the table, ``reg_ack``
rises within 6 rising edges of ``reg_clk`` after the edge that first samples
``reg_req`` high, and falls within 6 after the edge that first samples it low. A
table access waits for a cycle in which the table's lane reads no hit, so it
can take longer while that lane is busy. An access takes the table in its
16th waiting core cycle even if a hit is waiting. Within the input
contract the lane is idle again sooner, so this never delays a hit. Beyond
the contract the delayed hits can be lost as lane drops. Reads of unmapped addresses return 0,
and writes to them have no effect. Bits that a register does not use read as
0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``id``
     - RO
     - 0x5A480100
     - Block identity and version
   * - 0x0004
     - ``chain_enable``
     - RW, bits 15:0
     - 0x0000FFFF
     - Bit c enables chain c to hold the merge
   * - 0x0008
     - ``reorder_window``
     - RW, bits 31:0
     - 0
     - Ticks a chain's hits may arrive behind its own newest hit
   * - 0x000C
     - ``lateness_limit``
     - RW, bits 31:0
     - 0
     - Ticks a chain's hits may arrive behind the newest hit of any chain
   * - 0x0010
     - ``idle_timeout``
     - RW, bits 31:0
     - 0x00000100
     - Cycles without a hit after which a chain stops holding
   * - 0x0014
     - ``reference_lifetime``
     - RW, bits 31:0
     - 0x007FFC00
     - Core cycles a chain's reference stays valid
   * - 0x0018
     - ``drift_min``
     - RW, bits 23:0
     - 0
     - Least drift inside the window
   * - 0x001C
     - ``drift_max``
     - RW, bits 23:0
     - 0x00FFFFFF
     - Largest drift inside the window
   * - 0x0020
     - ``depth_factor``
     - RW, bits 14:0
     - 0x0100
     - Depth per tick of drift, 7 integer and 8 fraction bits
   * - 0x0024
     - ``status``
     - RO
     - 0
     - Bits 9:0 points held in the output stage (FIFO and output
       registers, at most 516), bits 31:16 chains holding the merge
   * - 0x0028
     - ``output_peak``
     - RW, bits 9:0
     - 0
     - Largest points-held count since the core's reset or the last write
       (release 1.2 and later; release 1.1 reads 0x0028 as unmapped)
   * - 0x0100 + 32 × c + 4 × k
     - counter k of chain c (c = 0 to 15, k = 0 to 6)
     - RW
     - 0
     - See below; a write of any value clears the counter
   * - 0x8000 + 4p
     - table word of pixel p
     - RW
     - not reset
     - Calibration word

Counters of each chain, 32 bits, saturating at 0xFFFFFFFF:

.. list-table::
   :header-rows: 1

   * - k
     - Counts
   * - 0
     - data packets (good parity, type data)
   * - 1
     - configuration replies
   * - 2
     - errors (parity or invalid type)
   * - 3
     - masked hits
   * - 4
     - time faults
   * - 5
     - lane drops
   * - 6
     - reorder drops

Addresses 0x0100 + 32 × c + 28 (k = 7) are unmapped. For example, counter 6 of
chain 9 is at 0x0100 + 0x0120 + 0x0018 = 0x0238.

Peak of the output stage
~~~~~~~~~~~~~~~~~~~~~~~~

A read of ``status`` gives the points held at the moment of the read, and a
read takes about 6 ``reg_clk`` cycles, so a short peak between reads is not
seen there. ``output_peak`` keeps it. In every core cycle the register takes
the larger of its own value and that cycle's count (``status`` bits 9:0), so a
count that lasts a single cycle is kept. It can reach 516, with the FIFO and
the output registers full and ``sp_ready`` low.

A write of any value loads the count of the cycle in which the core performs
the write, and the register rises from there with the count. A read returns
the largest count up to the cycle before the core performs the read. Bits
31:10 read as 0.

Where requests meet
-------------------

**Table write and a hit of the same pixel.** A hit reads the table in the cycle
in which its lane serves it. A hit whose packet is sampled after ``reg_ack``
of the write rises uses the new word. A hit whose packet is sampled more than
20 core cycles before ``reg_req`` of the write rises uses the old word. For
hits between the two, either word is allowed.

**Counter read as it increments.** A read returns the count as of the cycle in
which the core performs it. An increment in that cycle appears in the next
read. A clear and an increment in the same cycle leave the count at 1.

**Sync during a chain's traffic.** Given above under Rebase: a packet sampled
at the same edge as the sync, or after it, uses the new reference.

**Trigger as hits are paired.** Given above under Depth: free within 2 cycles,
and triggers are kept in arrival order.

**FIFO full with sp_ready low.** The merge stops, buffers fill, and hits that
are pushed out of full buffers while their chain's previous pushed hit is
still waiting are dropped and counted. Nothing is stalled at the inputs.

**Register write of a setting during traffic.** A new value of
``reorder_window``, ``lateness_limit``, ``idle_timeout``, ``chain_enable``,
drift limits or ``depth_factor`` takes effect within 4 core cycles of the
write. Hits in flight at that time may be handled with the old or the new
value.

**Write of output_peak as the count rises.** The write loads the count of its
own cycle. A new peak in that same cycle is that same count, so the register
holds it either way. In the next cycle it takes the larger of that value and
the new count, so a count that goes on rising is followed.

**Register request as either reset asserts.** See Resets.

Resets
------

The two resets are independent. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 200 ns
     - References, lane queues, reorder buffers, merge, triggers, FIFO,
       counters, all registers (to their reset values), the core side of the
       register handshake
     - Table contents
   * - ``reg_rst_n``
     - 200 ns
     - The register side of the handshake: ``reg_ack`` and ``reg_rdata`` low
     - Everything in the core domain, traffic continues

The minimum length covers four ``reg_clk`` cycles and four ``clk`` cycles, so
that each side sees the other's handshake level settle.

While ``rst_n`` is low ``sp_valid`` is low and chain packets, syncs and
triggers are ignored. The core's reset ends at the fourth rising edge of
``clk`` after ``rst_n`` rises. Inputs sampled at that edge or earlier may be
ignored, and inputs sampled at the fifth edge or later are accepted. A register
request made while the core is in reset is not acknowledged until the core
leaves reset, and is then performed.

A register request in progress when ``rst_n`` asserts either completes with
the result of the access made before the reset, or is performed again after
the reset. Which one is free. A write is then performed once or twice, and a
read returns the value before or after the reset.

``rst_n`` clears ``output_peak`` to 0 together with the FIFO, so the first read
after the core's reset ends returns the largest count since then.
``reg_rst_n`` alone leaves ``output_peak`` as it is, and the register goes on
following the count, because it lies in the core domain.

A register request in progress when ``reg_rst_n`` asserts is abandoned:
``reg_ack`` goes low, and the access may or may not have been performed in the
core. The register side's reset ends at the fourth rising edge of ``reg_clk``
after ``reg_rst_n`` rises. A request first sampled high at the fifth edge or
later is accepted.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz
from their pins, and the 32 chains shift from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 30 hold the ``clk`` registers, chain 31 the
``reg_clk`` registers. With ``test_mode`` = 1 each internal reset follows its
port directly, and every clock gate is open. Before stitching, ``scan_out``
is driven low.
