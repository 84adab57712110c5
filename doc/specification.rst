Zurna-HAG specification
=======================

Zurna-HAG is the hit concentrator of a pixel tile of 4,096 pixels (64 chips of
64 channels on 16 chains) in the readout controller of a liquid-argon TPC. It
lies between the chain receiver and the uplink framer, and is one flat block,
``zurna_hag``, on IHP SG13G2 at 128 MHz with twelve SRAM macros. What is seen at
its ports and registers is given in *Zurna-HAG interface*. This page gives the
units, the pipeline, the memories, the clocks and the floorplan.

Data flow
---------

A packet is sampled at its chain port, decoded, rebased to tile time,
calibrated in one of eight lanes, inserted into its chain's reorder buffer,
merged, paired with a trigger and written to the output FIFO.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``chain_decoder``
     - 16
     - Port register, odd parity, type check, field split, packet counters
   * - ``chain_rebase``
     - 16
     - Chain reference and its age, tile time of each hit, time fault
   * - ``cal_lane``
     - 8
     - Queue per chain, table read, pedestal and gain, mask
   * - ``reorder_buffer``
     - 16
     - D entries in time order, bound, holding, push
   * - ``merge_tree``
     - 1
     - 15 ``merge_node`` in four registered levels, shared lateness term
   * - ``depth_unit``
     - 1
     - Trigger history, drift and depth, out-of-order flag
   * - ``output_fifo``
     - 1
     - 512 x 128 in four ``fifo_ram``, bypass, output register
   * - ``reg_bridge``
     - 1
     - Register port on ``reg_clk``, level handshake to the core
   * - ``reg_file``
     - 1
     - Settings, counters, status, table access; from release 1.2 also
       ``output_peak``, ten registers on ``clk`` that take the larger of
       their value and ``fill_level`` in every cycle

The wrappers ``table_ram``, ``fifo_ram``, ``clock_gate``, ``sync_cell`` and
``reset_sync`` hold every kit cell that the RTL names. Shared types, the time
order and the expiry of kept times are in ``zurna_pkg``.

Kept times
----------

The top level keeps the epoch (bits 39:36) of the newest sync time in a
4-bit register, loaded at the edge after the sync's port register, and a flag
that a sync has been seen. Each reorder buffer compares it with the epochs of
its newest time, pushed term and start term, and the depth unit with those of
its last released time and four triggers (``time_expired`` in
``zurna_pkg``, a 4-bit subtraction). A kept time that has expired loses its
valid bit at the next edge, so it stops counting within two cycles of the
sync, as *Zurna-HAG interface*, Kept times, states. A chain whose newest time
loses its valid bit stops holding at the edge after, which also drops its
pushed and start terms, and its newest time leaves the newest-time tree. No
time compare is added to a path, because only the valid bits change.

Pipeline
--------

A hit that waits for nothing passes 15 registers, so the framer takes it 15
cycles after its packet was sampled. Edges are counted from the edge *e* that
samples the packet.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - e
     - Port register
     - ``chain_decoder``
   * - e+1
     - Decoded fields
     - ``chain_decoder``
   * - e+2
     - Table address (macro input) and lane stage, after rebase
     - ``chain_rebase``, ``cal_lane``
   * - e+3
     - Table word, captured at the macro pins
     - ``cal_lane``
   * - e+4
     - Difference and product
     - ``cal_lane``
   * - e+5
     - Charge, saturated
     - ``cal_lane``
   * - e+6
     - Reorder entries
     - ``reorder_buffer``
   * - e+7 to e+10
     - Merge levels 1 to 4
     - ``merge_node``
   * - e+11, e+12
     - Pairing, then drift and depth
     - ``depth_unit``
   * - e+13
     - FIFO bypass stage
     - ``output_fifo``
   * - e+14
     - Output register
     - ``output_fifo``

The rebase adder works between the decoded fields and the lane stage, in
parallel with the lane's choice, so it adds no cycle. A hit waits in its lane
queue only while its partner chain or its own earlier hits are served. The lane
serves the two queues in turn when both hold hits. The lane can wait up to B =
5 cycles within the input contract, so the worst case is 20 cycles.

Storage of each unit
--------------------

Flops are about 61% of the standard-cell area of release 1.0 (31,346 flops,
each counted as the scan flop of 63.50 um2, in 3,273,002 um2 at commit
1508706), so release 1.1 keeps in each unit only the state that its function
needs, and clocks wide registers that hold their value through gates instead
of hold multiplexers. Every change leaves the ports, the registers of
*Zurna-HAG interface* and the space points as they were.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Why it holds
   * - ``reorder_buffer``
     - The bound is formed in one stage, as the latest of the valid terms
       among the chain's newest time less ``reorder_window``, the pushed
       term, the lateness term and the start term, with the six compares in
       parallel. The window, chain and tile stages of release 1.0 and their
       valid bits are removed (123 flops a chain). A head is due when its
       time is at or before the bound. While no term is valid, a good hit
       seeds the bound 2\ :sup:`38` ticks before its time, as before.
     - Each term is a time before which no later hit of the chain is
       expected, so a bound that is current sooner releases heads sooner and
       never wrongly. The bound is current one cycle after a term moves,
       which is when the window term of release 1.0 was.
   * - ``reorder_buffer``
     - Slots and the push register hold bits 7:0 of the pixel ID. The leaf
       adds the chain number as bits 11:8 (20 flops a chain). The flag of a
       first good hit is taken from ``newest_valid`` (1 flop a chain).
     - Every hit of buffer c comes from chain c, and both flags load on the
       first good hit.
   * - ``reorder_buffer``
     - One registered copy of ``reorder_window`` serves each group of four
       buffers, instead of one copy a buffer (384 flops).
     - The copies hold the same value. A copy only keeps the wire from the
       register file out of the bound's stage.
   * - ``merge_node``
     - The floor passed to the parent is kept in the node's buffer. While the
       buffer holds a hit, the floor is the front hit in slot 0. While it is
       empty, the time and fault fields of slot 0 hold the children's least
       head, and the time field of slot 1 their least bound. The separate
       head and bound registers are removed (81 flops a node).
     - Slot contents are read only while their slot is valid, and the floor
       is read only while the buffer is empty, so the floor that the parent
       sees is the same in every cycle (``make check-merge-node-equiv``
       proves it against the node of release 1.0).
   * - ``merge_tree``
     - The newest-time tree registers every second level, in two stages
       instead of four (410 flops). The lateness term trails the chains'
       newest times by 3 cycles instead of 5.
     - The lateness term may trail the chains by a few cycles (*Zurna-HAG
       interface*, Bound).
   * - ``cal_lane``
     - Each chain's queue holds 3 hits instead of 4. A hit enters entry 0
       and the older ones move up, behind one clock gate a chain, and the
       count picks the oldest (124 flops a lane).
     - See Lane queue depth below.
   * - ``reg_file``
     - Each counter keeps its low 3 bits and a carry flag under its bank's
       clock gate. The bank's one 29-bit incrementer adds the carries into
       the upper 29 bits in fixed turns, one counter a cycle, each counter's
       upper bits behind a clock gate of their own. A read registers the
       upper bits, the flag and the low bits of the addressed counter in
       groups of four chains, and adds the flag when it answers. A write
       clears the low bits and the flag at once, and the upper bits in the
       counter's next turn. A counter stops at 0xFFFFFFFF.
     - A counter's low bits wrap at most once in 8 cycles, and its turn comes
       within 7, so no carry is lost. A read returns the count of the cycle
       in which it is performed. Requests come at least 8 core cycles apart,
       so no read or write meets a clear that is still waiting. Assertions
       check every count against a 32-bit count in every bench run.
   * - ``chain_rebase``, ``output_fifo``
     - The chain references and the four output queue entries load through
       clock gates instead of hold multiplexers.
     - A clock gate holds a register exactly as its multiplexer did.
   * - ``depth_unit``
     - The stage between the two halves of the depth multiply keeps only the
       bits of each carried row that can be 1 (93 flops).
     - The dropped bits are 0 by construction, which an assertion checks.

Clock gates sit at each reorder entry, each lane queue, each chain reference,
each output queue entry, each counter bank and the upper bits of each counter,
and each register bank, 309 in all.

Lane queue depth
~~~~~~~~~~~~~~~~

While both chains of a lane offer hits, the lane serves each of them every
second cycle. A chain that sends B = 5 packets back to back at edges e to e+4
and loses the first turn is served at e+1 and e+3, so after edge e+4 three of
its hits wait. Its queue then shrinks by one every second cycle, and the
contract allows its sixth packet only at edge e+15 (5 + 16/16 packets in 16
cycles), when the queue is empty. The partner chain never takes more than
every second turn, whatever it sends. A table access takes the lane only when
no hit is offered, or in its 16th waiting cycle, and within the contract
the lane is idle within 10 cycles. So within the contract a queue holds at most 3
hits, and a fourth arrival while 3 wait is beyond the contract and is counted
as a lane drop.

Unit interfaces
---------------

Every unit in the core domain takes ``clk``, the synchronized core reset
``reset_n`` and, where it has clock gates, ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``chain_decoder``
     - ``chain_valid``, ``chain_data[63:0]`` (ports)
     - ``decoded_valid``, ``decoded_stamp[23:0]``, ``decoded_pixel_low[7:0]``
       ({chip[1:0], channel}), ``decoded_adc[7:0]``; events ``packet``,
       ``config_reply``, ``error``
   * - ``chain_rebase``
     - ``sync_load``, ``sync_local[23:0]``, ``sync_time[39:0]`` (from the
       sync port register), the decoded fields, ``reference_lifetime``
     - ``rebased_valid``, ``rebased`` (``lane_hit_t``, combinational from the
       decoded fields), ``reference_valid``; event ``time_fault``
   * - ``cal_lane``
     - Two chains' ``rebased_valid`` and ``rebased``; table access
       ``table_request``, ``table_write``, ``table_index[8:0]``,
       ``table_wdata[31:0]``
     - ``hit_valid``, ``hit_chain`` (0 for chain 2l, 1 for 2l+1), ``hit``
       (``hit_t``, registered); ``table_done``, ``table_rdata[31:0]``; events
       ``masked[1:0]``, ``lane_drop[1:0]``
   * - ``reorder_buffer``
     - ``insert_valid``, ``insert_hit``; ``chain_enable``,
       ``reference_valid``, ``reorder_window``, ``idle_timeout``;
       ``lateness_term``, ``last_released``
     - Leaf offer and floor to the merge tree, ``newest``, ``holding``;
       event ``reorder_drop``
   * - ``merge_tree``
     - 16 leaf offers and floors, the chains' newest times;
       ``lateness_limit``; ``out_ready``
     - ``leaf_take[15:0]``; ``out_valid``, ``out_hit``; ``lateness_term``
       (newest time of any chain less ``lateness_limit``, shared by the
       chains)
   * - ``depth_unit``
     - ``in_valid``, ``in_hit``; ``trig_valid``, ``trig_time`` (ports);
       ``drift_min``, ``drift_max``, ``depth_factor``; ``out_ready``
     - ``in_ready``; ``out_valid``, ``out_point[127:0]``; ``last_released``
   * - ``output_fifo``
     - ``in_valid``, ``in_point[127:0]``; ``sp_ready`` (port)
     - ``in_ready``; ``sp_valid``, ``sp_data`` (ports); ``fill_level[9:0]``
   * - ``reg_bridge``
     - Register ports, ``reg_clk``, ``reg_reset_n``; ``core_done``,
       ``core_rdata[31:0]``
     - ``reg_ack``, ``reg_rdata`` (ports); ``core_request`` (one cycle),
       ``core_write``, ``core_address[15:0]``, ``core_wdata[31:0]``
   * - ``reg_file``
     - The core request; 16 ``chain_events_t``; ``fill_level``,
       ``holding[15:0]``; each lane's ``table_done`` and ``table_rdata``
     - ``core_done`` (one cycle), ``core_rdata``; ``settings``
       (``settings_t``); each lane's table request

Every input port drives one register placed at its pin, except ``test_mode``
and ``scan_en``. Settings reach the units through a register stage, so a new
value takes effect within 4 cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift
   * - ``clk``
     - ``clk``
     - 7.8125 ns
     - 40 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns
     - 40 ns

The two clocks are asynchronous. The only crossings are the request level,
from ``reg_clk`` to ``clk``, and the acknowledge level, back, each through a
two-flop ``sync_cell``. The request's write flag, address and data are held in
``reg_clk`` registers from the edge that raises the request level until the
level falls, and the core reads them only after it has seen the level through
its synchronizer. The read data is held in a ``clk`` register from the access
until the acknowledge level falls. These holding registers have no reset, so a
reset of either side never changes them while the other side reads them.

Each port reset is asserted asynchronously and released through a
``reset_sync`` of its own clock, two flops deep. Neither domain uses the other's reset. A
reset of one side is seen by the other only through the handshake levels,
which each side resets to 0 and which always pass through a synchronizer. So no
logic samples a signal that a foreign reset changes at an arbitrary time. The
minimum reset length of 200 ns covers four cycles of each clock, so the peer
sees a level that falls in reset before the reset ends.

The registers that form the table macros' enable, write enable, read enable
and address (the chain decoders, the calibration lanes and the table start and
request in ``reg_file``) take a reset of their own, ``table_reset_n``, as a
synchronous reset. It is the core reset passed through two more ``clk`` flops
without a reset. Its assertion and its release are data paths into those
registers, timed like any other, so those registers and the macros' pins
change only at ``clk`` edges, on timed paths, and an assertion of ``rst_n``
never moves the pins inside the macros' setup and hold window. The registers
clear at the third or fourth edge after ``rst_n`` falls, and the write in
progress either completes at an edge or does not start. ``core_request``,
which the core reset clears at once, reaches the table request only through
the ``table_start`` register, which samples it alone, so the request, its
lane, index and data load together or not at all. The registers run from the
fifth edge after ``rst_n`` rises, the first edge whose inputs the interface
accepts. A table request that waited through the reset starts later, because
it passes the request synchronizer after the core reset ends. In test mode
``table_reset_n`` follows ``rst_n``, as the other resets follow their ports.

In test mode each ``reset_sync`` output follows its port, and every clock gate
is open. Scan replaces every flop with ``sg13g2_sdfrbpq_1``. There are 32
chains, 31 on ``clk``, balanced within 10%, and one on ``reg_clk``. No chain
ends on a synchronizer's first stage.

``clock_gate`` is ``sg13g2_lgcp_1`` with ``test_mode`` ORed into its
enable.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - 8 ``table_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Calibration words of lane l's two chains, index {chain[0], chip[1:0],
       channel}
   * - 4 ``fifo_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Output FIFO, 32 bits of each point

Read data is valid 6.38 ns (single port) and 6.56 ns (two port) after the clock
at the slow corner. With 5% derate, 0.23 ns uncertainty and setup, about
0.5 ns remain, so each DOUT bit is captured in a register at its pin with no
logic between. ``A_DLY`` and ``B_DLY`` are tied high, the BIST inputs are tied
inactive and the bit masks are all ones.

Floorplan and clocking of the final layout
------------------------------------------

The outline, regions, macro places, pins, power grid and scan chains of the
final layout are given in *Zurna-HAG floorplan*, with the run that made each
figure. The die of release 1.1 is 2131.68 x 3167.64 um, derived from the
netlist of the RTL frozen at commit 9647159. Release 1.0 had 2263.20 x
3364.20 um.

``clk`` enters at the middle of the north edge and drives one tree of
``sg13g2_buf_2`` to ``sg13g2_buf_8`` cells, rooted in an ``sg13g2_buf_8``, with
at most eight loads to a buffer, to every register and clock gate. The target
lead of the SRAM pins is 0.45 ns at the slow corner, so that they still lead
by more than 0.10 ns at the fast corner, where every delay of the tree shrinks
to about 0.42 of its slow value. The tree builder is kept off the SRAMs.
Each SRAM clock pin is fed instead by a buffer of its own at the macro edge,
hung on the tree net that makes the pin arrive ahead of the flops that capture
its read data, because the read path has only about 0.5 ns to spare and the
lead is added to it. ``reg_clk`` enters at the south edge and drives a small
tree to its 86 registers. The figures below are the flow's, on the final
layout of release 1.1 (commit c8c8294) with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` insertion, latest register
     - 2.750 ns
     - 1.185 ns
   * - ``clk`` mean arrival at the registers
     - 2.416 ns
     - 1.024 ns
   * - SRAM clock pins, latest
     - 2.146 ns
     - 0.925 ns
   * - SRAM lead over the capture flops
     - 0.361 to 0.516 ns
     - 0.133 to 0.204 ns
   * - ``reg_clk`` insertion, latest register
     - 0.851 ns
     - 0.366 ns
   * - Port registers from the mean arrival, ``clk``
     - within 115 ps
     - within 66 ps
