Reorder buffer and merge
========================

Each chain's calibrated hits enter a reorder buffer of its own. The buffer
keeps its entries sorted by time and offers its earliest hit to one leaf of a
binary merge tree. The tree has 15 nodes in four registered levels and
delivers one hit a cycle to the depth unit, which pairs it with a trigger and
passes a 128-bit space point to the output FIFO. The rules that you can see at
the ports are in *Zurna-HAG interface*, section Merge and the ordering rule.
This page describes how the RTL implements them.

Stages
------

Edges count from the edge *e* that samples the packet.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - e+6
     - Reorder slots and order, push register
     - ``reorder_buffer``
   * - e+7 to e+10
     - Output buffers of merge levels 1 to 4
     - ``merge_node``
   * - e+11
     - Pairing, five carry-save rows of the depth product
     - ``depth_unit``
   * - e+12
     - Assembled point and its flags
     - ``depth_unit``
   * - e+13
     - Bypass register, or memory write
     - ``output_fifo``
   * - e+14
     - Output queue
     - ``output_fifo``

A hit that waits for nothing is offered to level 1 in the cycle after its
insert. The framer can take it at edge e+15.

Reorder buffer
--------------

The buffer holds ``DEPTH`` hits of ``hit_t`` (4 by default, 4 to 16 are
supported). A hit is written once, into a free slot, and stays there until it
leaves. The time order is kept in ``order``, an array of ``DEPTH`` slot
indices of log2 ``DEPTH`` bits each. Rank 0 names the slot of the earliest hit,
and the head is read through a ``DEPTH``:1 mux. An arriving hit is compared
with every slot in parallel, and the results are put in rank order by the
index array. On an insert or a pop only the indices shift, the same way as the
records of a shifting buffer would, so a chain's backlog is taken back to
back.

``order`` is always a permutation of the slots, and the ranks from the
occupancy up name the free slots. An arrival takes the slot of the first free
rank, or the head's slot when the buffer is full, so the choice depends on
registers only. On a pop the free ranks rotate with the others and the top
rank takes the head's slot. Each slot has its own ``clock_gate``, which is
enabled only in the cycle in which the slot is written.

Time-faulted hits sort ahead of every other hit and keep their arrival order
among themselves. Equal times keep their arrival order. The compare assumes
that the hits held by one buffer span less than half the time range.

An arrival at a full buffer, in a cycle in which the head does not leave,
pushes the earlier of the head and itself into the one-entry push register.
The leaf offers the push register before the head, and a pushed hit may leave
at once. If the push register still holds a hit that the tree has not taken,
the new pushed hit is dropped, and ``reorder_drop`` pulses one cycle later. A
push register that is taken in the same cycle counts as free.

Holding and bound
~~~~~~~~~~~~~~~~~

A chain holds while ``chain_enable`` and ``reference_valid`` are set, it has
inserted a hit without a time fault, and fewer than ``idle_timeout`` cycles
have passed since the last such hit. Time-faulted hits move neither the idle
count nor the newest time. The idle count saturates, so a timeout that you
raise later still compares against the true idle time.

The bound is the latest of four terms. The window term is formed from the
newest time and ``reorder_window`` as the bound is loaded, the other terms are
held in registers, and the latest valid term is chosen in the same stage, with
the six compares side by side.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Cycles behind its source
   * - Window
     - Newest hit time of the chain less ``reorder_window``
     - 0 after the newest time
   * - Pushed
     - Time of the last hit without a time fault pushed out of the full
       buffer, dropped or not
     - 0 after the push
   * - Lateness
     - ``lateness_term`` from ``merge_tree``, the newest tile time less
       ``lateness_limit``
     - 0
   * - Start
     - ``last_released`` in the cycle in which the chain started to hold
     - 0
   * - Bound
     - Latest of the valid terms
     - 1 after the terms

The bound is current one cycle after a term moves. A bound that trails is
earlier than the true one, so it can only hold hits longer.

The newest time, the pushed term, the start term, the bound and the push
register are loaded through clock gates of their own, which saves the hold
mux in front of each bit. Until the first term reaches
the bound after a chain's first hit, the bound is held 2\ :sup:`38` ticks
before that hit. The pushed and start terms are cleared when the chain stops
holding.

The head is offered to the tree when it is time-faulted, when the chain does
not hold, or when it is at or before the bound.

Leaf interface
~~~~~~~~~~~~~~

Each ``reorder_buffer`` drives one leaf of ``merge_tree``. The tree takes the
leaves as arrays indexed by chain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``leaf_present``
     - out
     - 1
     - The push register or the buffer holds a hit
   * - ``leaf_hit``
     - out
     - 72
     - Front hit, from the push register if it is occupied, else entry 0
   * - ``leaf_offer``
     - out
     - 1
     - ``leaf_hit`` may leave now
   * - ``holding``
     - out
     - 1
     - The chain holds, and ``leaf_bound`` is valid
   * - ``leaf_bound``
     - out
     - 40
     - The chain's bound
   * - ``leaf_take``
     - in
     - 1
     - The tree takes ``leaf_hit`` at this edge

Merge tree
----------

Floor
~~~~~

Every node passes its parent a floor. No hit in the node's subtree is before
the floor, and no hit still to come from a holding chain of the subtree is
expected before it. A floor is a pair of terms, and a time is within the floor
when it is at or before both valid terms. A parent never forms the least of the two terms. It
compares against both in parallel, which saves one compare from the release
path.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``head_valid``
     - 1
     - The head term is valid
   * - ``head_fault``
     - 1
     - The head term is a time-faulted hit, which is before every time
   * - ``head_time``
     - 40
     - Head term
   * - ``bound_valid``
     - 1
     - The bound term is valid
   * - ``bound``
     - 40
     - Bound term

The terms come from different places:

- At a leaf, the head term is ``leaf_hit`` when ``leaf_present`` is set, and
  the bound term is ``leaf_bound`` while the chain holds.
- A node whose output buffer holds a hit passes the hit at the front of its
  buffer as the head term and no bound term.
- An empty node passes the earlier of its children's head terms and the
  earlier of their bound terms.

The floor is kept in the output buffer's own registers. While the buffer
holds a hit, the floor is that hit in the first entry. While it is empty, the
time and fault fields of the first entry hold the children's earlier head
term, and the time field of the second entry their earlier bound term, since
neither entry's contents are read then. The floor loads at the same edge as
the buffer, so a hit that moves up a level is always counted. An empty node
forms its floor from its children's floors, which trail by one cycle. Floors only move later
unless a late hit arrives, so the trailing floor is earlier than the true one
and can only hold hits longer.

Because a hit in the buffer is the node's whole floor, a hit with an earlier
time that arrives behind it follows it out and is flagged. The merge never
waits on a hit that a full buffer cannot take.

Release
~~~~~~~

A node takes at most one hit a cycle into its two-entry output buffer, and only
while the second entry is free. Chain numbers rise from left to right.

- The left child's offer is taken when it is time-faulted, or when it is at or
  before the right child's head term and at or before the right child's bound
  term.
- The right child's offer is taken when it is time-faulted, or when it is
  before the left child's head term and at or before the left child's bound
  term, and the left child's offer is not taken.

So ties between hits go to the lower chain. A hit at a time equal to another
chain's bound may leave, since that chain's later hits can be no earlier than
the bound. The root's buffer drives ``out_valid`` and ``out_hit``.

Lateness term
~~~~~~~~~~~~~

The newest tile time is the latest of the chains' ``newest`` times, formed by
a tree of the same shape with a register after every second level. It trails
the chains by 2 cycles. ``merge_tree`` subtracts ``lateness_limit`` from it
once for all chains and registers the result as ``lateness_term``, which
trails the chains by 3 cycles. The lateness term of a chain's bound therefore
reflects another chain's newest hit 4 cycles after that hit's insert.

Depth unit
----------

``trig_valid`` and ``trig_time`` each drive one port register. The last four
triggers are kept in arrival order. Each hit is subtracted from all four in
parallel, and the newest trigger whose difference is not negative is used. The
first stage also forms the 15 partial products of drift times
``depth_factor`` and reduces them to five carry-save rows. The second stage
reduces them to two, adds them and keeps bits 38 to 8 as the depth. The
flags are formed in the second stage.

A point that carries neither the time fault flag nor the out-of-order flag
updates ``last_released`` as it enters the second stage. The out-of-order
compare uses the value as of the point before, so every point is compared
against all earlier points.

Output FIFO
-----------

Points are stored in four ``fifo_ram`` (port A writes, port B reads), 32 bits
of each point in each. When the memories are empty and no read is in flight,
a point goes to the bypass register instead. Read data is captured every cycle
in registers placed at the macro pins with no logic in front of them. The
memories hold their read data between reads.

``sp_ready`` drives one register only, so the FIFO learns of a take one cycle
after it. The output queue holds four points. While the last shown point was
taken, ``sp_data`` shows the next one in the queue, else the front. A read or
bypass reserves a queue place when it starts, so that it always has a place
when it arrives two edges later. Four places keep one point a cycle flowing
with the reserved places and the late take.

``fill_level`` counts points accepted from the depth unit less points the
framer has taken. It lags a take by one cycle and is at most 516 (512 in the
memories and 4 in the queue). ``in_ready`` falls when the memories are full.

Choices
-------

These points are not fixed by the interface and were settled in the RTL.

- The pushed term follows the last push, as the interface words it. A late
  hit that is pushed out can therefore pull the bound back to its own time,
  which only holds hits longer.
- A time-faulted hit is never held by a bound or a floor. It can still wait
  behind hits already in a merge node's buffer, and while it is a child's head
  term it holds back the other child's hits for the cycle that it needs to
  move up.
- A chain that starts to hold has the start term in its bound one cycle after
  the first hit. Until then the other terms, or the seed, hold the chain's
  hits.
