# Zurna-HAG

Zurna-HAG is the hit concentrator of a 4,096-pixel anode tile of a
liquid-argon TPC. It takes the packets of 16 pixel-chip chains, gives each hit
a 40-bit tile time and a calibrated charge, merges the 16 streams into one
stream in time order, pairs each hit with a trigger to find its drift depth,
and sends 128-bit space points to the uplink framer. It is one flat block,
`zurna_hag`, on IHP SG13G2 at 128 MHz, with twelve SRAM macros.

![Routed layout](doc/images/layout.png)

*The routed layout of release 1.4, the sources of commit 2d4a767, without rails and vias (`make picture-final`).*

The block is **released as 1.4**, signed off with the release bars at commit
bc7870f (runs/017), and first at 9608c53 (runs/016). Release 1.4 is release
1.3 with one repair, laid out anew from the sources:

- **Table pins move only on timed paths.** The registers that form the table
  macros' enable, write enable, read enable and address take the table reset
  as a synchronous reset, so the reset reaches the macros' pins only through
  `clk` edges, on paths that the sign-off times. In release 1.3 it reached
  them through the registers' clear pins, untimed, up to 3.3 ns after the
  next edge's setup limit, and a core reset during a table write could still
  write another table word. `core_request`, which the core reset clears
  between edges, now reaches the table request through a register of its own
  (*Zurna-HAG specification*, Clocks and resets).

Since the first sign-off, `test=limits` also sends a trigger between a core
reset and the next sync, which a valid bit of the newest sync time kept
through the reset would expire (*Zurna-HAG verification*, Tests of kept
times). The design and the layout did not change.

`make` builds release 1.4. The outline, the pins and the pin order are those
of releases 1.1 to 1.3, and the abstract differs from theirs only in the
antenna gate areas of some pins; the placement is new (*Zurna-HAG integration
notes*, Release 1.4).

## Releases

| Release | Commit | Die (um) | Cell area with scan flops | Synthesized cells | Setup slack | Hold slack | Power |
|---|---|---|---|---|---|---|---|
| 1.0 | d5220a9 | 2263.20 x 3364.20 (7,613,857 um2) | 3,272,898 um2 | 162,310 | +0.284 ns | +0.085 ns | 156.0 mW |
| 1.1 | 1311f2f (sign-off), c8c8294 (layout), 9647159 (RTL) | 2131.68 x 3167.64 (6,752,395 um2) | 2,748,747 um2 | 144,858 | +0.272 ns | +0.113 ns | 92.5 mW |
| 1.2 | 98935d4 (sign-off), ECO on the layout of c8c8294 | the same | 1.1's, with 4,387 cells added (3,822 of them spare and tie cells) and 178 removed | 144,656 | +0.261 ns | +0.113 ns | 92.6 mW |
| 1.3 | fd3f106 (sign-off), 30ff31d (layout) | the same | 2,760,786 um2 | 145,446 | +0.148 ns | +0.125 ns | 95.2 mW |
| 1.4 | bc7870f (sign-off; first 9608c53), 2d4a767 (layout sources) | the same | 2,762,698 um2 | 145,862 | +0.270 ns | +0.113 ns | 95.2 mW |

Cell area counts every flop as the scan flop that replaces it, as *Zurna-HAG
floorplan* does. Slack is setup at the slow corner and hold at the fast
corner in the functional mode, and power is over the workload window at the
typical corner, all from the release sign-off of each. The 1.1 target of at
most 2,782,000 um2 (15% below 1.0) is met by 33,253 um2 (runs/008); release
1.4 holds 2,762,698 um2 in the same outline.

To rebuild each release, work in a clean checkout beside the locked limits:

- **1.0:** check out commit d5220a9 and run `make final gds THREADS=4`, then
  `make -k -j2 signoff SIGNOFF_FLAGS=--release`. Its layout, views and records
  are those of that commit.
- **1.1:** check out commit 1311f2f and run `make final gds`; `make views`
  writes its views into `views/`.
- **1.2:** check out commit 98935d4 and run `make peak-flow` after `make final
  gds`. It applies the patches of `eco/` to a copy of the sources, synthesizes
  the copy and runs the ECO on the final database of release 1.1 into
  `build/peak`; `make peak-views` copies its views into `views/release-1.2`.
  The ECO's patches, scripts and configuration (`eco/`, `flow/peak.tcl`,
  `scripts/eco_cone.py`, `scripts/eco_design.py`, `scripts/frozen_except.py`,
  `tools/peak.mk`, `signoff/zurna_hag_peak.toml`) and the views in
  `views/release-1.2` stay in the tree, outside the build and CI, and run at
  that commit only.
- **1.3:** check out commit fd3f106 and run `make final gds`; `make views`
  writes its views into `views/`.
- **1.4:** from commit 2d4a767 on, `make final gds` builds the layout of
  release 1.4 into `build/final`, and `make views` its views into `views/`.

`make -k -j2 signoff THREADS=4` builds the layout and signs it off
(`signoff/zurna_hag.toml`) beside the own checks.

## Release 1.4: targets and results

Figures are from the runs named in the last column: the record run at
0157fe9 and the release run at 9608c53 (runs/016), both on the layout of the
sources of commit 2d4a767, and the flow's own reports of that layout. The
record run at 80cff50 and the release run at bc7870f, with the trigger phases
of `test=limits` and the layout built anew from the same sources in another
clean checkout, gave the same 19 recorded figures, the same flow figures, the
same views and the same own check results, but for the equivalence check's
run time (runs/017). Timing is at the slow corner in the functional mode
unless named, with 5% derates and 0.23 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Table pins in reset | *Zurna-HAG interface*, Resets: `rst_n` keeps the table contents | `make check-table-reset-timing`, both corners, clear arcs timed: 229 registers reached synchronously, no path through a clear pin or from a reset port into the table macros or their drivers, worst +0.670 ns setup (slow) and +0.211 ns hold (fast) into the macros; on the layout of release 1.3 it fails (-3.346 ns through clear arcs, 50 paths from `rst_n`). `make check-table-reset`: no table pin moves between edges, and its mutant with clear pins fails with 64 | own checks 0157fe9 and 9608c53 |
| Start term | *Zurna-HAG interface*, Bound | the start-term phase of `test=limits` passes, and fails with 2 errors on mutant 29 | 0157fe9 |
| Kept times, `output_peak` | as release 1.3 | `test=limits`, `test=counters` and `make check-out-of-order-expiry` pass | 0157fe9; 80cff50 |
| Triggers after a core reset | *Zurna-HAG interface*, Kept times: no kept time expires before the first sync since `rst_n` | the trigger phases of `test=limits` pass, and fail with 32 errors when `now_valid` keeps its value through the core reset | 80cff50 |
| Core clock, setup | 7.8125 ns (128 MHz) | +0.270 ns sign-off (+0.102 ns flow); slack 39 of 39 items met, every mode and corner | sign-off 0157fe9; flow 2d4a767 |
| Hold, fast corner | met; SRAM inputs and the SRAM clock lead above 0.1 ns | +0.113 ns sign-off in both modes, so every SRAM input is at least 0.113 ns; SRAM clock lead 0.147 to 0.192 ns at fast, 0.386 to 0.460 ns at slow (`check_clocks.py`) | sign-off 0157fe9; flow 2d4a767 |
| Shift mode | 40 ns | setup +1.378 ns at slow, hold +0.113 ns at fast (sign-off) | 0157fe9 |
| Clock insertion, port skew, clock slew | at most 3.0 ns; within 300 ps; 150 ps | 2.662 ns (`clk`), SRAM pins 2.156 ns (flow); port skew 98 ps (`clk`); clock slew 94.4 ps (sign-off clocks 16 of 16) | flow 2d4a767; sign-off 9608c53 |
| Throughput, latency | 1 point per cycle; 20 cycles | 1.0, 0 hits lost; 20 (sign-off goals) | 0157fe9 |
| Outline | die at most 6,752,395 um2 | 2131.68 x 3167.64 um (6,752,394.8 um2), the outline, pins and pin order of release 1.1 | 0157fe9 |
| Size | about 105,000 instances | 145,862 synthesized cells (sign-off), 186,372 placed cells without fill | 9608c53 |
| Static IR drop | at most 3% per rail | 0.058% on `VDD`, 0.0758% on `VSS` | 9608c53 |
| Power | recorded | 95.2 mW over the workload window (internal 74.3, switching 20.9, leakage 0.04; clock network 26.4) | 9608c53 |
| Cell list | approved cells only, spares and ties counted | 365,681 instances of 57 cells in the final DEF, fill, ties, spares and diodes included, all approved; a planted removed cell is caught (sign-off faults) | 0157fe9 |
| Spare cells | a set within 250 um of every register (*Zurna-HAG floorplan*, Spare cells) | 294 sets of 10 cells and 3 ties; every scan register within 157.6 um of a spare flop | 2d4a767 |
| Routing, antennas | clean | 0 router violations, routing 6 of 6, antenna pass; own antenna check of the GDS 0 items; 167 global-route edges over their adjusted capacity, none short of real tracks | 0157fe9; flow 2d4a767 |
| DRC, LVS | clean | DRC 3 of 3 with the main rules, LVS 11 of 11, SRAMs as black boxes; the kit's extra rules in a run of their own: 862 rules, 0 markers | 0157fe9; extra rules e728813 |
| Equivalence | RTL to netlist to layout | sign-off `rtl` 6 of 6 and `equiv` 6 of 6; own check of the final netlist equivalent in 42 s | 0157fe9 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 98.2% branches; 27 of 30 and 17 of 20 | 0157fe9; 80cff50 |
| Scan | every chain shifts | 32 chains pass, core chains of 828 or 829 flops | 0157fe9 |
| Hand-off views | rebuilt from the layout | sign-off rebuilt 6 of 6 against `views/`; pins equal to the DEF's, pin order as release 1.1's; setup and hold arcs within 0.02 ps, clock to output within 10.08 ps of flat timing | 0157fe9 |

## Release 1.4

- **Layout:** `make final gds THREADS=8` from the sources of commit 2d4a767,
  with the flow of release 1.3 unchanged (runs/016). A clean checkout built the
  same final DEF byte for byte.
- **Record:** `make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"` in
  a clean checkout of 0157fe9 beside the locked limits: SIGNOFF PASS, 31
  checks passed (frozen, levels and record not applicable), own checks
  failed: none, 52 minutes with the layout; it wrote the `zurna_hag` rows of
  `runs/signoff.csv` (committed in 9608c53).
- **Sign-off:** `make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`
  in the same checkout at 9608c53: SIGNOFF PASS, 32 checks passed with lock,
  rebuilt, goals, faults and record judged (record 21 of 21), frozen and
  levels not applicable, own checks failed: none, 35 minutes.
- **Own checks,** in both runs: those of release 1.3 and the new table reset
  timing on the final layout (`make check-table-reset-timing`).
- **Trigger phases:** two phases at the end of `test=limits` (80cff50) send
  a trigger after a core reset and before the first sync, in epochs 14 and
  9, and a hit on every chain after the sync; every point must pair with the
  trigger. The RTL passes in Verilator, in four states and from three random
  start states; the RTL with the reset of `now_valid` removed, which passed
  every earlier test, fails with 32 errors (runs/017).
- **Record and sign-off again:** the same commands in another clean checkout,
  with the layout built from synthesis on: `--record` at 80cff50, SIGNOFF
  PASS, 31 checks passed, the same 19 figures, so `runs/signoff.csv` is
  unchanged, own checks failed: none, 78 minutes; `--release` at bc7870f,
  SIGNOFF PASS, 32 checks passed, record 21 of 21, own checks failed: none,
  50 minutes.
- **The kit's extra DRC rules,** in a run of their own (`make
  signoff-extra-rules SIGNOFF_FLAGS="-j 2"`, `--only drc` of the copy of the
  configuration with `extra_rules` set), at e728813 on the GDS of the same
  layout, beside the first record and release runs and CI: 862 rules, 0
  markers, SRAMs as black boxes, density not run, 156 minutes. That GDS
  differs from the one signed off at 9608c53 only in the time stamps of its
  library and cell headers (runs/016). They were not run again for the
  trigger phases, which change no layout.

Closed for release 1.4: the table reset taken synchronously by every register
that forms the table macros' pins, and `core_request` registered before it
loads a table request; the own check that times the table reset on the
layout, through clear arcs, at both corners, seen to fail on release 1.3; the
mutant of `make check-table-reset` brought back to clear pins; a phase of
`test=limits` for the start term after its first cycle, which kills the new
survivor 29; the new layout in the outline, pins and pin order of release 1.1;
the views at 1.4; the record and release runs with the own checks; and CI
within its aim of 30 minutes, 21 of 21 steps in 23 minutes on a clean
checkout of 079f9be with an empty HOME, its layout byte for byte the release
one (runs/016); since then, the trigger phases of `test=limits`, with the
record and release runs at 80cff50 and bc7870f, and CI on a clean checkout
of 7b22ceb with an empty HOME, 21 of 21 steps in 30 minutes and 19 s, its
layout byte for byte the release one (runs/017).

Open:

- **Synthesis.** One clean CI clone of 5249143 synthesized another netlist
  from the same inputs (144,479 cells), and that layout missed the SRAM clock
  lead; later syntheses, and the clean checkout of release 1.4, gave the
  netlist of their sources (runs/012). The cause was not found.
- **CI time.** On the machine of runs/017, CI took 1,819 s, 19 s over its
  aim of 30 minutes, against 23 minutes on the earlier machine; the cause
  was not looked into.
- **Bench time.** The twelve runs took 38.9 s of simulation in the sign-off
  at 80cff50 and 29.7 s at bc7870f, on the machine of runs/017 (33.6 s at
  0157fe9 on the earlier one), against the sign-off's guidance of 40 s for
  gate-level and mutant runs.
- **Kept-time tests and expiry,** as in release 1.3: scenario B is judged by
  the latency after each move, hits that wait inside the block while the tile
  time moves by 2^39 ticks are compared as they are, and a sync that moves the
  tile time backwards is not covered by the expiry.
- **Metastability at the table start.** `table_start` samples
  `core_request` alone as the core reset clears it, and so acts as a one-flop
  synchronizer for that event; its output is allowed a whole cycle to settle
  before it loads the request. This is argued, not simulated.
- **GDS time stamps.** The GDS merge writes the time of the run into the
  library and cell headers, so two builds of one layout differ in those bytes
  alone (22,331,015 records compared between the two builds of release 1.4).
- **Release 1.1's open items still apply:** no density check or fill, SRAMs
  as black boxes in DRC and LVS, static IR drop without glitch power,
  145,862 synthesized cells against about 105,000 planned, and 9 of 1,112
  hits dropped under contention, each counted.
- **Mutants.** Survivors 1 and 109 are killed by the counter saturation
  check, and 16, 25, 100 and 107 are argued equivalent (*Zurna-HAG
  verification*, Surviving mutants).

## Release 1.3: targets and results

Figures are from the runs named in the last column: the record run at
39fc3ed and the release run at fd3f106 (runs/015), both on the layout
of commit 30ff31d, and the flow's own reports of that layout. Timing is at
the slow corner in the functional mode unless named, with 5% derates and
0.23 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Kept times | *Zurna-HAG interface*, Kept times: the merge and the out-of-order flag stay right after the tile time moves past 2^39 ticks | `test=limits` (scenarios A, C, D) and `test=counters` (B) pass, and fail on the RTL before the repair with 815 and 292 errors; `make check-out-of-order-expiry` (E) passes, 300 of 300 points unflagged, and fails before the repair and on its mutant with 150 flagged | 200a82f; own checks 39fc3ed |
| Table pins in reset | *Zurna-HAG interface*, Resets: `rst_n` keeps the table contents | `make check-table-reset`: 64 writes at eight offsets of `rst_n`, no table pin moves between edges in zero-delay simulation; before the repair and on the mutant, 64 pin changes between edges. Not met on the layout: the reset still reached the table pins through clear pins, untimed (release 1.4) | 3210782; own checks 39fc3ed |
| `output_peak` | register at 0x0028 | the phase of `test=limits` passes, and fails on release 1.1's RTL with 7 errors at 0x0028 | 200a82f |
| Core clock, setup | 7.8125 ns (128 MHz) | +0.148 ns sign-off (+0.064 ns flow); slack 39 of 39 items met, every mode and corner | sign-off 39fc3ed; flow 30ff31d |
| Hold, fast corner | met; SRAM inputs and the SRAM clock lead above 0.1 ns | +0.125 ns sign-off in both modes, so every SRAM input is at least 0.125 ns; SRAM clock lead 0.153 to 0.217 ns at fast, 0.396 to 0.516 ns at slow (`check_clocks.py`) | sign-off 39fc3ed; flow 30ff31d |
| Shift mode | 40 ns | setup +1.988 ns at slow, hold +0.125 ns at fast (sign-off) | 39fc3ed |
| Clock insertion, port skew, clock slew | at most 3.0 ns; within 300 ps; 150 ps | 2.852 ns (`clk`), SRAM pins 2.262 ns (flow); port skew 110 ps (`clk`), 15 ps (`reg_clk`); clock slew 85.7 ps (sign-off clocks 16 of 16) | flow 30ff31d; sign-off 39fc3ed |
| Throughput, latency | 1 point per cycle; 20 cycles | 1.0, 0 hits lost; 20 (sign-off goals) | 39fc3ed |
| Outline | die at most 6,752,395 um2 | 2131.68 x 3167.64 um (6,752,394.8 um2), the outline, pins and pin order of release 1.1 | 39fc3ed |
| Size | about 105,000 instances | 145,446 synthesized cells (sign-off), 189,366 placed cells without fill | 39fc3ed |
| Static IR drop | at most 3% per rail | 0.063% on `VDD`, 0.0755% on `VSS` | 39fc3ed |
| Power | recorded | 95.2 mW over the workload window (internal 73.9, switching 21.3, leakage 0.04; clock network 26.2) | 39fc3ed |
| Cell list | approved cells only, spares and ties counted | 369,144 instances of 57 cells in the final DEF, fill, ties, spares and diodes included, all approved; a planted removed cell is caught (sign-off faults) | 39fc3ed |
| Spare cells | a set within 250 um of every register (*Zurna-HAG floorplan*, Spare cells) | 294 sets of 10 cells and 3 ties; every scan register within 153.8 um of a spare flop | 30ff31d |
| Routing, antennas | clean | 0 router violations, routing 6 of 6, antenna pass; own antenna check of the GDS 0 items; 142 global-route edges over their adjusted capacity, none short of real tracks | 39fc3ed; flow 30ff31d |
| DRC, LVS | clean | DRC 3 of 3 with the main rules, LVS 11 of 11, SRAMs as black boxes; the kit's extra rules in a run of their own: 862 rules, 0 markers | 39fc3ed; extra rules af532de |
| Equivalence | RTL to netlist to layout | sign-off `rtl` 6 of 6 and `equiv` 6 of 6; own check of the final netlist equivalent in 39 s | 39fc3ed |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 98.2% branches; 27 of 30 and 18 of 20 | 39fc3ed |
| Scan | every chain shifts | 32 chains pass, core chains of 828 or 829 flops | 39fc3ed |
| Hand-off views | rebuilt from the layout | sign-off rebuilt 6 of 6 against `views/`; pins equal to the DEF's, pin order as release 1.1's; setup and hold arcs within 0.02 ps, clock to output within 9.99 ps of flat timing | 39fc3ed |

## Release 1.3

- **Layout:** `make final gds THREADS=8` at commit 30ff31d, from the sources
  with the spare cells placed in the placement stage, in the outline of
  release 1.1 (runs/015).
- **Record:** `make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"` in
  a clean checkout of 39fc3ed beside the locked limits, on the layout of
  30ff31d: SIGNOFF PASS, 31 checks passed (frozen, levels and record not
  applicable), own checks failed: none, 44 minutes; it wrote the `zurna_hag`
  rows of `runs/signoff.csv` (committed in fd3f106).
- **Sign-off:** `make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`
  in the same checkout at fd3f106: SIGNOFF PASS, 32 checks passed with lock,
  rebuilt, goals, faults and record judged (record 21 of 21), frozen and
  levels not applicable, own checks failed: none, 37 minutes (runs/015).
- **Own checks,** in both runs: floorplan and scan targets, cell list,
  equivalence of the final netlist with the RTL, scan shift through all 32
  chains, no unknown control output after reset, TopMetal2 spacing, antenna
  ratios of the GDS layer by layer, the clock trees and SRAM lead, the
  hand-off views against the layout, the merge-node proof against release 1.0,
  counter saturation, the table pins in reset and the out-of-order expiry.
- **The kit's extra DRC rules,** in a run of their own on the GDS that the
  release run signed off (`signoff run` of the copy of the configuration with
  `extra_rules` set that `make signoff-extra-rules` writes, `--only drc -j 2`),
  at af532de beside the record and release runs: 862 rules, 0 markers, SRAMs
  as black boxes, density not run, 158 minutes (runs/015).

Closed for release 1.3: the expiry of kept times and its tests (four bench
phases and an own testbench), the table reset on a clock edge and its own
check, each seen to fail on the RTL before the repair; `output_peak` and the
spare cells in the sources, with the register tested in `test=limits`; the
new layout in the outline, pins and pin order of release 1.1; the SRAM clock
feeds held in their lead window at global route; the record and release runs
with the own checks in the same runs; the views at 1.3; the kit's extra DRC
rules on the signed-off GDS; CI within its aim of
30 minutes, 20 of 20 steps in 22 minutes on a clean checkout of 95fcda1 with
an empty HOME, its layout byte for byte the release one (runs/015); and the
interface's points on the time order, latency, packets, register map,
register port, lateness limit, depth, the 20 + k bound, faulted hits and
unflagged hits.

Open:

- **Table reset on the layout.** Found after the release: the table reset
  still reached the table macros' pins through the registers' clear pins, on
  paths that no check timed, up to 3.3 ns after the next edge's setup limit
  at the slow corner. Release 1.4 repairs it.
- **Synthesis.** One clean CI clone of 5249143 synthesized another netlist
  from the same inputs (144,479 cells), and that layout missed the SRAM clock
  lead; twelve later syntheses gave the release netlist (runs/012). The cause
  was not found. The lead is now also mended at global route.
- **Bench time.** The twelve runs take 35 to 40 s together in Verilator here
  (33 s of simulation in the sign-off), against the sign-off's guidance of
  40 s for gate-level and mutant runs; the new phases added about 2 s.
- **Kept-time tests.** In scenario B the in-order probe alone passes on the
  RTL before the repair, so the phase judges it by the latency after each move
  of the tile time (*Zurna-HAG verification*, Tests of kept times). Hits that
  wait inside the block while the tile time moves by 2^39 ticks are compared
  as they are, which the order of *Zurna-HAG interface*, Time, leaves open, and
  a sync that moves the tile time backwards is not covered by the expiry.
- **Timing margin.** Setup slack at sign-off is +0.148 ns, against +0.272 ns
  in release 1.1; the worst paths are reads of the counters through the
  register file's read multiplexer.
- **Release 1.1's open items still apply:** no density check or fill, SRAMs
  as black boxes in DRC and LVS, static IR drop without glitch power,
  145,446 synthesized cells against about 105,000 planned, and 9 of 1,112
  hits dropped under contention, each counted.
- **Mutants.** Survivors 1 and 109 are killed by the counter saturation
  check, and 16, 26 and 101 are argued equivalent, as in release 1.1.

## Release 1.2: targets and results

Figures are from the runs named in the last column: the record run at cc14472
(runs/014), the release run at 98935d4, and the ECO run (runs/013), all
on the same ECO layout. Timing is at the slow corner in the functional mode
unless named, with 5% derates and 0.23 ns setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `output_peak` | register at 0x0028, *Zurna-HAG interface* | the patched `registers` case passes on the patched RTL in both simulators and fails on release 1.1's RTL (7 errors, all at 0x0028); 7 hand-made mutants of the register fail it; bench 16 of 16, gate-level runs 24 of 24 on the ECO netlists | 6541eac; sign-off cc14472 |
| Frozen | pins, pin order, outline and placement of release 1.1 | 0 changes in each; cells moved 0, resized 0 | cc14472 |
| Cells added, removed | within the ECO record's bounds, 4,588 and 178 | 4,387 (381 of the cones and registers, 4 leaf copies, 3,822 spare and tie cells, the rest repair buffers) and 178 | cc14472; runs/013 |
| Nets routed again | within 3,450 | 2,915 (sign-off); 1,725 routed by the ECO stage itself | cc14472; runs/013 |
| Spare cells | a set within 250 um of every register (*Zurna-HAG floorplan*, Spare cells) | 294 sets of 10 cells and 3 ties; every scan register within 230.6 um | 66b2063 |
| Core clock, setup | 7.8125 ns (128 MHz) | +0.261 ns sign-off (+0.122 ns flow); slack 39 of 39 items met | sign-off cc14472; flow 66b2063 |
| Hold, fast corner | met; SRAM inputs and the SRAM clock lead above 0.1 ns | +0.113 ns sign-off in both modes, so every SRAM input is at least 0.113 ns; SRAM clock lead 0.134 to 0.206 ns at fast, 0.362 to 0.520 ns at slow (`check_clocks.py`) | sign-off cc14472; flow 66b2063 |
| Shift mode | 40 ns | setup +1.675 ns at slow, hold +0.113 ns at fast (sign-off) | cc14472 |
| Clock insertion, port skew, clock slew | at most 3.0 ns; within 300 ps; 150 ps | 2.753 ns (`clk`), SRAM pins 2.146 ns (flow); port skew 115 ps; clock slew 98.6 ps, at an ECO register (sign-off clocks 16 of 16) | flow 66b2063; sign-off cc14472 |
| Throughput, latency | 1 point per cycle; 20 cycles | 1.0, 0 hits lost; 20 (sign-off goals) | cc14472 |
| Outline | die at most 6,752,395 um2 | 2131.68 x 3167.64 um, unchanged | cc14472 |
| Static IR drop | at most 3% per rail | 0.063% on `VDD`, 0.1005% on `VSS` | cc14472 |
| Power | recorded | 92.6 mW over the workload window (internal 71.8, switching 20.7, leakage 0.04; clock network 24.0) | cc14472 |
| Cell list | approved cells only, spares and ties counted | 368,633 instances, fill, ties, spares and diodes included, all approved; a planted removed cell is caught (sign-off faults) | cc14472 |
| Routing, antennas | clean | 0 router violations, routing 6 of 6, antenna pass; own antenna check of the GDS 0 items | cc14472 |
| DRC, LVS | clean | DRC 3 of 3 with the main rules, LVS 11 of 11, SRAMs as black boxes; the kit's extra rules in a run of their own: 862 rules, 0 markers | cc14472; extra rules 58d18fa |
| Equivalence | layout to the patched RTL | sign-off `equiv` 6 of 6 against the patched RTL synthesized again, `rtl` 6 of 6 against the patched copy; own check of the ECO netlist equivalent in 88 s | cc14472 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 98.5% branches; 27 of 30 and 18 of 20 | cc14472 |
| Scan | every chain shifts | 32 chains pass; the ten new registers are on chain 17 (838 flops) | cc14472 |
| Hand-off views | rebuilt from the ECO layout | sign-off rebuilt 6 of 6 against `views/release-1.2`; abstract and pin order equal to release 1.1's; arcs within 10.67 ps of flat timing | cc14472 |

## Release 1.2

- **Layout:** `make peak-flow` from the final database of release 1.1; the
  ECO run is recorded in runs/013.
- **Record:** `make -k -j2 signoff-1.2 THREADS=4 SIGNOFF_FLAGS="--record -j 8"`
  in a clean checkout of cc14472 beside the locked limits: SIGNOFF PASS, 32
  checks passed (levels and record not applicable), 90 minutes; it wrote the
  `zurna_hag-peak` rows of `runs/signoff.csv` (committed in 98935d4).
- **Sign-off:** `make -k -j2 signoff-1.2 THREADS=4 SIGNOFF_FLAGS="--release -j 8"`
  in the same checkout at 98935d4: SIGNOFF PASS, 33 checks passed with lock,
  frozen, rebuilt, goals, faults and record judged (record 21 of 21), levels
  not applicable, 100 minutes (runs/014).
- **Own checks** of the ECO layout, in both runs: cell list, equivalence of
  the ECO netlist with the patched RTL, scan shift through all 32 chains, no
  unknown control output after reset, TopMetal2 spacing, antenna ratios of
  the GDS, clock trees and SRAM lead, the hand-off views against the layout
  and counter saturation on the patched copy. None failed. The floorplan
  check and the merge-node proof are release 1.1's, since the ECO keeps the
  placement and the merge node.
- **Release 1.1** at the tightened die goal: `signoff run signoff/zurna_hag.toml
  --only lock,size,placement,goals` at 8cbf7a2 passed lock 3 of 3, size and
  placement, and the die goal (6,752,394.8 um2, at most 6,752,395); its bench
  goals had no bench in that run. The whole release run of release 1.1,
  `make -k -j2 signoff-1.1 THREADS=4 SIGNOFF_FLAGS="--release -j 8"` at
  8cbf7a2 on the layout of c8c8294: SIGNOFF PASS, 32 checks passed with goals
  4 of 4 and record 21 of 21, own checks failed: none, 82 minutes (runs/014).
- **The kit's extra DRC rules,** in a run of their own
  (`make peak-signoff-extra-rules`) at 58d18fa on the GDS that the release
  run signed off: 862 rules, 0 markers, SRAMs as black boxes, density not
  run, 141 minutes (runs/014).

Closed for release 1.2: the register and its tests on the patched copy, the
ECO with its spare cells and the frozen sign-off configuration, the record
and release runs with the own checks in the same runs (cc14472, 98935d4), the
views at 1.2, the kit's extra DRC rules on the ECO's GDS (58d18fa), the cause
of the early clock-to-output differences of the slow model (aa8b1b7), the
lock's die goal at release 1.1's outline, and CI with its steps side by side,
56 minutes with the ECO steps (bbb474b, runs/012).

Open at the release of 1.2 (the current list is under Release 1.3):

- **Locked registers case.** The locked `registers` case passes on the
  patched RTL: its reads of 0x0028 come before any traffic, where
  `output_peak` is 0 as the unmapped address of release 1.1 reads. The change
  is seen at the port through the patched case (*Zurna-HAG verification*,
  Release 1.2).
- **Synthesis.** One clean CI clone of 5249143 synthesized another netlist
  from the same inputs (144,479 cells), and that layout missed the SRAM clock
  lead (0.313 ns against 0.35); twelve later syntheses, from other paths, with
  an empty HOME and on a starved core among them, gave the release netlist
  (runs/012). The cause was not found, and the ECO assumes release 1.1's
  netlist.
- **CI time.** CI with the ECO steps passed in 56 minutes (3,358 s) on a
  clean checkout of bbb474b, and in 66 minutes on this machine at 685f8ce,
  under the limit of 120 minutes but above the aim of 30; the two layout
  sign-offs take most of it (runs/012). The steps of release 1.1 side by side took 51 and 58
  minutes, against 77 in series.
- **Release 1.1's open items still apply:** no density check or fill, SRAMs
  as black boxes in DRC and LVS, static IR drop without glitch power,
  144,656 synthesized cells against about 105,000 planned, and 9 of 1,112
  hits dropped under contention, each counted.
- **Mutants.** Survivors 1 and 109 are killed by the counter saturation
  check, and 16, 26 and 101 are argued equivalent, as in release 1.1.

## Release 1.1: targets and results

Figures are from the runs named in the last column (the commit that made
them; records in `runs/`). Timing is at the slow corner (1.08 V, 125 C) unless
named, in the functional mode, with 5% derates and 0.23 ns setup uncertainty.
"Flow" figures come from the flow's own reports on extracted parasitics,
"sign-off" figures from `signoff run`. The record run (commit 14a0a8d) and the
release run (commit 1311f2f) read the same layout and gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard-cell area | at most 2,782,000 um2 with scan flops | 2,748,747 um2 (floorplan count), 16.0% below 1.0; per-unit table in runs/008 | 9647159 |
| Core clock, setup | 7.8125 ns (128 MHz) | +0.272 ns sign-off (+0.131 ns flow); slack 39 of 39 items met, every mode and corner | sign-off 1311f2f; flow c8c8294 |
| Hold, fast corner | met; SRAM inputs and the SRAM clock lead above 0.1 ns | +0.113 ns sign-off in both modes (+0.105 ns flow), so every SRAM input is at least 0.113 ns; SRAM clock lead 0.133 to 0.204 ns at fast, 0.361 to 0.516 ns at slow (`check_clocks.py`) | sign-off 1311f2f; flow c8c8294 |
| Register and shift clocks | 40 ns | shift mode setup +5.218 ns, reset bound +1.688 ns (both from `rst_n`), hold +0.113 ns at fast (sign-off) | 1311f2f |
| Clock insertion delay | at most 3.0 ns, SRAM pins included | 2.750 ns (`clk`), SRAM pins 2.146 ns, `reg_clk` 0.851 ns (flow); sign-off clocks 16 of 16, clock slew 84 ps | flow c8c8294; sign-off 1311f2f |
| Port registers near the mean arrival | within 300 ps | 110 ps (`clk`), 3 ps (`reg_clk`) at slow (sign-off port skew) | 1311f2f |
| Throughput | 1 space point per cycle, all 16 chains | 1.0 points per cycle, 0 hits lost (sign-off goals) | 1311f2f |
| Latency | at most 20 cycles | 20 at the worst case of the input contract (sign-off goals) | 1311f2f |
| Latency under contention | 20 + k cycles, hits dropped only as counted reorder drops | bench `test=contention` passes: every point within 20 + k, 9 of 1,112 hits dropped, each counted | 9647159 |
| Reorder depth | 4 to 16, planned 12 | 4, as release 1.0 (runs/001) | 9647159 |
| Size | about 105,000 instances | 144,858 synthesized cells, 183,904 placed cells without fill | 1311f2f |
| Outline | about 3:2, 62% at RTL freeze; die at most 7,613,858 um2 | die 2131.68 x 3167.64 um (6,752,395 um2), core 2071.20 x 3107.16 um at 62.0% (67.1% after the tree, repair and diodes); sign-off goals 4 of 4 | 9647159; 1311f2f |
| Static IR drop | at most 3% per rail | 0.062% on `VDD` (0.75 mV), 0.101% on `VSS` (1.21 mV), fed over the TopMetal1 pins | 1311f2f |
| Power | recorded | 92.5 mW over the workload window (internal 71.7, switching 20.7, leakage 0.04; clock network 24.0) | 1311f2f |
| Cell list | approved cells only | 368,085 instances of 56 cells in the final DEF, fill, ties and diodes included, all approved (`make check-cells`); a planted removed cell is caught (sign-off faults) | 1311f2f |
| Routing | clean | 0 router violations; sign-off routing 6 of 6; 104 global-route edges over their adjusted capacity, none short of real tracks | 1311f2f; flow c8c8294 |
| Antennas | clean | sign-off antenna pass; the project's layer-by-layer check of the GDS finds 0 items | 1311f2f |
| DRC, LVS | clean | DRC 3 of 3 with the main rules, LVS 11 of 11, SRAMs as black boxes; the kit's extra rules in a run of their own: 862 rules, 0 markers | 1311f2f; extra rules 14a0a8d |
| Equivalence | RTL to netlist to layout | sign-off `rtl` 6 of 6 and `equiv` 6 of 6, every compare point proved; own check of the final netlist equivalent in 96 s | 1311f2f |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 98.5% branches; 26 of 30 and 18 of 20 at the release sign-off; 27 of 30 once the push ladder of `test=limits` kills mutant 22 (sign-off function checks) | 1311f2f; 7b6c986 |
| Hand-off views | GDS, abstract, netlist, timing models at both corners, pin order | all built, one corner a session; committed views equal the rebuilt ones (sign-off rebuilt 6 of 6); pins equal the DEF's, setup and hold arcs within 0.02 ps of flat timing, clock to output within 10.7 ps late; 38 early `sp_data` arcs of the slow model lead flat timing by up to 77.8 ps | 1311f2f |

## Release 1.1

- **Released layout:** the final layout of commit c8c8294, built again with
  `make final gds THREADS=8` in a clean checkout of later commits, DEF byte
  for byte the same.
- **Record:** `make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"` in
  a clean checkout of 14a0a8d beside the locked limits: SIGNOFF PASS, 31
  checks passed, 86 minutes; it wrote `runs/signoff.csv` (committed in
  1311f2f).
- **Sign-off:** `make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`
  in the same checkout at 1311f2f: SIGNOFF PASS, 32 checks passed with lock, rebuilt, goals, faults and record judged, frozen and levels not applicable, 79 minutes (runs/010).
- **Own checks,** in both runs: floorplan and scan targets, cell list,
  equivalence of the final netlist with the RTL, scan shift through all 32
  chains, no unknown control output after reset, TopMetal2 spacing, antenna
  ratios of the GDS layer by layer, the clock trees and SRAM lead, the
  hand-off views against the layout, the merge-node proof against release 1.0
  and counter saturation. None failed.
- **The kit's extra DRC rules,** in a run of their own
  (`make signoff-extra-rules`) on the same GDS: 862 rules, 0 markers,
  SRAMs as black boxes, density not run (runs/010). No other run read the
  extra rules.
- **Hand-off views** (`make handoff`): GDS, abstract, final netlist, timing
  models at the slow and fast corners, each written in a session of its own,
  SPEF at both corners, SDC of each mode and the pin-order file, committed in
  `views/` and held to the layout by the sign-off's `rebuilt` check.

Closed for release 1.1: the area target (9647159), the new outline, every
target of the table above, the whole sign-off with the release bars and the
own checks in the same run (1311f2f), the kit's extra DRC rules (14a0a8d), the
hand-off views, and the documents at 1.1.

Open at the release of 1.1 (the current list is under Release 1.2):

- **Density.** The sign-off's DRC did not check density, and the layout has no
  metal or active fill. The chip's fill step must cover the block.
- **Size.** 144,858 synthesized cells (release sign-off, 1311f2f) against
  about 105,000 planned, even at the smallest accepted reorder depth
  (runs/001). The limit of the locked limits, 210,000, is met.
- **Outline goal.** The locked die goal was still that of release 1.0,
  7,613,858 um2. The lock now holds release 1.1's outline, 6,752,395 um2.
- **SRAM internals.** DRC and LVS read the SRAM macros as the kit's black
  boxes.
- **Power.** Glitch power is left out, and the IR drop is static with ideal
  supplies at the TopMetal1 pins.
- **Contention.** When every chain bursts at the limit of the input contract
  at once, hits wait longer than 20 cycles and some are lost as counted
  reorder drops: 9 of 1,112 hits of `test=contention` (9647159), as in
  release 1.0 (*Zurna-HAG interface*, Input contract and Latency and
  throughput).
- **Mutants.** Of the five survivors of the sign-off's draw, two are killed
  by an own test and three are argued equivalent within the reset rules and
  the register protocol (*Zurna-HAG verification*, Surviving mutants). The
  sixth of the release run, mutant 22, is killed by the push ladder of
  `test=limits` since 7b6c986 (27 of 30, runs/011). The release sign-off ran
  before that phase; the gate-level runs pass with it on the release layout
  (562b193).
- **Views.** The slow model's early clock-to-output arcs of 38 `sp_data`
  ports lead flat timing by up to 77.8 ps, which is pessimistic for the
  framer's hold; `make handoff-check` allows such a lead up to 100 ps and
  counts it (first seen at c8c8294, runs/009; the same in the record run of
  14a0a8d, runs/010). The cause was found since: flat timing took the path of
  the largest clock reconvergence credit, not the earliest arrival
  (*Zurna-HAG integration notes*, Agreement with the layout, commit aa8b1b7).
- **Global routing.** 104 edges over their adjusted capacity (c8c8294),
  against 12 in release 1.0, none short of real tracks; the router ended with
  no violations.
- **CI time.** CI builds the layout at full size, the hand-off views and the
  early and layout sign-off checks (77 minutes on 14a0a8d). It does not run
  the whole sign-off (86 minutes at 14a0a8d) or the antenna check of the final
  GDS (73 minutes at 14a0a8d); `make signoff` runs both.

## Release 1.0: targets and results

Figures are from the runs named in the last column (the commit that made
them; records in `runs/`). Timing is at the slow corner (1.08 V, 125 C) unless
named, in the functional mode, with 5% derates and 0.23 ns setup uncertainty.
"Flow" figures come from the flow's own reports on extracted parasitics,
"sign-off" figures from `signoff run`. The final layout of d5220a9 is the
same DEF as that of d8b5fa6, so the flow figures of d8b5fa6 hold for it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.8125 ns (128 MHz) | +0.284 ns sign-off (+0.202 ns flow); slack 39 of 39 items met, every mode and corner | sign-off d5220a9; flow d8b5fa6 |
| Hold, fast corner | met | +0.085 ns sign-off (+0.072 ns flow) | sign-off d5220a9; flow d8b5fa6 |
| Register and shift clocks | 40 ns | shift mode setup +6.082 ns, reset bound +1.209 ns, hold +0.085 ns (sign-off) | d5220a9 |
| Clock insertion delay | at most 3.0 ns, SRAM pins included | 2.575 ns (`clk`), SRAM pins 2.089 ns, `reg_clk` 0.699 ns (flow); sign-off clocks 16 of 16, clock slew 80 ps | flow d8b5fa6; sign-off d5220a9 |
| Port registers near the mean arrival | within 300 ps | 76 ps (`clk`), 7 ps (`reg_clk`) at slow (sign-off port skew) | d5220a9 |
| Throughput | 1 space point per cycle, all 16 chains | 1.0 points per cycle, 0 hits lost (sign-off goals) | d5220a9 |
| Latency | at most 20 cycles | 20 at the worst case of the input contract (sign-off goals), 15 for a lone hit | d5220a9 |
| Latency under contention | 20 + k cycles, hits dropped only as counted reorder drops | all 1,088 points within 20 + k, k up to 75; 9 of 1,112 hits dropped, each counted (bench `test=contention`) | d5220a9 |
| Reorder depth | 4 to 16, planned 12 | 4 (the choice is in runs/001) | d5220a9 |
| Size | about 105,000 instances | 162,310 synthesized cells, 201,339 placed cells without fill | d5220a9 |
| Outline | about 3:2, 62% at RTL freeze; die at most 7,613,858 um2 from the freeze | die 2263.20 x 3364.20 um (7,613,857 um2), core 2202.72 x 3303.72 um at 62.0% (66.4% after the tree, repair and diodes); sign-off goals 4 of 4 | 6eba49e; d5220a9 |
| Static IR drop | at most 3% per rail | 0.109% on `VDD` (1.31 mV), 0.052% on `VSS`, fed over the TopMetal1 pins | d5220a9 |
| Power | | 156.0 mW over the workload window | d5220a9 |
| Cell list | approved cells only | 417,487 instances of the final DEF, fill, ties and diodes included, all approved (`make check-cells`); a planted removed cell is caught | d5220a9 |
| Routing | clean | 0 router violations; sign-off routing 6 of 6 | d5220a9 |
| Antennas | clean | sign-off antenna pass; the project's layer-by-layer check of the GDS finds 0 items | d5220a9 |
| DRC, LVS | clean | DRC 3 of 3 with the main rules, LVS 11 of 11, SRAMs as black boxes; the kit's extra rules in a run of their own: 862 rules, 0 markers | d5220a9; extra rules on the layout of d8b5fa6 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 98.4% branches; 27 of 30 and 17 of 20 | d5220a9 |
| Hand-off views | GDS, abstract, netlist, timing models at both corners, pin order | all built; committed views equal the rebuilt ones (sign-off rebuilt 6 of 6); pins equal the DEF's, model arcs within 0.02 ps (setup, hold) and 9.1 ps (clock to output) of flat timing | d5220a9 |

## Release 1.0

- **Released layout:** the final layout of commit d5220a9, built with
  `make final gds THREADS=4` in a clean checkout. Its DEF equals that of
  d8b5fa6 byte for byte, and its GDS differs only in the dates of its library
  and cell records.
- **Sign-off:** `make -k -j2 signoff SIGNOFF_FLAGS="--release -j 8"` in a clean
  checkout with the locked limits beside it: SIGNOFF PASS, 32 checks passed
  with lock, rebuilt, goals, faults and record judged, frozen and levels not
  applicable, 74 minutes (runs/007).
- **Own checks,** in the same run: floorplan and scan targets, cell list
  (`make check-cells`, the exit check of the approved list), equivalence of
  the final netlist with the RTL, scan shift through all 32 chains, no unknown
  control output after reset, TopMetal2 spacing, antenna ratios of the GDS
  layer by layer, the clock trees, and the hand-off views against the layout.
- **The kit's extra DRC rules,** in a run of their own
  (`make signoff-extra-rules`) on the GDS of the same layout as built at
  d8b5fa6: 862 rules, 0 markers, SRAMs as black boxes, density not run
  (runs/007). No other run read the extra rules.
- **Hand-off views** (`make handoff`): GDS, abstract, final netlist, timing
  models at the slow and fast corners, SPEF at both corners, SDC of each mode
  and the pin-order file. The abstract, models, SDC and pin order are committed
  in `views/`, and the sign-off's `rebuilt` check holds them to the layout.
  `make handoff-check` found every pin equal to the DEF's and every port arc
  within 0.02 ps (setup and hold) and 9.1 ps (clock to output) of flat timing
  (runs/007).

Closed: every target of the table, the exit criteria (sign-off on the final
routed database, the cell-list check, the hand-off views), the specification,
design review, RTL, testbench, flow, hand-off and integration notes.

Open, and not judged by any check that was run:

- **Density.** The sign-off's DRC did not check density, and the layout has no
  metal or active fill. The chip's fill step must cover the block.
- **Size.** 162,310 synthesized cells (release sign-off, d5220a9) against
  about 105,000 planned, even at the smallest accepted reorder depth (runs/001). The limit of the locked
  limits, 210,000, is met.
- **SRAM internals.** DRC and LVS read the SRAM macros as the kit's black
  boxes.
- **Equivalence.** The sign-off's rtl check rests 90 of 96,606 compare points
  (`u_depth.carried`) on random simulation (d5220a9). The project's own equivalence
  check of the final netlist is a complete proof.
- **Power.** Glitch power is left out, and the IR drop is static with ideal
  supplies at the TopMetal1 pins.
- **Contention.** When every chain bursts at the limit of the input contract
  at once, hits can wait up to 95 cycles and 9 of 1,112 hits of the test were
  lost as counted reorder drops (reorder depth 4; `test=contention` at
  d5220a9, runs/007). The specification states
  this (*Zurna-HAG interface*, Input contract and Latency and throughput); its
  first wording of the latency bound under contention was wrong and was
  corrected (*Design review*, R2-5).
- **Margins.** Hold into the SRAM inputs at the fast corner is +0.085 ns
  (sign-off, d5220a9), the SRAM clock lead at the fast corner 0.057 to
  0.157 ns (flow, d8b5fa6), and the latency goal
  (20 cycles) is met exactly at the contract's worst case. What would move
  each is in runs/007.
- **Mutants.** Five of the sign-off's six survivors are argued equivalent
  within the reset rules and the register protocol, and the sixth is killed
  by an own test (*Zurna-HAG verification*, Surviving mutants).
- **CI time.** CI builds the layout at full size, the hand-off views and the
  early and layout sign-off checks (77 minutes for `.ci/run` on a clean checkout of f1ceb52 with an empty HOME, all 16 steps passing). It does not run the whole
  sign-off (74 minutes and up to about 44 GB beside the extra-rules run, at
  d5220a9) or the antenna check of the final GDS (77 minutes at d5220a9); `make signoff` runs both.

The RTL of release 1.0 is frozen at commit f4376d3, that of release 1.1 at
commit 9647159. Flat timing across a hierarchy does not apply: the block is
one level.

## How to build and test

You need the IHP SG13G2 kit in `$PDK_ROOT`, the installed `signoff` command
(the project's sign-off), Verilator, OpenROAD and KLayout, and the four tools
that `tools/README.rst` names with their versions and the step each runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off function checks with coverage and mutants, the counter saturation, table reset and out-of-order expiry checks, the flow at full size through routing, the project's own checks on the final layout (the table reset timing among them), the hand-off views, the early sign-off and the sign-off's layout and slack checks. Steps run side by side, each with its log in `build/ci` (runs/012) |
| `make cases` | Writes the testbench cases from the reference model |
| `make bench-verilator` | Runs the twelve testbench runs in Verilator |
| `make synth` | Synthesizes on the approved library |
| `make unit-table` | Cells, flops and area of every unit built alone and of the whole block, flops counted as scan flops |
| `make floorplan place` | Floorplan, scan, power grid and placement |
| `make check-floorplan` | Holds the placed DEF to the floorplan and scan targets |
| `make signoff-function` | `signoff run` of the function checks |
| `make final gds` | Clock tree, antenna diodes, routing, electrical ECO, fill and GDS |
| `make check-cells` | Lists every instance of the final layout and fails on a cell outside the approved list |
| `make check-antenna` | Antenna ratios of the final GDS layer by layer, after its test layout (`make check-antenna-case`) |
| `make check-counter-saturation` | Counter saturation on the RTL and on three copies with a broken stop condition |
| `make check-table-reset` | The table macros' pins move only at clock edges while `rst_n` asserts during table writes, on the RTL and on a mutant |
| `make check-table-reset-timing` | Times the table reset into the table macros on the final layout at both corners, with the registers' clear arcs timed, and fails on negative slack or on any path from a reset port through a clear pin |
| `make check-out-of-order-expiry` | No point is flagged after the tile time moves past 2^39 ticks in a pause, on the RTL and on a mutant |
| `make check-merge-node-equiv` | Proves the merge node equal at its outputs to the node of release 1.0, and fails on a copy with the bound a cycle late |
| `make handoff` | Hand-off views into `build/handoff`; `make views` copies the committed ones into `views/`, `make handoff-check` compares them with the layout |
| `make picture-final` | Writes `doc/images/layout.png` from the final DEF |
| `make -k -j2 signoff` | The layout from a clean checkout, then the whole sign-off beside the own checks; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` |
| `make signoff-extra-rules` | The kit's DRC with its extra rules on the final GDS, in a run of its own |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model, generated cases |
| `tests/` | Own test layouts, the counter saturation, table reset and out-of-order expiry testbenches, and the sign-off's planted fault |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, grid, scan, placement, spare cells, clock tree, routing, ECO, final and hand-off scripts, and the table reset timing check |
| `eco/` | The RTL and test patches of the release 1.2 ECO, which runs at commit 98935d4 |
| `scripts/` | Library derivation, checks, GDS merge, abstract and pin order |
| `views/` | Committed hand-off views (generated by `make views`) |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, design review, floorplan, verification, integration notes |
| `runs/` | Run table, records and the sign-off's figures |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
