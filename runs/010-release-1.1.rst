Runs 12 and 13: record and release sign-off of release 1.1
==========================================================

Both runs read the layout that commit c8c8294 first built (runs/009). A clean
clone of the project, in a folder beside the locked limits, was pulled to each
commit, and ``make final gds THREADS=8`` found every stage up to date: the
clone had built that layout at commit f743c37, and no later commit touches
the layout's inputs. The RTL is that of commit 9647159.

Record run (run 12)
-------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` at commit
14a0a8d ran the whole sign-off beside the project's own checks, in 86
minutes. Verdict: **SIGNOFF PASS**, 31 checks passed; frozen and levels not
applicable (no ECO record and no lower level), record not applicable (the run
wrote the record, 19 figures). ``runs/signoff.csv`` from this run is
committed in 1311f2f. The extra-rules run below ran beside it, paused while
memory was short.

.. code-block:: text

   PASS  lock          3 of 3     PASS  design       14 of 14
   PASS  rebuilt       6 of 6     PASS  size          2 of 2
   PASS  bench        16 of 16    PASS  structure     7 of 7
   PASS  placement     3 of 3     PASS  grid          7 of 7
   PASS  antenna       1 of 1     PASS  coverage      3 of 3
   PASS  crossings     6 of 6     PASS  equiv         6 of 6
   PASS  macros       11 of 11    PASS  electrical   19 of 19
   PASS  parasitics    3 of 3     PASS  slack        39 of 39
   PASS  corners      12 of 12    PASS  rtl           6 of 6
   PASS  power         4 of 4     PASS  lvs          11 of 11
   PASS  exceptions    3 of 3     PASS  clocks       16 of 16
   PASS  sdc          21 of 21    PASS  constrained  19 of 19
   PASS  gatesim      24 of 24    PASS  ir            2 of 2
   PASS  drc           3 of 3     PASS  routing       6 of 6
   PASS  mutants       2 of 2     PASS  goals         4 of 4
   PASS  faults        1 of 1     N/A   record (19 figures written)
   SIGNOFF PASS zurna_hag: 31 passed; not applicable: frozen, levels, record

Figures written to the record, against release 1.0's (runs/007):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Synthesized cells
     - 162,310
     - 144,858
   * - Die area
     - 7,613,857 um2
     - 6,752,395 um2
   * - Core area
     - 7,277,170 um2
     - 6,435,550 um2
   * - Cell area (sign-off count: placed cells with the tree, repair and
       diodes, without fill)
     - 3,593,490 um2 (six digits in the record)
     - 3,077,647 um2
   * - Setup slack
     - +0.284 ns
     - +0.272 ns
   * - Hold slack
     - +0.085 ns
     - +0.113 ns
   * - Power over the workload window
     - 156.0 mW
     - 92.5 mW
   * - Wire length
     - 11.24 m
     - 10.55 m
   * - Timed endpoints; excepted endpoints
     - 152,046; 28,628
     - 122,602; 21,076
   * - Testbench cycles of the workload run
     - 19,844
     - 19,839

Release run (run 13)
--------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`` at commit
1311f2f, which adds the record to 14a0a8d and changes nothing else, ran the
whole sign-off with the release bars beside the project's own checks, in 79
minutes. Verdict: **SIGNOFF PASS**, 32 checks passed, frozen and levels not
applicable. The record check compared 21 figures with ``runs/signoff.csv``
and found each within 2%; every figure equalled the recorded one.

.. code-block:: text

   PASS  lock          3 of 3     PASS  rebuilt       6 of 6
   PASS  design       14 of 14    PASS  size          2 of 2
   PASS  bench        16 of 16    PASS  structure     7 of 7
   PASS  placement     3 of 3     PASS  grid          7 of 7
   PASS  antenna       1 of 1     PASS  coverage      3 of 3
   PASS  crossings     6 of 6     PASS  equiv         6 of 6
   PASS  macros       11 of 11    PASS  parasitics    3 of 3
   PASS  electrical   19 of 19    PASS  slack        39 of 39
   PASS  corners      12 of 12    PASS  lvs          11 of 11
   PASS  exceptions    3 of 3     PASS  clocks       16 of 16
   PASS  sdc          21 of 21    PASS  constrained  19 of 19
   PASS  rtl           6 of 6     PASS  drc           3 of 3
   PASS  power         4 of 4     PASS  gatesim      24 of 24
   PASS  routing       6 of 6     PASS  mutants       2 of 2
   PASS  ir            2 of 2     PASS  goals         4 of 4
   PASS  faults        1 of 1     PASS  record       21 of 21
   SIGNOFF PASS zurna_hag: 32 passed; not applicable: frozen, levels

Lines from the report:

.. code-block:: text

   goals    die_area_um2 | 6.7524e+06 (at most 7.6139e+06)
   goals    bench_latency_cycles | 20 (at most 20)
   record   power_mw | 92.453, recorded as 92.453 (within 1.85)
   record   setup_slack_ns | 0.2722, recorded as 0.2722 (within 0.156)
   record   hold_slack_ns | 0.11293, recorded as 0.11293 (within 0.156)
   faults   removed_cell | the command exited with 2 and printed 'outside the approved list'
   rtl      registers | 25765 of 25765 registers' next states proved equal to the RTL
   ir       drop/VDD | 0.062417 % (at most 3), 0.749 mV at clkbuf_5_10_0_clk (841.877, 1554.03)
   ir       drop/VSS | 0.1005 % (at most 3), 1.21 mV at _230807_ (1507.64, 1247.56)
   electrical slew/func/slow_1p08V_125C | 0 pins over; worst g_lane[5].u_lane.u_table.u_macro/A_REN 0.498 ns (at most 0.5952)
   clocks   port_skew/func/slow_1p08V_125C/clk | 0.1099 ns (at most 0.5); 0 of 1681 port registers over
   mutants  all | 86.667 % (at least 85), 26 of 30 caught
   mutants  control | 90 % (at least 70), 18 of 20 caught
   drc      note: the kit's extra rules were not run: this is a release of over 10,000 cells
   drc      note: density was not checked

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, slow / typical / fast
     - +0.272 / +2.376 / +3.063 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.347 / +0.214 / +0.113 ns
   * - Shift mode, slow corner
     - setup +5.218 ns and recovery +1.688 ns (both from ``rst_n``), hold
       +0.347 ns; hold +0.113 ns at fast
   * - Output ports, functional
     - setup +1.036 ns (``sp_data[53]``, slow), hold +0.284 ns
       (``reg_rdata[3]``, fast)
   * - Port skew at slow, ``clk`` / ``reg_clk``; clock slew at typical
     - 110 ps / 3 ps; 84 ps
   * - Electrical
     - no pin over a limit; worst slew 0.498 ns against 0.595 at an SRAM
       read enable, slow corner
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.062% / 0.101%
   * - Power over the workload window, typical corner
     - 92.5 mW: internal 71.7, switching 20.7, leakage 0.04; clock network
       24.0, sequential 59.8, combinational 7.8, SRAM macros 0.8
   * - Coverage; mutants
     - 100% lines, 98.5% branches; 26 of 30 and 18 of 20 (survivors 1, 16,
       22, 26, 101, 109, as at 9647159)
   * - Testbench and gate-level runs
     - 12 runs on the RTL; the synthesized and the final netlist from three
       random starts and all ones, 24 of 24
   * - Placed cells without fill; utilization
     - 183,904; 67.1%

The sign-off's worst hold is on a flop, so every SRAM input of the release
layout holds by at least 0.113 ns at the fast corner; the worst SRAM input at
the slow corner is ``u_output.g_memory[2]`` ``A_DIN[4]``, +0.347 ns.

Worst paths
-----------

From the sign-off's own reports of the release run, which list the five
worst paths of each path group; the tables are written by
``scripts/worst_paths.py``. No SRAM pin is among them. The setup paths are the
merge node's slot compare and the register file's read select; the shift-mode
paths are the reset's bound under ``set_max_delay``.

**Setup, func mode, slow corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.272
     - register to register
     - ``u_merge.g_node[3].u_node.slot[0][38]$_DFFE_PP_``
     - ``u_merge.g_node[3].u_node.slot[0][57]$_DFFE_PP_``
   * - +0.300
     - register to register
     - ``u_merge.g_node[3].u_node.slot[0][38]$_DFFE_PP_``
     - ``u_merge.g_node[3].u_node.slot[0][56]$_DFFE_PP_``
   * - +0.302
     - register to register
     - ``u_reg_bridge.core_address[2]$_DFFE_PP_``
     - ``u_reg_file.core_rdata[23]$_DFFE_PP_``
   * - +0.312
     - register to register
     - ``u_reg_bridge.core_address[2]$_DFFE_PP_``
     - ``u_reg_file.core_rdata[20]$_DFFE_PP_``
   * - +0.364
     - register to register
     - ``u_reg_bridge.core_address[2]$_DFFE_PP_``
     - ``u_reg_file.core_rdata[9]$_DFFE_PP_``

**Setup, shift mode, slow corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +1.688
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.start_term[34]$_DFF_PP0_``
   * - +1.688
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.start_term[38]$_DFF_PP0_``
   * - +1.688
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.start_term[35]$_DFF_PP0_``
   * - +1.688
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.start_term[37]$_DFF_PP0_``
   * - +1.688
     - set_max_delay from rst_n
     - ``rst_n``
     - ``g_reorder[3].u_reorder.start_term[39]$_DFF_PP0_``

**Hold, func mode, fast corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.113
     - register to register
     - ``u_merge.g_node[9].u_node.slot[1][37]$_DFFE_PP_``
     - ``g_reorder[0].u_reorder.newest[26]$_DFF_PP0_``
   * - +0.114
     - register to register
     - ``u_reg_file.group_value[0][1]$_DFF_P_``
     - ``u_reg_file.g_bank[1].g_counter[5].low[1]$_DFF_PP0_``
   * - +0.118
     - register to register
     - ``g_chain[13].u_decoder.config_reply$_DFF_PP0_``
     - ``u_reg_file.g_bank[14].g_counter[5].upper[6]$_DFF_PP0_``
   * - +0.119
     - register to register
     - ``u_merge.g_node[9].u_node.slot[1][28]$_DFFE_PP_``
     - ``g_reorder[0].u_reorder.newest[24]$_DFF_PP0_``
   * - +0.121
     - register to register
     - ``g_lane[0].u_lane.word_time[25]$_DFF_P_``
     - ``g_reorder[0].u_reorder.pushed_term[30]$_DFF_PP0_``

**Hold, shift mode, fast corner**

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.113
     - register to register
     - ``u_merge.g_node[9].u_node.slot[1][37]$_DFFE_PP_``
     - ``g_reorder[0].u_reorder.newest[26]$_DFF_PP0_``
   * - +0.114
     - register to register
     - ``u_reg_file.group_value[0][1]$_DFF_P_``
     - ``u_reg_file.g_bank[1].g_counter[5].low[1]$_DFF_PP0_``
   * - +0.118
     - register to register
     - ``g_chain[13].u_decoder.config_reply$_DFF_PP0_``
     - ``u_reg_file.g_bank[14].g_counter[5].upper[6]$_DFF_PP0_``
   * - +0.119
     - register to register
     - ``u_merge.g_node[9].u_node.slot[1][28]$_DFFE_PP_``
     - ``g_reorder[0].u_reorder.newest[24]$_DFF_PP0_``
   * - +0.121
     - register to register
     - ``g_lane[0].u_lane.word_time[25]$_DFF_P_``
     - ``g_reorder[0].u_reorder.pushed_term[30]$_DFF_PP0_``

Own checks
----------

In both runs every own check passed (``own checks failed: none``). From the
record run:

.. code-block:: text

   check_floorplan: PASS utilization: 64.0% of a 2071.2 x 3107.2 um core, target 62% within 4 points
   check_floorplan: PASS chain balance: core chains 828 to 829 flops (0.1%), register chain 86
   check_cells: zurna_hag: 368085 instances of 56 cells
   check_cells: PASS: every instance is an approved cell or macro
   equiv: PASS in 96 s
   SCAN PASS 32 chains after 3459 cycles
   RESET PASS no control output unknown from 5 cycles after release   (RTL and final netlist)
   check_topmetal2: PASS no TopMetal2 line wider than 5 um has a neighbour closer than 5 um over 50 um
   check_antenna: PASS no gate is over an antenna ratio, counting diodes only from the layer that joins them
   check_clocks: func fast SRAM clock pins: latest 0.925 ns, lead 0.133 to 0.204 ns
   check_clocks: PASS, insertion, port spread and SRAM lead met in both modes at both corners
   compare_views: slow: clock to output, early: 38 arcs earlier in the model than in flat timing by more than the tolerance and at most 100 ps (pessimistic for hold)
   compare_views: PASS
   proof: PASS, mutant with the bound a cycle late: killed
   check-counter-saturation: PASS

The antenna check of the final GDS took 73 minutes. The test outputs of the
mutant copies (an ``ERROR:`` line and ``DONE (FAIL, rc=2)`` in the log) are
the expected failures of the copies that the two checks must catch.

Extra DRC rules
---------------

``make signoff-extra-rules`` ran the kit's DRC with its extra rules on the
GDS of the same clean checkout (commit 14a0a8d), in a run of its own beside
the record and release runs, with 4 threads. It passed: 862 rules, 0 markers.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11787 s
   drc      deck | ran 862 KLayout rules; markers in .../signoff/extra_rules/run/drc
   drc      note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   drc      note: density was not checked
   SIGNOFF PARTIAL zurna_hag (not signed off): 1 passed; not run: lock, design, ... record

It took 197 minutes. The whole runs beside it took the machine's memory to
its limit, so its rule decks were paused by hand (a stop signal) whenever
less than 3.5 GB was free and resumed above 9 GB, for about 48 minutes in
all, and a swap file of 24 GB was added to the machine. Neither is part of
the project. Its four rule decks that ran at once held about 16 GB together.

Not run
-------

- ``.ci/run`` on the last commit was left to CI; the record and release runs
  are not part of it.
- Density, and DRC and LVS inside the SRAM macros, as in release 1.0.
