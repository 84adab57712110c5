Design review
=============

The plan was broken against concrete cases before the RTL was written, and
again in a second pass on the ordering rule, the resets and the latency
budget. Each row gives the failing case, its severity, the fix that the
specification now carries, and the run or check that covers it. Bench runs are
named by their plusargs (see the README's test table).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A parent node compared raw watermarks while a hit was moving up from a
       child, so 200 left before 100.
     - high
     - Every node passes its parent a floor registered with its data. Parents
       never read raw watermarks.
     - ``test=ordering`` (two-level release), merge node assertion
   * - DR-2
     - Chain 0 alone with a time window only: 990 after 1000 is flagged, and
       the 13th hit inside the window is dropped.
     - high
     - A chain's bound also follows the last hit pushed out of its full
       buffer, and an arrival at a full buffer pushes the earlier hit out.
     - ``test=ordering`` (hits up to D places late, all unflagged)
   * - DR-3
     - Faulted hits of unsynced chains kept those chains holding the merge,
       so synced chains lost hits.
     - high
     - Faulted hits move neither the newest time nor the idle count, a chain
       without a reference does not hold, faulted hits sort first and leave
       at once.
     - ``test=references`` (lost hits 0 on synced chains)
   * - DR-4
     - A hit 9,000,000 ticks after its reference got a time one rollover
       early, with no flag.
     - high
     - Each chain counts cycles since its reference was loaded and faults
       hits past ``reference_lifetime``.
     - ``test=references`` (lifetime - 1, exactly, + 1, and a wrap)
   * - DR-5
     - A request captured while the core was in reset, and a register reset
       in mid-request that let the core write 0 to address 0.
     - high
     - Neither domain uses the other's reset. Only the request and
       acknowledge levels cross, through synchronizers, and the held address,
       data and read data have no reset. See also R2-4.
     - ``test=resets``
   * - DR-6
     - Two chains of a lane bursting 12 packets together lose 5 hits, and a
       double burst of 5 exceeds 20 cycles.
     - high
     - The input contract (B = 5) is stated, the pipeline is 15 cycles, and
       the lane queues hold 3 hits per chain (4 up to release 1.0).
     - ``test=latency``, ``test=limits`` (the contract's edge),
       ``test=errors`` (burst beyond the contract)
   * - DR-7
     - One chain's port flops, reference and queue did not fit its band of
       the input strip, and the table column was too narrow.
     - high
     - Strip and column widths are derived from synthesized area.
     - Floorplan check, placed utilization per region
   * - DR-8
     - The outline was sized from the estimated cell area and would have sat
       at 75% utilization.
     - high
     - The outline is sized from the first synthesis at 62%.
     - Cell count at the first synthesis, floorplan check
   * - DR-9
     - The reorder record could not carry a faulted hit's raw timestamp.
     - high
     - A faulted point carries the raw timestamp in time bits 23:0.
     - ``test=references``
   * - DR-10
     - Hold at the ports with 1.22 ns of insertion delay against a minimum
       input delay of 0.
     - medium
     - Port budgets count from the mean clock arrival at the registers, and
       port registers sit within 300 ps of it.
     - Sign-off slack at the fast corner (39 of 39 items met on the layout
       of commit 5661175), and the clock check (port registers within 57 ps
       of the mean on 6eba49e)
   * - DR-11
     - Macro supply pins were missed by the straps, and the turned FIFO
       macros' strips run parallel to Metal5.
     - medium
     - Each macro gets straps placed from its pin shapes.
     - Sign-off grid (7 of 7 items met) and ir (0.08% on VDD, 0.05% on VSS,
       commit 6eba49e)
   * - DR-12
     - The ``reg_clk`` scan chain (about 90 flops) cannot be balanced with
       the core chains.
     - low
     - Only the 31 core chains are balanced within 10%.
     - Floorplan check (31 chains of 1008 or 1009 flops, one of 86)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With a node's two-entry buffer full of later hits, an earlier hit from
       a waking chain held the node's floor below the other side's head, and
       the whole merge stopped.
     - high
     - A node whose buffer holds a hit passes the time of its front hit as
       its floor. Only an empty node passes on its children's floors. The
       earlier hit follows and is flagged out of order.
     - ``test=ordering`` (merge deadlock case)
   * - R2-2
     - With full reorder tolerance and chains at different rates, hits left
       only when pushed and most pushes found the leaf occupied.
     - high
     - Every bound also follows the newest time of any chain less
       ``lateness_limit``.
     - ``test=ordering`` (chains at different rates)
   * - R2-3
     - When the 40-bit tile time wrapped, plain comparisons held every bound
       above new hits and paired hits with triggers from before the wrap.
     - high
     - Every unit compares times by the sign of their difference modulo
       2\ :sup:`40`. Distance registers are 32 bits.
     - ``test=ordering`` (wrap during traffic)
   * - R2-4
     - The other domain's reset, asserted asynchronously, was used as data
       and could split the bridge's state.
     - high
     - No logic uses the other domain's reset. See DR-5.
     - ``test=resets`` (each reset in each cycle of a transfer)
   * - R2-5
     - Sixteen equal-time hits in one cycle take 30 cycles, and the plan's
       definition of holding made the 20-cycle limit untestable.
     - medium
     - The interface defines a held hit, keeps 20 cycles for hits that wait
       only in their lane, and adds one cycle per hit that passes ahead at the
       merge.
     - ``test=latency`` with no chain holding, ``test=contention``

The contention run, added after the RTL freeze, showed that the first wording
of R2-5 counted too few hits. It counted only hits of other chains at earlier
or equal times, but a hit also waits for its own chain's earlier hits and for
hits already in transit ahead of it, which the merge never lets it overtake.
With that wording 112 of the run's 1,088 points were over their bounds by up
to 7 cycles, and an ideal merge that passes one hit a cycle was over by up to
4, so no design could have met it. *Zurna-HAG interface*, Latency and
throughput, now counts every point that the framer takes after the hit's 20th
cycle. The same run showed that a burst on every chain can lose hits as
counted reorder drops within the input contract, which the interface now
states.

Review of the storage of release 1.1
------------------------------------

The storage changes of release 1.1 (*Zurna-HAG specification*, Storage of each
unit) were reviewed against the requirements and the interface before the RTL
was changed. The review also checked, and found sound, the lane queue depth
of 3 for every pattern that the input contract allows, the merge node's floor
kept in its slots, the chain bits of the pixel ID, and the lateness term's
shorter lag as a matter of function.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - In the cycle after a chain's first good hit no bound term is valid
       yet. Without the seed the bound stays at its reset value 0, which lies
       after every time from 2\ :sup:`39` up, so a first hit at
       0xA0_0000_03E8 would leave at once and its follower be flagged.
     - high
     - The one-stage bound keeps the seed of release 1.0: a good hit while no
       term is valid sets the bound 2\ :sup:`38` ticks before its time.
     - ``test=ordering`` (first hits after a reset)
   * - R3-2
     - The window-term stage of release 1.0 already used 6.06 ns of logic in
       the final layout. A bound formed in one stage puts two compare levels
       behind the window subtraction, which might not fit 7.8125 ns.
     - high
     - The six compares run in parallel and select by AND-OR. The stage was
       judged at global routing of the 1.1 netlist instead of being split.
     - Layout of commit 3a05661 at global routing: reorder bound class
       +0.668 ns at the slow corner (runs/008)
   * - R3-3
     - A merge node stage with one 40-bit compare took 5.25 ns of logic in
       release 1.0, so two compare levels a stage in the newest-time tree
       might not fit.
     - high
     - Kept at two levels a stage and judged at global routing.
     - Layout of commit 3a05661 at global routing: worst setup path +0.266 ns
       (table read), no newest-time path among the worst (runs/008)
   * - R3-4
     - The own counter saturation check forced a 32-bit count and mutated a
       condition that the split counter no longer has, so it would not
       build.
     - medium
     - The check preloads the upper bits, the flag and the low bits, with a
       carry pending one below the top, and two mutants (no saturation, no
       pending carry in the stop condition) must fail.
     - ``make check-counter-saturation``
   * - R3-5
     - A clear in the cycle in which the low bits carry, or in which the
       bank's incrementer serves the counter, could leave a carry that reads
       9 where the interface requires 1.
     - low
     - A clear zeroes the low bits and the flag at once and overrides the
       carry of its cycle. The upper bits clear in the counter's next turn,
       before the low bits can wrap again.
     - Assertions ``count_exact``, ``clear_before_wrap`` and ``clear_alone``
       in every bench run, ``test=counters`` (clears as the low bits wrap)
   * - R3-6
     - The specification said a table access takes the lane after waiting 15
       cycles and the interface after 16.
     - low
     - Both now say that it takes the lane in its 16th waiting cycle.
     - ``test=limits`` (table accesses during bursts)
   * - R3-7
     - The merge description, DR-6 and the counter row still described
       release 1.0.
     - low
     - *Reorder buffer and merge*, the specification and this record describe
       release 1.1.
     - This review
