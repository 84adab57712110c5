Zurna-HAG verification
======================

Zurna-HAG is checked by its self-checking testbench on the RTL and by the
sign-off command, which runs that testbench on the netlists and also checks
equivalence, timing, the layout and the physical rules. A few properties of the
netlist and the layout are left to the project. The checks on this page cover
them. Each is a make target, each runs in a few seconds to a few minutes (the
antenna check of the final GDS in about 75), and each was seen to fail on a
bad input. The floorplan check is described in *Zurna-HAG floorplan*, the cell
list check in ``scripts/check_cells.py`` and the clock check in
``scripts/check_clocks.py``; ``make own-checks`` runs them all on the final
layout.

The constraints set no ``set_max_transition -clock_path``, so there is no
clock-slew check of the project's own; the sign-off's clocks check judges
clock-pin slew.

Every check writes into the build folder (``BUILD``, by default ``build``) and
stops make with an error unless it finds its own pass line. A missing file, a
crash, a time-out or a proof that ends without an answer is a failure.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Input
   * - ``make equiv``
     - The synthesized netlist equals the RTL
     - ``build/synth/zurna_hag.v``
   * - ``make equiv-final NETLIST=FILE``
     - A placed or routed netlist equals the RTL in functional mode
     - The placed netlist unless ``NETLIST`` is given
   * - ``make scan-shift NETLIST=FILE``
     - Every scan chain shifts from ``scan_in[i]`` to ``scan_out[i]`` after
       exactly its length
     - The placed netlist unless ``NETLIST`` is given
   * - ``make reset-x``
     - No control output is unknown after both resets, on the RTL
       (``reset-x-rtl``) and on a netlist (``reset-x-netlist``)
     - The RTL of ``design.json`` and ``build/synth/zurna_hag.v``, or
       ``RESET_NETLIST``
   * - ``make check-topmetal2 TOPMETAL2_GDS=FILE``
     - TopMetal2 spacing by the kit's rule TM2.bR
     - A GDS of the placed DEF unless ``TOPMETAL2_GDS`` is given
   * - ``make check-antenna``
     - Antenna ratios layer by layer, with a diode counted only from the
       layer that joins it
     - ``build/final/zurna_hag.gds``; ``check-antenna-case`` runs it on a
       test layout first
   * - ``make check-table-reset``
     - The table macros' pins move only at ``clk`` edges while ``rst_n``
       asserts during table writes
     - The RTL of ``design.json``, and a mutant of it
   * - ``make check-out-of-order-expiry``
     - The out-of-order reference expires after the tile time moves past
       2\ :sup:`39` ticks
     - The RTL of ``design.json``, and a mutant of it

The placed netlist (``build/place/zurna_hag.v``) and the GDS of the placed DEF
(``build/place/zurna_hag.gds``) are written by make when they are older than
the placement. Once the design is routed, give the routed netlist and GDS
instead. In CI, give ``equiv-final`` the last netlist of the flow.

Cell list
---------

The exit check of the approved cell list is ``make check-cells``. It reads the
final DEF (``build/final/zurna_hag.def``), lists every instance with its cell,
fill, decap, tie and antenna cells included, prints the count of each cell,
and fails on any instance that is neither on the approved list of
``build/lib/approved_cells.txt`` nor one of the two SRAM macros. The list is
derived from the kit's library by ``scripts/derive_library.py``. Give
``CELLS_INPUT`` to check another DEF or a Verilog netlist. The target builds
nothing, so it runs on whatever layout the build folder holds.

The sign-off configuration holds a fault (``removed_cell``) that turns one
placed ``sg13g2_nand2_1`` of a copy of the final DEF into ``sg13g2_mux4_1``,
which the approved list leaves out, and requires ``make check-cells`` to fail
with ``outside the approved list``. Every whole sign-off run plants it.

Equivalence
-----------

``equiv`` proves the synthesized netlist equal to the RTL, with the twelve SRAM
macros compared at their pins. Both clocks are listed, registers may be merged
or copied, and every power-up state of the netlist must act like one of the
RTL. Pulses
on clocks and resets are not judged, because the proof gives no answer with
two clocks otherwise. Clock-domain crossings are left to sign-off.

``equiv-final`` compares a scan-stitched netlist in functional mode. It holds
``scan_en`` at 0 and ties ``scan_out`` low in a copy of the netlist, as the RTL
drives it, so the chains are left out of the comparison. The chains themselves
are covered by the scan shift check. Taking ``scan_out`` off the RTL side
instead gave a false difference (see *Tools*, Netlist checks).

The check passes only when the proof is complete. It prints the verdict and,
on a difference, the first compare point that differs and the cell that it
suspects.

Scan shift
----------

``scan-shift`` first traces every chain in the netlist, from ``scan_out[i]``
back through the scan flops and any buffers to a ``scan_in`` port, and prints
each chain's length. It then simulates the netlist in four states with the
kit's cell models and SRAM models. The block is held in shift mode
(``test_mode`` = 1, ``scan_en`` = 1, both resets released) with both clocks at
40 ns, and the testbench drives ``scan_in`` and samples ``scan_out`` at the
falling edge:

1. It shifts zeros until every chain is flushed, and notes when each output
   first leaves the unknown state.
2. It walks a one into each chain, chain *i* one cycle after chain *i* - 1, and
   measures the cycles until it arrives at ``scan_out[i]``. Every other sample
   must be 0.
3. It shifts alternating bits, then a pseudo-random sequence of each chain's
   own, and compares every sample of ``scan_out[i]`` with the bit that entered
   ``scan_in[i]`` the measured length earlier.

A chain fails when no one arrives, when a sample differs, or when the measured
length or the first ``scan_in`` differs from the trace.

Reset from an unknown state
---------------------------

``reset-x`` starts the simulator with every register and every input unknown,
asserts both resets at 1 ns for their minimum length of 200 ns (see
*Zurna-HAG interface*, Resets) with both clocks running, and releases them
together. ``test_mode`` and ``scan_en`` are 0 from the reset on. The valids and
the register request stay unknown during the reset and are 0 afterwards, with
``sp_ready`` at 1. Data inputs stay unknown throughout.

From the fifth rising edge after the release, ``sp_valid`` and all of
``scan_out`` are sampled at 200 ``clk`` edges and ``reg_ack`` at 40
``reg_clk`` edges. A single unknown sample fails the run, and the log names
each output that was unknown, how often and when first. The RTL's own
assertions also fail the run.

TopMetal2 spacing
-----------------

TopMetal2 belongs to the chip's grid, and Zurna-HAG draws nothing on it.
``check-topmetal2`` counts the TopMetal2 shapes of a GDS (drawing, pin and
fill, on the layers that the kit's KLayout layer table names TopMetal2) and
applies TM2.bR to them: a line wider than 5 um must keep 5 um from any
TopMetal2 shape that runs beside it for more than 50 um. Power straps and rings
are included, since the rule is measured on the merged metal. The check fails
on any such pair and prints its space and parallel run.

Until the design is routed, make writes a GDS of the placed DEF with the cells
and macros as their LEF views and checks that. No cell or SRAM macro of the kit
holds TopMetal2, so the check of the final GDS counts only what the flow
draws.

``make check-topmetal2 TOPMETAL2_GDS=build/tests/topmetal2_lines.gds`` writes
and checks a small layout of six pairs of TopMetal2 lines, two of which break
the rule (10 um and 10 um, and 10 um and 2 um, each 3 um apart over 100 um). The
other four stay just inside it (narrow lines, a 40 um run, a 6 um space, two
lines of exactly 5 um).

Antenna ratios
--------------

The sign-off's antenna check and the router's own check judge the routed
database, where an SRAM is an abstract: they see its pins, not the gates and
wires behind them. The kit's KLayout antenna deck reads the GDS, cells and
macros included, but it clears a gate of the cumulative rule Ant.b once any
diffusion shares its net, even where only a higher metal joins the two and the
gate stands unprotected while the lower metal is etched.

``check-antenna`` writes a stricter copy of the kit's deck into the build
folder, from the kit's own file at each run, and runs it on the GDS. In the
copy a layer's metal counts towards a gate's cumulative ratio unless a diode is
joined to the gate at that layer or below; the rules for protected gates
(Ant.e, Ant.f) then have nothing left to judge. The check stops if the kit's
deck no longer holds the text that the copy replaces, if KLayout fails or
stops before its last rule, or if it writes no report. It fails on any item of
Ant.a, Ant.b, Ant.c or Ant.d. The items carry no ratio, so each counts as a
miss. The deck takes about an hour on the final GDS, so CI runs only the
test layout; ``make signoff`` runs both.

``make check-antenna-case`` writes and checks a layout of four gates of
0.13 x 1.0 um, each on a 0.2 um Metal2 wire: 400 um with no diode (flagged),
50 um with no diode (passes), 400 um with a diode joined on Metal1 (passes),
and 400 um with a diode that only a Metal3 jumper joins (flagged). It passes
only when exactly the first and last are flagged on Metal2. The kit's deck as
shipped flags only the first.

Results
-------

On the final layout of release 1.4 (the sources of commit 2d4a767), in ``make
-k -j2 signoff THREADS=4`` from a clean checkout of commit 0157fe9, beside the
sign-off with ``--record`` (runs/016), every check passed (``own checks
failed: none``), and again in the release run at commit 9608c53. The record
and release runs at commits 80cff50 and bc7870f (runs/017), on the same
layout built anew in another clean checkout, gave the same results, but
for ``equiv-final``, which took 53 s there:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check-floorplan``
     - Placed DEF
     - 13 rules pass; utilization 64.9% before the tree; 32 chains, core
       chains of 828 or 829 flops
   * - ``check-cells``
     - Final DEF
     - 365,681 instances of 57 cells, every one approved, fill, ties,
       spares and diodes included
   * - ``equiv-final``
     - Final netlist
     - Equivalent with ``scan_en`` at 0, in 42 s
   * - ``scan-shift``
     - Final netlist
     - 32 chains pass after 3,459 cycles, chains 0 to 30 of 828 or 829
       flops, chain 31 of 86
   * - ``reset-x``
     - RTL and final netlist
     - No control output unknown from 5 cycles after release
   * - ``check-topmetal2``
     - Final GDS
     - 0 TopMetal2 shapes, pass
   * - ``check-antenna``
     - Test layout, then final GDS
     - Test layout: the two bare gates flagged and no other. Final GDS: no
       gate over a ratio
   * - ``check_clocks.py``
     - Final database, both modes and corners
     - Insertion 2.662 ns at slow, port registers within 61 ps, SRAM clock
       pins leading by 0.386 to 0.460 ns at slow and 0.147 to 0.192 ns at
       fast
   * - ``handoff-check``
     - Hand-off views and final layout
     - 1,447 pins equal to the DEF's; setup and hold arcs within 0.02 ps,
       clock-to-output arcs within 10.08 ps late and 3.65 ps early of flat
       timing
   * - ``check-merge-node-equiv``
     - Merge node against that of release 1.0
     - Proved by k-induction; the copy with the bound a cycle late fails at
       step 2
   * - ``check-counter-saturation``
     - RTL, and three copies with a broken stop condition
     - RTL passes, each copy fails
   * - ``check-table-reset``
     - RTL, and a mutant with an asynchronous table reset
     - RTL passes, the mutant fails
   * - ``check-table-reset-timing``
     - Final database, both corners, with clear arcs
     - 229 registers reached, no path through a clear arc or from a reset
       port; worst +0.670 ns setup at slow and +0.211 ns hold at fast into
       the table macros
   * - ``check-out-of-order-expiry``
     - RTL, and a mutant whose last released time never expires
     - RTL passes, the mutant fails

Release 1.3's results, on the layout of commit 30ff31d, are in runs/015,
release 1.1's, on the layout of commit c8c8294, in runs/010, and release
1.0's, on the layout of commit d5220a9, in runs/007.

Each check was then run once on a bad input made for it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``equiv-final``
     - Placed netlist with the NAND2 ``_164390_`` made a NOR2
     - Not equivalent after 131 s. The first compare point that differed
       was bit 21 of the write data of FIFO memory 2
       (``u_output.g_memory[2]``), and the changed cell ``_164390_`` was
       named as the suspect.
   * - ``scan-shift``
     - Placed netlist with the scan data inputs of the first flops of chains 3
       and 4 swapped
     - Trace: chain 3 starts at ``scan_in[4]`` and chain 4 at ``scan_in[3]``.
       Simulation: chain 3 measured 1,009 and chain 4 1,007 (traced 1,008
       each), ``SCAN FAIL 50 errors``
   * - ``reset-x-rtl``
     - RTL with the reset of ``queue_count`` in the output FIFO removed
     - ``sp_valid unknown at 200 samples, first x at 242172 ps, clk edge 5
       after release``, ``RESET FAIL 200 unknown samples``
   * - ``check-topmetal2``
     - The six line pairs above
     - ``space 3.000 um along 100.000 um`` for each of the two bad pairs,
       ``FAIL 2 TM2.bR violations``
   * - ``check-antenna``
     - The test layout of four gates checked as a design, and with the wrong
       expectation (only the first gate)
     - ``FAIL 12 antenna items over the ratios`` (two gates on six layers
       each); ``FAIL gates flagged on Metal2 at x [0.0, 150.0] um, where
       those at [0.0] must be``

Latency under contention
------------------------

The testbench run ``test=contention`` checks the latency bound of *Zurna-HAG
interface*, Latency and throughput, with ``sp_ready`` high and no chain
holding. Its sections send one hit on every chain in the same cycle, and every
chain at the limit of the input contract at once, with equal times, with
chains starting a few cycles apart, with staggered times and with both chains
of each lane out of step. For a point sampled at edge S and taken at edge T,
the testbench counts k as the points that the framer takes at edges S + 20 to
T - 1, and requires T - S to lie between 15 and 20 + k. The check therefore
fails exactly when the output idles while a point has been inside the block
for 20 cycles or more. In the sections where chains start apart or carry
staggered times a point may be dropped, but only when its chain's reorder drop
counter, read at the end of the run, counts it. The sections at equal times
must lose no point.

On the RTL of commit f4376d3 all 1,088 bounded points meet their bound, with
k up to 75, the largest latency 95 cycles and no idle output cycle while a
point was overdue. Nine of the 1,112 points are dropped, each counted as a
reorder drop of its chain (chains 0, 1, 2, 4, 6, 13 and 14). The run takes
0.7 s in Verilator.

The first version of the run held each point to 20 + k with k counted by the
reference model as the hits of other chains at earlier or equal times, the
wording that *Zurna-HAG interface* had then. 112 points were over that bound by
up to 7 cycles, and the model's own ideal merge was over it by up to 4, so the
wording was corrected (*Design review*, R2-5). The check was seen to
fail twice on a bad input: with the drop flag taken off one dropped point
(``chain 4 lost 0 droppable points but counted 1 drops``), and with
``sp_ready`` low for four cycles in an equal-time section (``point 58 took 22
cycles, allowed 15 to 20 + k = 20``, 29 errors).

Surviving mutants
-----------------

On the frozen RTL of release 1.1 (commit 9647159, ``make signoff-function``)
the sign-off's mutant draw leaves six survivors: 26 of 30 are caught and 18
of 20 in control logic, against bars of 26 and 14. One survivor was a real
fault that no run reached, two are killed by an own test, and three cannot
change an output for any input that *Zurna-HAG interface* allows. The design
and the draw stay as they are. Since commit 7b6c986 a new phase of
``test=limits`` kills the real fault, and the draw catches 27 of 30.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 1, 109
     - ``&low`` inverted in the stop condition of counter 2 of chain 9 and
       counter 5 of chain 7
     - Killed by ``make check-counter-saturation``, see below
   * - 16
     - ``data_out`` of the request synchronizer loses its reset
     - Equivalent within the reset rules, see below
   * - 22
     - A propagate term inverted in the compare of the window and pushed
       terms of reorder buffer 8 (``window_before_pushed``)
     - Killed by the push ladder of ``test=limits`` since commit 7b6c986, see
       below
   * - 26
     - ``increment`` of counter 4 of chain 0 loses its reset
     - Equivalent within the reset rules
   * - 101
     - ``~request_level`` stuck at 0 in ``request_rise`` of the register
       bridge
     - Equivalent within the register protocol, see below

The draw follows the RTL. On the RTL of release 1.4 (commit 66692e5) it
names the same five survivors, 25 and 100 under new numbers, and two new ones:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 1, 109
     - As above
     - Killed by ``make check-counter-saturation``
   * - 16, 25
     - ``data_out`` of the request synchronizer and ``increment`` of counter
       4 of chain 0 lose their reset (25 was 26)
     - Equivalent within the reset rules
   * - 29
     - ``start_expired`` stuck at 1 in the valid bit of the start term of
       reorder buffer 3
     - Killed by the start-term phase of ``test=limits`` since commit
       0157fe9, see below
   * - 100
     - ``~request_level`` stuck at 0 in ``request_rise`` (was 101)
     - Equivalent within the register protocol
   * - 107
     - ``table_start`` inverted as the load condition of ``table_index`` and
       ``table_wdata``
     - Equivalent within the register protocol, see below

The record and release runs of release 1.4 (commits 0157fe9 and 9608c53)
catch 27 of 30 and 17 of 20 in control logic, and so do the record and
release runs with the trigger phases of ``test=limits`` (commits 80cff50 and
bc7870f), with the same survivors.

**Lost resets.** Each of the two registers is loaded at every ``clk`` edge
from registers or inputs that are themselves held in reset (the chain events
and the request level of the register side). *Zurna-HAG interface*, Resets,
requires both clocks to run during either reset and ``rst_n`` to stay low for
at least 200 ns, which is 25 ``clk`` cycles. The mutated register therefore
holds its reset value from the second ``clk`` edge of the reset on, and what
it holds before that edge reaches no output while the reset lasts. The proof
that the sign-off tries starts from zeros and has no reset pulse of its own,
so it cannot see this. A reset shorter than two ``clk`` cycles, or one with the
clock stopped, would tell the mutant apart, and the specification excludes
both.

**Request edge.** Without ``~request_level`` the register side reloads
``write_hold``, ``address_hold`` and ``wdata_hold`` from the pins in every
``reg_clk`` cycle of a request until ``reg_ack`` or the returning acknowledge
is seen, instead of only at the rising edge of the level. The request level
and the start of the core access are unchanged. *Zurna-HAG interface*,
Register port, requires ``reg_write``, ``reg_addr`` and ``reg_wdata`` to hold
while ``reg_req`` is high, and a reload needs the sampled request high, so
every reload takes the values that are already held. Only a requester that
breaks the handshake could tell the mutant apart.

**Table start.** Mutant 107 loads ``table_index`` and ``table_wdata`` from
the bridge in every cycle except that of ``table_start``, instead of only in
that cycle. The bridge loads ``core_address`` and ``core_wdata`` at the edge at
which ``core_request`` rises, one edge before ``table_start``, and holds them
until the next request starts, which waits for ``core_done`` at the end of the
table access. The mutant therefore holds the same index and data through the
whole access, and only reloads them once no access is pending.

**Start term.** Mutant 29 keeps the start term of reorder buffer 3 valid only
in the first cycle of holding. The holder's first hit leaves in that cycle, so
a test that needs the start term for one hit, as every test before did, cannot
tell the mutant apart. A phase at the end of ``test=limits`` sets
``reorder_window`` and ``lateness_limit`` to 0xFFFFFFFF, so that a holder's
bound is its start term alone, and takes each chain in turn as the holder. A
reference chain's point at time T leaves first, the holder then sends two hits
at T, and the reference chain one more. All four must leave within 20 cycles.
On the RTL they take 15, 16, 16 and 15 cycles. With the mutation in buffer 3,
``limits`` fails with 2 errors (``point 18461 took 45 cycles, allowed 16 to
20``), and with it in every buffer with 32.

**Counter saturation.** A counter stops only when its value is 0xFFFFFFFF,
after 2\ :sup:`32` events, which no testbench run of the sign-off reaches, and
that testbench may not reach inside the design. ``make
check-counter-saturation`` runs an own testbench
(``tests/counter_saturation_tb.sv``) in Verilator. It preloads the upper bits,
the carry flag and the low bits of counter 2 (errors) of chain 9 by a
hierarchical force: at 0xFFFFFFFA, at 0xFFFFFFF5 so that the last carry comes
from the counter itself, and with a carry pending one below the top. It then
sends packets with bad parity on chain 9 and reads the counter through the
register port, and must read 0xFFFFFFFD after 3 of them, 0xFFFFFFFF after 13
and after all 53, and 0 after a write. It runs once on the RTL, where it must
pass, and once on each of three copies of ``rtl/reg_file.sv``: without the
stop condition, without the pending carry in it, and with its ``&low`` term
inverted, as mutants 1 and 109 are. All 112 counters share that statement.
On the RTL the test passes and each copy fails (``check-counter-saturation:
PASS``, commit 106eda9).

**Bound term choice.** Mutant 22 inverts the propagate terms of the carry
tree that decides whether the window term lies before the pushed term, in
reorder buffer 8. It changes the bound only while both terms are valid. A
wrong choice always takes the earlier term, so a head between the two is
held until the chain stops holding. A bit-level model of the carry tree shows
that the mutant takes the pushed term when the window term is one tick later
at every bit below 39, and the window term when the pushed term is one tick
later at bit 39. The compare ladder of ``test=limits`` drives every other
compare of the reorder buffers across each of the 40 bits and catches the
other faults of that carry tree that the draw found (mutants 91, 93 and 98),
but it makes no push, so the pushed term is never valid there. An earlier
phase that pushed on all sixteen chains at each bit lost hits and missed its
latency bounds on the RTL, because the chains released together, and it was
not kept.

The push ladder follows the compare ladder in ``test=limits`` and pushes on
two chains at a time. It runs with ``reorder_window`` at 2 and
``idle_timeout`` at 18. For each bit from 39 down to 0 it takes sixteen pairs
of chains c and c + 5 (modulo 16), each pair at a boundary B of its own, where
B has the bit set and every lower bit clear:

.. list-table::
   :header-rows: 1

   * - Chain
     - Fills its buffer with
     - Then pushes with
     - Window term
     - Pushed term
   * - c
     - B - 1, then three hits at B
     - B + 2, which pushes out B - 1
     - B
     - B - 1
   * - c + 5
     - Three hits at B, then B + 1
     - B, which pushes out the first hit at B
     - B - 1
     - B

The bound of both chains is then B. The three hits that each buffer keeps at
B must leave 15 to 25 cycles after the packet that pushed, and no sooner. A
bound that takes the other term keeps them until the chain stops holding, 18
cycles after its last hit, which is past that window. Every chain takes both
sides at every bit. Where the boundaries of a bit lie far apart, every chain
first takes a hit between the last pair and the next, so that the newest
times of all chains stay within 2\ :sup:`38` ticks of each hit. The phase
adds 640 pairs, 1,280 pushes and 7,824 points to the case.

At commit 7b6c986 every run of ``make bench-verilator`` passes on the RTL,
and so does the four-state run of ``test=limits`` (``bench-fourstate``).
``test=limits`` takes 4.2 s instead of 2.8 s when it runs alone. A copy of the
reorder buffer in which only the instance with ``CHAIN`` 8 computes
``window_before_pushed`` with a second carry tree, in which ``pp[k] =
~(pp[2*k+1] & pp[2*k]);``, fails ``test=limits`` with 276 errors. The first
come at bit 39, where chain 8 takes the pushed side:

.. code-block:: text

   ERROR at edge 16645: point 5001 took 39 cycles, allowed 24 to 34
   ERROR at edge 16646: point 5003 took 39 cycles, allowed 23 to 33
   ERROR at edge 16647: point 5007 took 32 cycles, allowed 15 to 25
   BENCH FAIL: 276 errors in limits

The function checks of the sign-off (``signoff run --only
lock,design,bench,coverage,mutants -j 8``, beside the locked limits) were
then run at commit 7b6c986:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 96 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 455 s

Lines stay at 100% and branches at 98.5%. The draw catches mutant 22 in
``test=limits``, 27 of 30 in all (90%, bar 85%) and 18 of 20 in control logic
(90%, bar 70%). Survivors 1, 16, 26, 101 and 109 remain, as above. The whole
sign-off of release 1.1 ran before this phase (commit 1311f2f, 26 of 30). The
sign-off's gate-level runs with the phase, on the synthesized and final
netlists of the release layout (``signoff run --only gatesim``, commit
562b193), pass 24 of 24 in 516 s.

With four threads on a loaded machine, the same checks were also run with
the generator and the ``limits`` case of the commit before, for comparison.
That run left survivor 22 in place:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the phase
     - With the phase
   * - ``bench``
     - 206 s, runs 42 s in all, ``test=limits`` 2.3 s
     - 185 s, runs 57 s in all, ``test=limits`` 4.7 s
   * - ``mutants``
     - 757 s, 26 of 30 caught
     - 751 s, 27 of 30 caught

Every other run also took longer in the run with the phase, by up to 2.7 s
each, so most of the rise in the total came from the load of the machine.

Tests of output_peak
--------------------

``output_peak`` (*Zurna-HAG interface*, Peak of the output stage) is tested by
a phase at the end of ``test=limits``. The locked ``registers`` case reads
0x0028 only before any traffic, where the peak is 0 by the specification, the
same value that release 1.1 gives for an unmapped address, so it cannot see
the register. The phase starts from a drain and a core reset. The model bounds
the number of points held from the hits sent, the stalls and the drains, and a
read of 0x0028 or of ``status`` expects the exact count where the bound is one
value and a range where the register port's timing leaves it open. Every read
of 0x0028 compares all 32 bits, so bits 31:10 are checked as 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected read of 0x0028
   * - Write 0xFFFFFFFF at idle
     - 0, the count and not the data
   * - Write while the count rises with ``sp_ready`` low, meeting a new peak
     - 41 to 90
   * - Steady at 200 points, then drained
     - 200, with ``status`` at 200 and then 0
   * - ``reg_rst_n`` alone in mid-traffic, first access after it
     - 200, kept
   * - Write while the count rises below the old peak of 200
     - 101 to 140
   * - FIFO and output registers full, ``sp_ready`` low
     - 516, with ``status`` at 516
   * - ``rst_n`` alone in mid-traffic, first access after it
     - 0, with ``status`` at 0
   * - 24 hits after the reset
     - 24

On release 1.1's RTL (commit 6883ca5) the phase fails with 7 errors, all at
0x0028, the first ``read of 0028 gave 00000000, expected 00000029 to
0000005a``. Seven hand-made mutants of the register (write ignored, compare
reversed, reset removed, reset value 1, read of ``status`` instead, write of
the data instead of the count, no maximum) each failed the phase when it was
first written, in the ``registers`` case of release 1.2 (commit 6541eac).

Tests of kept times
-------------------

The rule of *Zurna-HAG interface*, Kept times, is tested by five scenarios in
which syncs of every chain move the tile time by more than 2\ :sup:`39`
ticks in steps of 2\ :sup:`37` + *x* ticks, with traffic between the steps.
Group a is chains 0 to 6 and group b chains 7 to 13. Each phase of the bench
starts from a core reset after the earlier phases' counters are read, and ends
by writing 0 to ``chain_enable`` so that the last held hits leave.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Where
     - What must hold
   * - A, start term: a hit of chain 15 is released at the start, a and b
       hold and send without a break through four steps, then b sends 3 ticks
       before a's newest hit and a 6 ticks before it
     - ``test=limits``
     - Both probe points leave in time order, unflagged
   * - B, pushed term: a's full buffer pushes out a hit at the start, then
       five steps of 2\ :sup:`37` + 2\ :sup:`35` ticks with
       ``lateness_limit`` 10
     - ``test=counters``
     - Every point after a step leaves within 15 to 54 cycles, and the probe
       points in time order
   * - C, newest time of a quiet chain: chain 15 sends one hit after the first
       400 cycles and then nothing
     - ``test=limits``
     - As in A
   * - D, newest time of a chain that resumes: a is silent through the four
       steps with ``idle_timeout`` 1500, then sends again
     - ``test=limits``
     - As in A, and no point is lost
   * - E, out-of-order reference: 150 hits of chains 0 to 7, every chain stops
       holding, five steps with no hits, then the same traffic again
     - ``make check-out-of-order-expiry``
     - All 300 points arrive unflagged and in time order

Scenario E has a testbench of its own (``tests/out_of_order_expiry_tb.sv``),
because the locked testbench keeps the last unflagged time without expiry
and so expects the flag that the rule no longer sets. Its make target also
runs a mutant whose last released time never expires, which must fail.

In scenario B the probe alone passes on the RTL before the repair: with
``reorder_window`` 20 and traffic without a break, the chain's newest hit is
always still held at a step, and a push replaces the stale pushed term about
60 cycles after the fourth step. The stale term is seen instead as a stall of
the merge, which the latency bound of the phase catches.

Results at commit 200a82f:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of commit 545da7d (before the repair)
     - RTL of commit 8412e65 and later
   * - ``test=limits``
     - Fails, 815 errors. A: ``point 15240 at time b80026f1f7 left after time
       b80026f1fa although its order is guaranteed`` (14 errors). C: the same
       for point 17082 (14). D: ``point 17509 still missing 1000 cycles after
       the output went quiet`` (773) and ``chain 0 lost 0 droppable points but
       counted 12 drops`` (14)
     - Pass
   * - ``test=counters``
     - Fails, 292 errors, such as ``point 3842 took 97 cycles, allowed 15 to
       54``
     - Pass
   * - ``check-out-of-order-expiry``
     - Fails, ``150 errors``, every point of the second burst flagged
     - Pass, 300 of 300 points unflagged; the mutant fails with 150 errors

**Triggers before the first sync after a core reset.** A core reset clears
the epoch of the newest sync time to 0 and its valid bit, and until the next
sync no kept time expires (*Zurna-HAG interface*, Kept times). None of the
scenarios above sends a trigger between a core reset and the next sync, so a
valid bit that kept its value through the reset passed every run: with
``now_valid <= 1'b0;`` removed from the reset branch in ``zurna_hag``, a
trigger of epoch 9 to 14 sampled before the next sync expires at once against
epoch 0. The other kept times are cleared by the same reset and are set again
only from hits that are not time-faulted, and a hit is time-faulted until a
sync gives its chain a reference, and that sync also sets the valid bit, so
only a trigger can show the fault. Two phases at the end of ``test=limits`` (commit 80cff50) each start
from a core reset, send one trigger, sync every chain 30 cycles later in the
trigger's epoch, and send one hit on each chain 44 to 59 ticks after the
trigger. Every point must pair with the trigger: drift and depth 44 to 59, no
flag. The triggers lie in epochs 14 and 9, 2 and 7 epochs before epoch 0, the
nearest and the farthest gap that expires.

.. list-table::
   :header-rows: 1

   * - Run at commit 80cff50
     - ``test=limits`` of the commit before
     - ``test=limits`` with the two phases
   * - RTL, Verilator
     - Pass
     - Pass; also four-state and from three random start states
       (``bench-fourstate``, ``bench-random``)
   * - RTL with line 164 of ``rtl/zurna_hag.sv`` removed, Verilator
     - Pass, and the other eleven runs pass
     - Fails, 32 errors, every point of both phases flagged ``no_trigger``
       with drift and depth 0: ``point 18511 is
       400000000000000004402fe40000002c, expected
       00000002c00002c004402fe40000002c``

The counters are read before the first phase's reset, so the counts of the
start-term phase are still checked. The other eleven cases regenerate byte
for byte.

Table pins in reset
-------------------

*Zurna-HAG interface*, Resets, keeps the table contents through ``rst_n``.
The registers that form the table macros' ``A_MEN``, ``A_WEN``, ``A_REN`` and
``A_ADDR`` (chain decoders, calibration lanes, and the table start and request
in ``reg_file``) take the table reset as a synchronous reset, so the macros'
pins change only at ``clk`` edges, on paths that the sign-off times. Two own
checks cover this, one in RTL simulation and one on the final layout.

``make check-table-reset`` (``tests/table_reset_tb.sv``) checks the pins in
RTL simulation. It writes 64 table words, one in each of the eight lanes at
each of eight offsets of the fall of ``rst_n`` before the edge that closes the
write cycle (0.1, 0.2, 0.3, 0.5, 1.0, 2.5, 4.5 and 7.5 ns), and fails on any
change of ``A_MEN``, ``A_WEN`` or ``A_ADDR`` of any table macro between
edges. It also reads back each written word and its neighbours after each
reset. The target also runs a mutant whose decoders, lanes and table request
take ``reset_n`` at their clear pins, as release 1.2 did. Zero-delay
simulation cannot see a change that reaches the pins late through the
layout's delays, so it cannot tell a clear pin driven on an edge from a
synchronous reset.

``make check-table-reset-timing`` (``flow/table_reset_timing.tcl``) times the
table reset on the final layout, at each corner in a session of its own, with
the timer's clear and preset arcs turned on, which the sign-off leaves off. It
fails on any of the following:

- a path of negative setup or hold slack from ``table_reset_stage[1]``, the
  table reset's source, to any endpoint (a table macro's pin through a clear
  arc, or a data or clear pin of a register that the reset reaches);
- a path of negative slack from those registers to a table macro's input pin;
- a table macro whose ``A_MEN``, ``A_WEN``, ``A_REN`` or any ``A_ADDR`` bit
  neither kind of path reaches;
- any path from ``rst_n`` or ``reg_rst_n`` through clear arcs into a table
  macro's pin, or into an input of the 666 registers and 16 clock gates whose
  outputs reach those pins, since such a path has no edge to be timed against;
- a missing database, macro, source or report line.

Paths into scan inputs are counted and not judged, because ``scan_en`` holds
every scan flop on its functional input in this mode.

.. list-table::
   :header-rows: 1

   * - Run
     - ``check-table-reset``
     - ``check-table-reset-timing``
   * - Release 1.2's RTL (commit 545da7d)
     - Fails, 64 pin changes between edges, such as ``lane 0 macro pins
       changed at 123550.68125 ns, 7.71250 ns after the edge at 123542.96875
       ns``
     - Not run
   * - Release 1.3 (RTL of commit 8412e65, layout of commit 30ff31d)
     - Pass, 1,678 pin changes checked, 64 of them with ``rst_n`` low
     - Fails at both corners. At the slow corner 96 paths from
       ``table_reset_stage[1]`` reach the macros' pins through clear arcs,
       the worst at -3.346 ns (lane 1, ``A_ADDR[6]``). At both corners 50
       paths run from ``rst_n`` through the clear pin of ``core_request``
       into ``table_request`` and ``table_index``.
   * - Release 1.4 (RTL of commit 66692e5)
     - Pass, 1,678 pin changes checked, 64 of them with ``rst_n`` low
     - Pass at both corners (layout of the sources at commit 2d4a767): 229
       registers reached, no path through a clear arc, worst +0.670 ns setup
       at slow and +0.211 ns hold at fast into the macros' pins
   * - Mutant with the clear pins on ``reset_n``
     - Fails, 64 pin changes between edges
     - Not run

Open items
----------

None of the checks on this page fails on the final layout. Earlier, the
stitched netlist failed the reset check, with ``scan_out`` unknown after reset,
until the scan step ended each chain on a flop with a reset (commit
234adfa); the routed netlist and GDS
now exist, and every check runs on them.
