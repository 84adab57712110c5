# Zurna-HAG

Zurna-HAG is the hit concentrator of a 4,096-pixel anode tile of a
liquid-argon TPC. It takes the packets of 16 pixel-chip chains, gives each hit
a 40-bit tile time and a calibrated charge, merges the 16 streams into one
stream in time order, pairs each hit with a trigger to find its drift depth,
and sends 128-bit space points to the uplink framer. It is one flat block,
`zurna_hag`, on IHP SG13G2 at 128 MHz, with twelve SRAM macros.

![Routed layout of d8b5fa6](doc/images/layout.png)

*The routed layout of commit d8b5fa6, without rails and vias (`make picture-final`).*

The block is **signed off**: the whole `signoff run` on the layout of commit
d8b5fa6, built from a clean checkout with `make -k -j2 signoff`, ends in
SIGNOFF PASS, and the project's own checks pass in the same run (runs/006).
`signoff/pending` is empty. What the sign-off leaves out, and what stays open,
is listed under Status.

## Targets and results

Figures are from the runs named in the last column (the commit that made
them; records in `runs/`). Timing is at the slow corner (1.08 V, 125 C) unless
named, in the functional mode, with 5% derates and 0.23 ns setup uncertainty.
"Flow" figures come from the flow's own reports on extracted parasitics,
"sign-off" figures from `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.8125 ns (128 MHz) | +0.284 ns sign-off (+0.202 ns flow); slack 39 of 39 items met, every mode and corner | d8b5fa6 |
| Hold, fast corner | met | +0.085 ns sign-off (+0.072 ns flow) | d8b5fa6 |
| Register and shift clocks | 40 ns | shift mode setup +1.209 ns, hold +0.085 ns (sign-off) | d8b5fa6 |
| Clock insertion delay | at most 3.0 ns, SRAM pins included | 2.575 ns (`clk`), SRAM pins 2.089 ns, `reg_clk` 0.699 ns (flow); sign-off clocks 16 of 16, clock slew 80 ps | d8b5fa6 |
| Port registers near the mean arrival | within 300 ps | 76 ps (`clk`), 7 ps (`reg_clk`) (flow); sign-off port skew 89 ps | d8b5fa6 |
| Throughput | 1 space point per cycle, all 16 chains | 1.0 points per cycle, 0 hits lost | sign-off goals, d8b5fa6 |
| Latency | at most 20 cycles | 15 cycles alone, 20 at the worst case of the input contract (bench `test=latency`, 1a3291d); 20 cycles in the sign-off's goals (d8b5fa6) | 1a3291d; d8b5fa6 |
| Reorder depth | 4 to 16, planned 12 | 4 (the choice is in runs/001) | d8b5fa6 |
| Size | about 105,000 instances | 162,310 synthesized cells, 201,339 placed cells without fill | d8b5fa6 |
| Outline | about 3:2, 62% at RTL freeze | die 2263.20 x 3364.20 um (7,613,857 um2), core 2202.72 x 3303.72 um at 62.0% (66.4% after the tree, repair and diodes) | 6eba49e; d8b5fa6 |
| Static IR drop | at most 3% per rail | 0.109% (1.31 mV), fed over the TopMetal1 pins | d8b5fa6 |
| Power | | 156.0 mW over the workload window, 36.0 mW of it in the clock | d8b5fa6 |
| Cell list | approved cells only | every instance of the final DEF, fill, ties and diodes included, passes | d8b5fa6 |
| Routing | clean | 0 router violations; sign-off routing 6 of 6 | d8b5fa6 |
| Antennas | clean | sign-off antenna pass; the project's layer-by-layer check of the GDS finds 0 items | d8b5fa6 |
| DRC, LVS | clean | DRC 3 of 3 (density not checked, see Status), LVS 11 of 11, SRAMs as black boxes | d8b5fa6 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 98.4% branches; 27 of 30 and 17 of 20 | d8b5fa6 |

## Status

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the
design review (`doc/design_review.rst`), the RTL of every unit, the reference
model and the testbench (nine runs, all passing in Verilator and in the
four-state simulator, coverage and mutants met), the approved library,
synthesis, the floorplan, scan stitching (31 chains of 1008 or 1009 flops and
one of 86), the clock tree, antenna diodes at the SRAM edges, routing, the
electrical ECO, fill and the GDS, and the whole sign-off (runs/006). The
project's own checks pass on the final layout of d8b5fa6: floorplan and scan
targets, cell list, equivalence of the final netlist with the RTL, scan shift
through all 32 chains, no unknown control output after reset, TopMetal2
spacing (no TopMetal2 is drawn), antenna ratios of the GDS layer by layer, and
the clock trees. Each was seen failing on a bad input (`doc/verification.rst`).

Open, and not judged by any check that was run:

- **Density.** The sign-off's DRC did not check density, and the layout has no
  metal or active fill. The chip's fill step must cover the block.
- **Size.** 162,310 synthesized cells (d8b5fa6) against about 105,000 planned,
  even at the smallest accepted reorder depth (runs/001). The limit of the
  specification's lock, 210,000, is met.
- **SRAM internals.** DRC and LVS read the SRAM macros as the kit's black
  boxes. The kit's extra DRC rules were not run.
- **Equivalence.** The sign-off's rtl check rests 90 of 96,606 compare points
  (`u_depth.carried`) on random simulation (d8b5fa6). The project's own equivalence
  check of the final netlist is a complete proof.
- **Power.** Glitch power is left out, and the IR drop is static with ideal
  supplies at the TopMetal1 pins.
- **Margins** (d8b5fa6). The SRAM clock pins lead their capture flops by
  0.204 to 0.346 ns at the slow corner and by 0.057 to 0.157 ns at the fast
  one. Hold at the fast corner is +0.085 ns at sign-off. Global routing leaves
  12 edges over their adjusted capacity, none short of real tracks.
- **CI time.** CI builds the layout at full size and runs the early and
  layout sign-off checks (86 minutes for the CI run that landed 54fb410). It
  does not run the whole sign-off (73 minutes and up to about 35 GB on
  d8b5fa6) or the antenna check of the final GDS (75 minutes on d8b5fa6);
  `make signoff` runs both.

The constraints set no `set_max_transition -clock_path`, so the project has no
clock-slew check of its own. The sign-off's clocks check holds clock-pin slew
at the typical corner (80 ps on d8b5fa6).

The RTL is frozen at commit f4376d3: the sign-off's rtl, equiv, structure,
crossings, gatesim, coverage and mutants checks pass on it and on the final
layout of d8b5fa6, and they called for no RTL change. A later RTL change needs
a reason from a report, a review or a failing test.

Flat timing across a hierarchy does not apply: the block is one level.

## How to build and test

You need the IHP SG13G2 kit in `$PDK_ROOT`, the installed `signoff` command
(the project's sign-off), Verilator, OpenROAD and KLayout, and the four tools
that `tools/README.rst` names with their versions and the step each runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off function checks with coverage and mutants, the flow at full size through routing, the project's own checks on the final layout, the early sign-off and the sign-off's layout and slack checks (86 minutes when it landed 54fb410) |
| `make cases` | Writes the testbench cases from the reference model |
| `make bench-verilator` | Runs the nine testbench runs in Verilator |
| `make synth` | Synthesizes on the approved library |
| `make floorplan place` | Floorplan, scan, power grid and placement |
| `make check-floorplan` | Holds the placed DEF to the floorplan and scan targets |
| `make signoff-function` | `signoff run` of the function checks |
| `make final gds` | Clock tree, antenna diodes, routing, electrical ECO, fill and GDS |
| `make check-antenna` | Antenna ratios of the final GDS layer by layer, after its test layout (`make check-antenna-case`) |
| `make picture-final` | Writes `doc/images/layout.png` from the final DEF |
| `make -k -j2 signoff` | The whole sign-off and the project's own checks side by side, from a clean checkout; `SIGNOFF_FLAGS=--record` adds the run to `runs/signoff.csv` |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model, generated cases |
| `constraints/` | SDC for each mode and for the flow |
| `flow/` | Floorplan, pins, macros, grid, scan, placement, clock tree, routing and final scripts |
| `scripts/` | Library derivation, cell-list and floorplan checks |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, design review, floorplan |
| `runs/` | Run table and records |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
