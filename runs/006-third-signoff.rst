Third whole sign-off: antenna diodes and the electrical ECO
===========================================================

Two layouts were built, each from a clean checkout in a folder of its own with
``make final gds THREADS=4`` (about 20 minutes), and then run through
``make -k -j2 signoff``, which runs the whole ``signoff run`` and the project's
own checks side by side.

- **Layout of a9c89c2.** Antenna diodes at the SRAM edges (commit cb3059e: 2,464
  at SRAM inputs and 384 at the loads of SRAM outputs), otherwise the flow of
  6eba49e. Its layout equals that of cb3059e byte for byte.
- **Layout of d8b5fa6.** The same, with the electrical ECO stage between
  detailed routing and fill (commit 3d67dca).

The clone of a run holds no copy of the locked limits beside it, so ``lock``
reads N/A there; it passes in the project folder (runs/005).

Layout of 6eba49e, whole
------------------------

Before the diodes, the whole sign-off was started on the layout of 6eba49e
(``signoff run signoff/zurna_hag.toml -j 8``) to see DRC and LVS on a final
layout for the first time. A first start read a stale build folder holding the
layout of 061f858 and stopped with the netlist naming errors of runs/004; it
was ended and run again on the right folder. That run was ended by hand after
about 65 minutes, during LVS, rtl, routing, ir and the timing audits, to leave
memory for the layouts below. Its checks that had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, coverage, placement, structure, grid,
       crossings, equiv, macros, parasitics, electrical, corners, power,
       gatesim
     - pass
   * - slack
     - 39 of 39
   * - drc
     - **pass, 3 of 3** (front end, back end, wells; 3,677 s), the first DRC
       verdict on a final layout
   * - antenna
     - 1 net, the pending item of runs/005 (358.84 at ``u_output.g_memory[3]``
       ``B_ADDR[3]``)

Layout of a9c89c2
-----------------

The sign-off process was stopped by the machine running out of memory at about
58 minutes, while DRC, LVS, rtl, routing, ir and the timing audits were still
running. A second layout flow and the project's antenna check were running
beside it. The run gave no verdict. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, size, coverage, placement, structure, grid, crossings,
       equiv, macros, mutants, parasitics, corners, gatesim, power
     - pass
   * - antenna
     - pass: no net over a ratio (the pending row of runs/005 no longer
       matched anything and was removed)
   * - slack
     - 39 of 39
   * - electrical
     - 17 of 19: ``max_cap3300/X`` at 308.8 fF against 300 at the slow corner,
       in both modes

The three DRC decks (front end, back end, wells) had written their reports with
0 items before the process stopped, but the sign-off never judged them, so DRC
stands as not run on this layout. The project's own checks all passed,
including the new antenna check of the GDS (no gate over a ratio, about 72
minutes).

The flow's own final report shows the same capacitance miss and one more pin,
an SRAM address input (``g_lane[7].u_lane.u_table.u_macro/A_ADDR[8]``) at 0.62 ns
against the view's 0.5952 ns; sign-off read that pin under its limit. The
cause is one of extraction: the router's repair judges the kit's nominal
extraction, and sign-off scales wire capacitance by 1.12 at the slow corner.
The two pins were 3% over. The electrical ECO stage (``flow/eco.tcl``) reads
the routed design with the capacitance scaled as sign-off scales it, buffers
each SRAM input over 0.54 ns in front of its pin, repairs the rest with a 5%
margin, routes only the touched nets again and stops if a pin stays over. On
this layout it buffered two SRAM inputs, resized five cells, added one buffer
and routed 15 nets again.

A first version of the stage, run on a copy of the routed database of this
layout, repaired with ``repair_design`` alone. It mended the capacitance pin but
left the SRAM address pin at 0.62 ns: the repair resized its driver, an
``o21ai_1`` far from the pin, and warned that only a stronger driver or a
buffer near the pin would cure it. The stage therefore buffers slow SRAM
inputs in front of their pins first.

Layout of d8b5fa6
-----------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` in a clean
checkout of d8b5fa6, after ``make final gds THREADS=4``. The sign-off took 73
minutes, with the own checks beside it. Verdict: **SIGNOFF PASS**, 28 checks
passed, with lock, frozen, rebuilt, levels, faults and record not applicable.
``signoff run signoff/zurna_hag.toml --only lock`` in the project folder on
the same commit passes (2 of 2). The figures went to ``runs/signoff.csv``.

The report's verdict lines::

  PASS  design       14 of 14    PASS  bench        13 of 13
  PASS  size          2 of 2     PASS  coverage      3 of 3
  PASS  placement     3 of 3     PASS  structure     7 of 7
  PASS  grid          7 of 7     PASS  antenna       1 of 1
  PASS  crossings     6 of 6     PASS  equiv         6 of 6
  PASS  macros       11 of 11    PASS  parasitics    3 of 3
  PASS  electrical   19 of 19    PASS  corners      12 of 12
  PASS  slack        39 of 39    PASS  lvs          11 of 11
  PASS  drc           3 of 3     PASS  exceptions    3 of 3
  PASS  clocks       16 of 16    PASS  power         4 of 4
  PASS  gatesim      18 of 18    PASS  sdc          21 of 21
  PASS  constrained  19 of 19    PASS  mutants       2 of 2
  PASS  routing       6 of 6     PASS  ir            2 of 2
  PASS  rtl           7 of 7     PASS  goals         3 of 3
  SIGNOFF PASS zurna_hag: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record

Figures of the run (sign-off's own, from its report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.284 / +2.114 / +2.705 ns
   * - Hold slack, func, slow / typical / fast
     - +0.267 / +0.161 / +0.085 ns
   * - Setup and hold slack, shift, slow
     - +1.209 ns, +0.267 ns (hold +0.085 ns at fast)
   * - Clock latency, skew, port skew, clock slew
     - 2.104 ns (mean arrival of ``clk`` at slow), 0.428 ns, 0.089 ns, 80 ps
   * - Synthesized cells, placed cells
     - 162,310 (sign-off's count), 201,339
   * - Die, core
     - 2263.2 x 3364.2 um (7,613,857 um2), 2202.72 x 3303.72 um
   * - Cell area, macro area, utilization
     - 3,593,494 um2, 1,240,360 um2, 66.4%
   * - Wire length, vias
     - 11.24 m, 1,474,443; nothing on Metal1 or TopMetal2
   * - Power over the workload window, static IR drop
     - 156.0 mW (clock 36.0 mW, leakage 0.05 mW), 0.109% (1.31 mV)
   * - Bench goals
     - 1.0 space points a cycle, 0 hits lost, 20 cycles latency
   * - Coverage, mutants
     - 100% lines, 98.4% branches; 90% of 30 and 85% of 20

The flow's own reports on the same layout: setup +0.202 ns at slow and hold
+0.072 ns at fast in the functional mode, shift setup +1.094 ns, 0 router DRC,
12 global-route edges over adjusted capacity (none short of real tracks),
417,487 instances of which 216,136 are fill and 2,849 antenna diodes.

The project's own checks, in the same ``make signoff``, all passed: floorplan
and scan targets, cell list of every instance, equivalence of the final netlist
with the RTL (95 s), scan shift through all 32 chains, four-state reset on RTL
and final netlist, TopMetal2 spacing, the antenna check of the GDS on its test
layout and on the final GDS (0 items, 75 minutes), and the clock trees
(insertion 2.575 ns at slow, SRAM clock pins leading their capture flops by
0.204 to 0.346 ns at slow and 0.057 to 0.157 ns at fast).

What the sign-off left out
--------------------------

Each is a note of the run, written down here because it is not judged:

- DRC and LVS treat the SRAM macros as black boxes (the kit's views). The
  kit's extra DRC rules were not run (``[decks] extra_rules = false``, a
  design of over 10,000 cells), and **density was not checked**; the layout
  has no metal fill.
- The rtl check is not a full proof: 90 of 96,606 compare points
  (``u_depth.carried``) rest on 20,000 random cycles. It and equiv compare
  with ``scan_en`` at 0 and leave the 32 ``scan_out`` ports out; the scan shift
  check covers the chains.
- Power comes from a run without cell delays, so glitch power is left out.
  IR drop is static, with ideal supplies at the TopMetal1 pins.
- Crossings: structure only; ``rst_n`` in other modes is listed with a reason
  and not verified. Resets are timed by ``set_max_delay`` alone.
- Routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing.
- Six mutants survive, as in runs/005: four registers that lose their reset
  but clear during the 200 ns minimum reset, one that reloads request fields that
  the protocol holds steady, and a counter's saturation, which needs
  2^32 events.

Diagnosis by class
------------------

- Antenna: closed by diodes at the SRAM edges (cb3059e); both the sign-off's
  check and the project's stricter GDS check find nothing.
- Electrical: closed by the ECO stage (3d67dca). The cause was the 12%
  capacitance that sign-off adds at the slow corner over the router's
  extraction.
- Timing, DRC, LVS, routing, clocks and the constraint audits passed on the
  first whole run of this layout, with no change made for them.
