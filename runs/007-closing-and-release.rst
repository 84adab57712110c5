Closing sign-off and release 1.0
================================

The closing layout was built from a clean checkout of commit d5220a9 in a
folder beside the locked limits, with ``make final gds THREADS=4`` (about 20
minutes). Its DEF equals the final DEF of d8b5fa6 (runs/006) byte for byte, so
the layout is the one signed off there, and its GDS differs from that build's
only in the dates of its library and cell records. The RTL is that of
f4376d3. Since runs/006 the commits added the contention run to the
testbench, the hand-off views and their ``[[rebuilt]]`` entries, the
cell-list fault, the locked outline goal and documents, and none of them
touches the layout.

In the same checkout ``make -k -j2 signoff THREADS=4
SIGNOFF_FLAGS="--release -j 8"`` ran the whole sign-off with the release bars
beside the project's own checks. It was run without ``--record``, so that the
record check compared the run with ``runs/signoff.csv`` of runs/006 instead of
writing it again. The sign-off took 74 minutes and the own checks about 80, the
antenna check of the GDS 77 of them. Memory peaked at 44 GB of the machine's
47, with the extra-rules run below still running beside it.

Whole sign-off
--------------

Verdict: **SIGNOFF PASS**, with the release bars, 32 checks passed and frozen
and levels not applicable (the block has no ECO and no lower level). Lock,
goals (4 of 4, the frozen outline among them), faults, rebuilt and record are
judged for the first time.

.. code-block:: text

   PASS  lock          2 of 2     PASS  rebuilt       6 of 6
   PASS  design       14 of 14    PASS  bench        14 of 14
   PASS  size          2 of 2     PASS  coverage      3 of 3
   PASS  placement     3 of 3     PASS  structure     7 of 7
   PASS  grid          7 of 7     PASS  antenna       1 of 1
   PASS  crossings     6 of 6     PASS  equiv         6 of 6
   PASS  macros       11 of 11    PASS  parasitics    3 of 3
   PASS  electrical   19 of 19    PASS  corners      12 of 12
   PASS  slack        39 of 39    PASS  lvs          11 of 11
   PASS  exceptions    3 of 3     PASS  clocks       16 of 16
   PASS  sdc          21 of 21    PASS  constrained  19 of 19
   PASS  drc           3 of 3     PASS  power         4 of 4
   PASS  gatesim      20 of 20    PASS  mutants       2 of 2
   PASS  routing       6 of 6     PASS  ir            2 of 2
   PASS  rtl           7 of 7     PASS  goals         4 of 4
   PASS  faults        1 of 1     PASS  record       21 of 21
   SIGNOFF PASS zurna_hag: 32 passed; not applicable: frozen, levels

Lines from the report:

.. code-block:: text

   goals    die_area_um2 | 7.6139e+06 (at most 7.6139e+06)
   goals    bench_latency_cycles | 20 (at most 20)
   faults   removed_cell | the command exited with 2 and printed 'outside the approved list'
   rebuilt  views/zurna_hag_slow.lib | 0 entries differ from build/handoff/zurna_hag_slow.lib
   record   setup_slack_ns, hold_slack_ns, power_mw and 18 more within 2% of runs/signoff.csv
   drc      note: the kit's extra rules were not run: this is a release of over 10,000 cells
   drc      note: density was not checked

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, slow / typical / fast
     - +0.284 / +2.114 / +2.705 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.267 / +0.161 / +0.085 ns
   * - Shift mode, slow corner
     - setup +6.082 ns, recovery +1.209 ns (both from ``rst_n``), hold
       +0.267 ns; hold +0.085 ns at fast
   * - Port skew at slow, ``clk`` / ``reg_clk``; clock slew at typical
     - 76 ps / 7 ps; 80 ps
   * - Electrical
     - no pin over a limit; worst slew 0.454 ns against 0.595 at an SRAM
       read enable, slow corner
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.109% / 0.052%
   * - Power over the workload window
     - 156.0 mW
   * - Coverage; mutants
     - 100% lines, 98.4% branches; 27 of 30 and 17 of 20
   * - Testbench and gate-level runs
     - 10 runs (``test=contention`` new), on the RTL, the synthesized and
       the final netlist from three random starts and all ones

Own checks
----------

All passed in the same run (``own checks failed: none``):

.. code-block:: text

   check_floorplan: PASS, 0 failed
   check_cells: PASS: every instance is an approved cell or macro
   equiv: PASS in 90 s
   SCAN PASS 32 chains after 4179 cycles
   RESET PASS no control output unknown from 5 cycles after release   (RTL and final netlist)
   check_topmetal2: PASS no TopMetal2 line wider than 5 um has a neighbour closer than 5 um over 50 um
   check_antenna: PASS no gate is over an antenna ratio, counting diodes only from the layer that joins them
   check_clocks: PASS, insertion, port spread and SRAM lead met in both modes at both corners
   compare_views: PASS

The cell-list check (``make check-cells``) counted 417,487 instances of the
final DEF, fill, ties and diodes included, all approved cells or SRAM macros.
The sign-off's fault planted ``sg13g2_mux4_1`` in place of one NAND2 in a
copy of the routed design, and the check failed there with ``FAIL: 1
instances of 1 cells outside the approved list``.

Worst paths
-----------

From the sign-off's own reports of this run, which list the five worst paths
of each path group. The tables are written by ``scripts/worst_paths.py`` and
are the same as for the layout of d8b5fa6.

**Setup, func mode, slow corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.284
     - SRAM read
     - ``u_output.g_memory[2].u_ram.u_macro``
     - ``u_output.capture[66]$_DFF_P_``
   * - +0.287
     - SRAM read
     - ``u_output.g_memory[0].u_ram.u_macro``
     - ``u_output.capture[2]$_DFF_P_``
   * - +0.296
     - SRAM read
     - ``u_output.g_memory[2].u_ram.u_macro``
     - ``u_output.capture[67]$_DFF_P_``
   * - +0.300
     - SRAM read
     - ``u_output.g_memory[2].u_ram.u_macro``
     - ``u_output.capture[65]$_DFF_P_``
   * - +0.323
     - SRAM read
     - ``u_output.g_memory[0].u_ram.u_macro``
     - ``u_output.capture[1]$_DFF_P_``

**Setup, shift mode, slow corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +1.209
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.order[0][0]$_DFFE_PP0P_``
   * - +1.209
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.order[0][1]$_DFFE_PP0P_``
   * - +1.210
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[1].u_reorder.local_window[11]$_DFF_PP0_``
   * - +1.219
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[15].u_reorder.holding$_DFF_PP0_``
   * - +1.239
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.bound[14]$_DFF_PP0_``

**Hold, func mode, fast corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.085
     - SRAM input
     - ``u_reg_file.table_wdata[0]$_DFFE_PP_``
     - ``g_lane[5].u_lane.u_table.u_macro``
   * - +0.095
     - SRAM input
     - ``u_reg_file.table_wdata[0]$_DFFE_PP_``
     - ``g_lane[4].u_lane.u_table.u_macro``
   * - +0.108
     - SRAM input
     - ``u_depth.out_point[77]$_DFFE_PP_``
     - ``u_output.g_memory[2].u_ram.u_macro``
   * - +0.111
     - SRAM input
     - ``u_reg_file.table_index[5]$_DFFE_PP_``
     - ``g_lane[7].u_lane.u_table.u_macro``
   * - +0.115
     - SRAM input
     - ``u_depth.out_point[43]$_DFFE_PP_``
     - ``u_output.g_memory[1].u_ram.u_macro``

**Hold, shift mode, fast corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.085
     - SRAM input
     - ``u_reg_file.table_wdata[0]$_DFFE_PP_``
     - ``g_lane[5].u_lane.u_table.u_macro``
   * - +0.096
     - SRAM input
     - ``u_reg_file.table_wdata[0]$_DFFE_PP_``
     - ``g_lane[4].u_lane.u_table.u_macro``
   * - +0.108
     - SRAM input
     - ``u_depth.out_point[77]$_DFFE_PP_``
     - ``u_output.g_memory[2].u_ram.u_macro``
   * - +0.111
     - SRAM input
     - ``u_reg_file.table_index[5]$_DFFE_PP_``
     - ``g_lane[7].u_lane.u_table.u_macro``
   * - +0.115
     - SRAM input
     - ``u_depth.out_point[43]$_DFFE_PP_``
     - ``u_output.g_memory[1].u_ram.u_macro``

In the shift mode the setup report's worst paths are the bound on ``rst_n``,
which reaches the reset pins straight from the port in test mode (the slack
check counts them as recovery, +1.209 ns). Its worst setup item is also a
path from ``rst_n``, into logic, at +6.082 ns.

SRAM clock lead over the flops that capture the read data (flow, both modes):

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock pins, latest
     - Lead
   * - Slow
     - 2.089 ns
     - 0.204 to 0.346 ns
   * - Fast
     - 0.915 ns
     - 0.057 to 0.157 ns

Worst setup slack of each path class at the slow corner, from the flow's own
report on the same layout (its extraction reads about 25 ps worse than the
sign-off's): table reads +0.455, FIFO reads +0.259, reorder insert +0.407,
reorder bound +0.421, merge node +0.231, multipliers +0.414 and rebase
+0.703 ns.

Classes near their limits
^^^^^^^^^^^^^^^^^^^^^^^^^

Three figures lie within 100 ps (or one cycle) of their limits:

- **Hold into the SRAM inputs at the fast corner,** +0.085 to +0.115 ns at
  sign-off (the table write data and index from ``u_reg_file``, the FIFO write
  data from ``u_depth``), after the 50 ps hold uncertainty and the 5% early
  derate. The SRAM clock lead adds to this slack about one for one, because
  the SRAM captures earlier than the flops that launch into it.
- **SRAM clock lead at the fast corner,** 0.057 to 0.157 ns. The tree aims
  the lead at 0.30 ns at the slow corner (``macro_clock_lead`` in
  ``flow/settings.tcl``), and like every delay of the tree it shrinks to about
  0.42 of that at the fast corner. It serves the setup of the SRAM read path,
  which has +0.284 ns at the slow corner and over 4 ns at the fast one.
- **Latency goal,** 20 cycles against 20 at the worst case of the input
  contract with no chain holding. The figure is fixed by the pipeline of 15
  cycles and the lane wait of 5 that the contract allows, so it moves only
  with the architecture.

The first two would both move with a larger lead target. At 0.40 ns the SRAM
clock pins would lead by about 40 ps more at the fast corner, which adds the
same to the hold slack into the SRAMs and to the setup slack of the read path,
and takes it from the setup of the SRAM inputs, which have about 5 ns to
spare. A hold margin at the SRAM pins in the router's repair would also move
the hold class. Either change is one setting, but it builds a new layout from
the clock tree on and needs a new sign-off, extra-rules run and set of views.
It was not made in this release, because both classes meet their limits with
the uncertainty and derates included. Setup of the SRAM read path, the next
class, has 284 ps, and every other class is further away.

The kit's extra DRC rules
-------------------------

A whole run of a block this size reads only the kit's main DRC rules, and so
does a release run. The extra rules were run once on the final GDS by
``make signoff-extra-rules``, which gives the sign-off a copy of the
configuration with ``extra_rules = true`` and runs ``signoff run --only drc``
with its own ``--out``. The GDS was that of d8b5fa6, built in a clean checkout
(its DEF is the final one, byte for byte, and its GDS differs from the closing
build's only in the dates of its library and cell records). The run took
9,221 s beside the closing run's first hour::

  PASS  drc          3 of 3 items passed, 9221 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

It ran 862 rules in nine decks and found no marker, so nothing had to be fixed
or listed:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rule groups
     - Rules
     - Markers
     - Time (s)
   * - Main, front end
     - Activ, gate poly, contacts, PWell blocks, thick gate oxide, latch-up,
       devices, front-end fill
     - 41
     - 0
     - 1,502
   * - Main, back end
     - Metal1 to TopMetal2, vias, slots, pads, seal ring, metal fill,
       off-grid and acute-angle shapes on every layer
     - 540
     - 0
     - 1,537
   * - Main, wells
     - NWell, buried layer
     - 9
     - 0
     - 1,151
   * - Extra, front end
     - NWell, PWell blocks, buried layers, Activ and gate fill, contacts,
       thick gate oxide, salicide, resistors, MIM, bipolar devices, pads,
       seal ring
     - 179
     - 0
     - 8,422
   * - Extra, back end
     - Metal1 to Metal5 (rules c, c1 and d), Via1 to Via4, slots, metal fill
     - 88
     - 0
     - 2,328
   * - Extra, latch-up
     - LU.a, LU.c, LU.c1, LU.d, LU.d1, one deck each but LU.c and LU.c1
     - 5
     - 0
     - 1,636 to 4,360

The SRAM macros are the kit's black boxes, so no rule looked inside them, and
no marker could come from them. The density rules were not run (the
configuration's ``density`` is off, and the layout holds no fill). The README
names this run as the only one that read the extra rules.

Latency under contention
------------------------

The testbench run ``test=contention`` (commit d5220a9) sends one hit on every
chain in the same cycle, and every chain at the limit of the input contract at
once, in seven sections. With the bound as first worded in *Zurna-HAG
interface* (k counting only hits of other chains at earlier or equal times),
the RTL failed it:

.. list-table::
   :header-rows: 1

   * - Section
     - Points
     - Largest k
     - Over the first bound
     - Lost (counted as reorder drops)
   * - 16 chains in one cycle, even chains first
     - 16
     - 14
     - 0
     - 0
   * - 16 chains in one cycle, odd chains first
     - 16
     - 15
     - 0
     - 0
   * - Every chain at the limit, equal times
     - 192
     - 75
     - 29, by up to 4 cycles
     - 0
   * - Chain 15 starting first
     - 128
     - 57
     - 12, by up to 2
     - 5
   * - Times staggered within each cycle
     - 128
     - 75
     - 33, by up to 7
     - 0
   * - Both chains of every lane, out of step
     - 128
     - 71
     - 9, by up to 2
     - 4
   * - 400 cycles at the limit, equal times
     - 480
     - 75
     - 29, by up to 4
     - 0

Three causes were found. A hit also waits for earlier hits of its own chain
that wait at the merge (point 130 of chain 10: k = 61, bound 81, measured 85,
of which 4 cycles behind its own chain). A hit never overtakes a hit already
in transit ahead of it in a merge stage, by the merge's own rule, and hits with
later times then pass it at the parent nodes (point 378 of chain 2: k = 3,
bound 23, measured 30, flagged out of order). And the output drains one point a
cycle, which is the sum of the chains' average rates, so a burst on every chain
leaves a backlog in which a chain whose hits carry later times fills its
reorder buffer and pushed hit, and the next hit is dropped by the push rule. An
ideal merge that passes one hit a cycle missed the first bound by up to 4
cycles, so no design could have met it.

The specification now counts k as every point that the framer takes after the
hit's 20th cycle and before the hit, which holds the output to never idling
while a hit is overdue, and it states that a burst on every chain can lose hits
as counted reorder drops (R2-5 in *Design review*). The testbench
counts k at the output, allows drops only in the sections where chains start
apart or carry staggered times, and requires every missing point to be counted
by its chain's reorder drop counter. On the same RTL:

.. list-table::
   :header-rows: 1

   * - Section
     - Points taken
     - Dropped, counted
     - Largest k
     - Idle cycles while a point was overdue
   * - 16 chains in one cycle, even chains first
     - 16 of 16
     - 0
     - 10
     - 0
   * - 16 chains in one cycle, odd chains first
     - 16 of 16
     - 0
     - 10
     - 0
   * - Every chain at the limit, equal times
     - 192 of 192
     - 0
     - 75
     - 0
   * - Chain 15 starting first
     - 123 of 128
     - 5
     - 48
     - 0
   * - Times staggered within each cycle
     - 128 of 128
     - 0
     - 75
     - 0
   * - Both chains of every lane, out of step
     - 124 of 128
     - 4
     - 67
     - 0
   * - 400 cycles at the limit, equal times
     - 480 of 480
     - 0
     - 75
     - 0

The largest latency was 95 cycles. The run passes in Verilator (0.7 s) and in
the four-state simulator, and the sign-off's bench check reads 14 of 14 with
it. With the drop flag taken off point 306 it failed (``chain 4 lost 0
droppable points but counted 1 drops``), and with ``sp_ready`` low for four
cycles in an equal-time section it failed with 29 errors (``point 58 took 22
cycles, allowed 15 to 20 + k = 20``).

Nothing in the RTL was changed. Fewer drops would need a deeper reorder buffer
or a shared overflow queue, which the frozen outline leaves no room for at
reorder depth 4 (runs/001).

Hand-off views
--------------

``make handoff`` was run in the clean checkout on the final layout (commit
6c46455, whose layout is the closing one). The six views that are committed
under ``views/`` came out byte for byte equal to the ones built earlier from
the layout of d8b5fa6 and committed with 6c46455. ``make handoff-check`` then
compared them with the layout:

.. code-block:: text

   compare_views: pins: 1447 LEF pins and 1447 DEF pins, 1492 DEF shapes compared, 0 differences
   compare_views: obstructions: 6 layers, 2684 rectangles checked
   compare_views: slow: clk insertion in the model 1.769 ns early, 2.388 ns late (rising, ideal edge)
   compare_views: slow: setup                     2422 arcs, largest difference   -0.02 ps
   compare_views: slow: hold                      2422 arcs, largest difference   -0.01 ps
   compare_views: slow: clock to output, late      324 arcs, largest difference   +9.10 ps (sp_data[8] fall)
   compare_views: slow: clock to output, early     324 arcs, largest difference   -3.59 ps (sp_data[19] fall)
   compare_views: fast: clk insertion in the model 0.730 ns early, 0.990 ns late (rising, ideal edge)
   compare_views: fast: setup                     2422 arcs, largest difference   +0.02 ps
   compare_views: fast: hold                      2422 arcs, largest difference   +0.02 ps
   compare_views: fast: clock to output, late      324 arcs, largest difference   +2.63 ps (sp_data[121] fall)
   compare_views: fast: clock to output, early     324 arcs, largest difference   -1.50 ps (sp_data[37] fall)
   compare_views: PASS

The 66 ports under ``set_max_delay`` or false paths (the resets and the scan
ports) are not compared, because the models leave out the exceptions. The
check reads each clock-to-output table only at the port's own load. It was seen
to fail on three bad inputs: an abstract with ``chain_data[7]`` moved up
0.42 um (both rectangles reported), a slow model with one setup value of
``chain_data[5]`` raised by 5 ps (``+5.01 ps``), and one with a clock-to-output
arc of ``sp_data[8]`` raised by 50 ps (``+61.60 ps``).


Not run, and open
-----------------

- Density and fill were not checked, and the layout has no fill.
- The SRAM macros were read as black boxes by DRC and LVS.
- ``.ci/run`` ran once, on a clean checkout of f1ceb52 with an empty HOME
  and 8 threads: 16 of 16 steps passed in 77 minutes (the flow 12, the early
  sign-off 19 and the layout sign-off 38). Its layout at 8 threads gave the
  same DEF, and its hand-off views equalled the committed ones byte for byte,
  though CI does not run the ``rebuilt`` check.
- ``--record`` was not given, so ``runs/signoff.csv`` stays the file of
  runs/006, which this run matched within 2% in all 21 figures.
