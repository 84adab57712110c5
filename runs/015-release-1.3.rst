Runs 21 to 24: release 1.3, laid out from the sources
=====================================================

Release 1.3 repairs two defects of the RTL of release 1.2, and is laid out
anew from the sources instead of as a second ECO.

Kept times compared after 2\ :sup:`39` ticks
--------------------------------------------

Several times that the block keeps were compared with current times long
after they were stored: the start term of each reorder buffer for the whole
hold, the pushed term, each chain's newest time (in its window term and in the
newest-time tree, until reset) and the output stage's last released time.
Once the tile time had moved 2\ :sup:`39` ticks past such a time, it
compared as later than every current time. A stale start or pushed term then
won the bound and released heads out of order, a quiet chain's newest time
became the tile's latest and moved every bound past its heads, a chain that
resumed never replaced its newest time, and every point after a long pause
was flagged out of order. The four triggers had the same cause.

Commit 8412e65 keeps the epoch (bits 39:36) of the newest sync time at the
top, and clears the valid bit of each kept time once its epoch lies 2 to 7
epochs behind (*Zurna-HAG interface*, Kept times). Only valid bits change, so
no compare is added to a timing path. The tests are a phase in
``test=limits`` and one in ``test=counters`` and an own testbench for the
out-of-order reference (*Zurna-HAG verification*, Tests of kept times):

.. code-block:: text

   RTL of 545da7d:  BENCH FAIL: 815 errors in limits
                    BENCH FAIL: 292 errors in counters
                    check-out-of-order-expiry: 150 errors, every point of the second burst flagged
   RTL of 8412e65:  all twelve runs pass; check-out-of-order-expiry: PASS, 300 of 300 points unflagged

Table pins moved by a reset between edges
-----------------------------------------

The table macros' enable, write enable and address are combinational from
registers of the decoders, the lanes and the table request, which ``rst_n``
cleared at once. An assertion of ``rst_n`` just before an edge could move
those pins inside the macros' setup and hold window during a write and write
another table word. Commit 8412e65 gives those registers a reset that asserts
on a ``clk`` edge, two flops after the core reset, and commit 3210782 adds
``make check-table-reset``:

.. code-block:: text

   RTL of 545da7d:  ERROR: lane 0 macro pins changed at 123550.68125 ns, 7.71250 ns after the edge at 123542.96875 ns
                    BENCH FAIL: 64 errors
   RTL of 8412e65:  64 writes under rst_n, 8 offsets, 1678 macro pin changes checked, 64 of them with rst_n low
                    BENCH PASS

Layout
------

The ECO route of release 1.2 would have had to copy new logic into all 16
reorder buffers, the depth unit, every lane and the register file. The layout
is therefore built from the sources, which now hold the RTL and tests of
release 1.2 (commits 545da7d and 200a82f). ``flow/spares.tcl`` places the 294
spare sets of release 1.2 in the placement stage (commit 18e1c78). The ECO's
patches, scripts and configuration stay in the tree and run at commit 98935d4.

The first layout (commit 18e1c78) had two faults that the next run mended:

- The floorplan sized the core at 62% of the new netlist, which had grown by
  588 cells, so the die grew to 2134.56 x 3171.42 um (6,769,586 um2, over the
  locked goal of 6,752,395 um2) and every pin moved. The floorplan now takes
  the core of release 1.1 (commit 30ff31d).
- The SRAM clock of table lane 1 led its capture flops by 0.338 ns after
  routing, under the clock check's 0.35 ns. The placement estimate that chose
  its feed had given 0.435 ns:

  .. code-block:: text

     check_clocks: FAIL func slow g_lane[1].u_lane.u_table.u_macro/A_CLK: lead 0.338 ns outside 0.35 to 0.55

  Global route now moves any feed whose lead on the routes lies outside 0.40
  to 0.50 ns (late arrivals of both corners), trying the likeliest tree nets
  on the routes and keeping the one that leaves the worst SRAM least outside
  the window, since a move also shifts the capture flops of neighbouring
  SRAMs (commit 30ff31d):

  .. code-block:: text

     grt: u_output.g_memory[3].u_ram.u_macro lead 0.530 ns, fed from clknet_6_26_0_clk, lead now 0.460 ns
     grt: g_lane[1].u_lane.u_table.u_macro lead 0.339 ns, fed from clknet_8_161_0_clk, lead now 0.529 ns
     grt: g_lane[0].u_lane.u_table.u_macro lead 0.356 ns, fed from clknet_leaf_8_clk, lead now 0.501 ns
     grt: pass 1, SRAM clock feeds 0.029 ns outside the lead window at most
     grt: g_lane[1].u_lane.u_table.u_macro lead 0.529 ns, fed from clknet_6_49_0_clk, lead now 0.487 ns
     grt: pass 2, SRAM clock feeds 0.000 ns outside the lead window at most

The layout of commit 30ff31d, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (c8c8294)
     - Release 1.3 (30ff31d)
   * - Synthesized cells, flops
     - 144,870, 25,765
     - 145,458, 25,782
   * - Cell area with scan flops
     - 2,748,747 um2
     - 2,760,786 um2
   * - Die
     - 2131.68 x 3167.64 um
     - the same, core at 62.2%
   * - Instances in the final DEF
     - 368,085
     - 369,144, spares and ties included
   * - Spare reach
     - no spares
     - every scan register within 153.8 um of a spare flop
   * - Setup at placement (slow)
     -
     - -0.53 ns (estimates, ideal clocks)
   * - Setup and hold after global route
     -
     - +0.181 ns, +0.025 ns (fast)
   * - Global-route edges over the adjusted capacity
     - 104
     - 142, all with free tracks
   * - Router violations
     - 0
     - 0
   * - Final flow slack, setup slow and hold fast
     - +0.131 ns, +0.105 ns
     - +0.064 ns, +0.110 ns
   * - SRAM clock lead, slow and fast
     - 0.361 to 0.516 ns, 0.133 to 0.204 ns
     - 0.396 to 0.516 ns, 0.153 to 0.217 ns
   * - Clock insertion, port registers (``clk``, slow)
     - 2.750 ns, within 0.110 ns
     - 2.852 ns, within 0.109 ns

The electrical ECO found one pin over a slew or capacitance limit, 3 SRAM
inputs over 0.54 ns of slew and 26 under 0.12 ns of hold slack at the fast
corner (the lowest 0.089 ns, at ``u_output.g_memory[0]``). It buffered them,
with delay cells at the short ones, and after three rounds none was left. The flow's worst setup path is a read of the counters through the
register file's read multiplexer (``u_reg_file.group_value[3][16]``).

Runs that failed or were stopped
--------------------------------

Each of these decided something in the commits above and left no layout of
its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What it decided
   * - Early sign-off on the placed DEF of 18e1c78
     - ``FAIL lock``: ``tests/cases/registers.exp`` and ``registers.stim``
       changed; exceptions, sdc and constrained passed
     - The lock holds the testbench and ten cases, so the ``output_peak``
       phase and the kept-time phases went into ``limits`` and ``counters``
       (200a82f)
   * - Function checks of the first test phases, in ``references``,
       ``latency`` and ``resets``
     - Not run as a sign-off; the cases were locked ones
     - The same
   * - Four-state run of ``test=workload`` at 8412e65
     - ``queue_bound`` assertion fired at power-up, 3,906 ns
     - The lane's queue check waits for a known reset (21657c4)
   * - Sign-off ``--only slack,electrical,clocks`` on the layout of 18e1c78
     - slack 39 of 39, electrical 19 of 19
     - Timing of the first layout was not the problem; its die and SRAM lead
       were
   * - Global route with one pass of feed moves, window 0.38 to 0.52 ns,
       leads predicted from driver arrivals
     - Lane 1 moved to 0.476 ns, and lane 0 fell to 0.329 ns, because the
       move took a load off the branch of lane 0's capture flops
     - A move must be judged with its neighbours
   * - The same with three passes
     - Lanes 0 and 1 moved back and forth, predicted 0.45 ns, measured 0.30
       to 0.35 ns
     - Predictions from driver arrivals miss the load change; tries must be
       measured on the routes
   * - Tries on the routes, keeping only moves that leave every other SRAM in
       its window
     - Every try for lane 1 put another SRAM out of its window; lane 1 stayed
       at 0.339 ns
     - Score a try by the worst SRAM instead
   * - Tries scored by the worst SRAM
     - Stopped with ``ODB-0373`` (connect to a dont_touch net): a candidate
       was another SRAM's feed net
     - Candidates leave out dont_touch nets; the next run is the layout of
       30ff31d
   * - Extra DRC rules with their decks side by side, beside the record run
     - Stopped after about 15 minutes with 1 GB of memory free
     - Run again on two cores (below)

Record run (run 23)
-------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` in a clean
clone of 39fc3ed beside the locked limits, with the build folder holding the
layout of 30ff31d so that no stage ran again, took 44 minutes. It wrote the
``zurna_hag`` rows of ``runs/signoff.csv``, committed in fd3f106. Beside it,
the kit's extra DRC rules ran at first with their decks in parallel; memory
fell to 3 GB free, so that run was stopped and started again on two cores.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 224 s
   PASS  slack        39 of 39 items passed, 470 s
   PASS  lvs          11 of 11 items passed, 1368 s
   PASS  clocks       16 of 16 items passed, 1416 s
   PASS  gatesim      24 of 24 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  drc          3 of 3 items passed, 1847 s
   SIGNOFF PASS zurna_hag: 31 passed; not applicable: frozen, levels, record
   own checks failed: none

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1311f2f)
     - Release 1.2 (cc14472)
     - Release 1.3 (39fc3ed)
   * - Setup, functional, slow
     - +0.272 ns
     - +0.261 ns
     - +0.148 ns
   * - Hold, fast
     - +0.113 ns
     - +0.113 ns
     - +0.125 ns
   * - Shift setup, slow
     - +1.688 ns
     - +1.675 ns
     - +1.988 ns
   * - Port skew (``clk``), clock slew
     - 110 ps, 84 ps
     - 115 ps, 98.6 ps
     - 110 ps, 85.7 ps
   * - Power
     - 92.5 mW
     - 92.6 mW
     - 95.2 mW (clock network 26.2)
   * - IR drop, ``VDD`` and ``VSS``
     - 0.062%, 0.101%
     - 0.063%, 0.1005%
     - 0.063%, 0.0755%
   * - Synthesized cells (sign-off)
     - 144,858
     - 144,656
     - 145,446
   * - Wire length
     - 10.55 m
     - 10.63 m
     - 10.72 m
   * - Coverage, lines and branches
     - 100%, 98.5%
     - 100%, 98.5%
     - 100%, 98.2%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The survivors are mutants 1, 16, 26, 101 and 109, as in releases 1.1 and
1.2. Setup is 0.124 ns less than in release 1.1. The flow's worst paths are
reads of the counters through the register file's read multiplexer; why the
new placement made them slower was not looked into. Power rose by 2.7 mW,
most of it in the clock network (26.2 mW against 24.0).

Release run (run 24)
--------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`` in the same
clone at fd3f106, on the same layout, took 37 minutes. Every figure equals
the record run's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 9 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zurna_hag: 32 passed; not applicable: frozen, levels
   own checks failed: none

CI
--

A clean clone of 95fcda1 ran ``.ci/run`` with an empty HOME on this machine,
beside the kit's extra DRC rules on one core. CI no longer builds the ECO
layout of release 1.2, and runs the table reset and out-of-order expiry
checks beside the function checks. The final DEF and the synthesized netlist
are byte for byte those of the release runs.

.. code-block:: text

   17:33:41 passed  placement in 30 s
   17:39:19 passed  flow in 338 s
   17:42:32 passed  signoff function in 561 s
   17:44:07 passed  signoff early in 626 s
   17:55:15 passed  signoff layout in 956 s
   17:55:15 memory: 37.2 GB available at the start, 21.1 GB at least, 16.6 GB in CI at most
   ci: 20 passed, 0 failed

It took 22 minutes. The CI runs of releases 1.1 and 1.2 took 51 to 66
minutes on the machine of that time (runs/012), where the flow step alone
took 13 minutes against 6 here, so the two are not comparable step for step.

The kit's extra DRC rules
-------------------------

``signoff run`` of the copy of ``signoff/zurna_hag.toml`` with
``extra_rules`` set that ``make signoff-extra-rules`` writes, ``--only drc
-j 2``, ran at af532de on the GDS of the layout of 30ff31d, the file that
the release run signed off (SHA-256 733505a361552e1d in both reports). It
started beside the record run, at first with its decks side by side; when
free memory fell to 1 GB it was stopped and started again on two cores, and
its largest deck then ran alone on one core beside the record run, the
release run and CI. It took 9,470 s (158 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9470 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules, and the four marker databases hold 0 items.
