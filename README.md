# Zurna-HAG

Zurna-HAG is the hit concentrator of a 4,096-pixel anode tile of a
liquid-argon TPC. It takes the packets of 16 pixel-chip chains, gives each hit
a 40-bit tile time and a calibrated charge, merges the 16 streams into one
stream in time order, pairs each hit with a trigger to find its drift depth,
and sends 128-bit space points to the uplink framer. It is one flat block,
`zurna_hag`, on IHP SG13G2 at 128 MHz, with twelve SRAM macros.

![Placed layout](doc/images/placement.png)

The block is **not signed off**. It is built at full size through routing,
fill and GDS, and the whole sign-off has been run on it; the items still open
stand in `signoff/pending` and under Status.

## Targets and results

Figures are from the runs named in the last column (the commit that made
them; records in `runs/`). Timing is at the slow corner (1.08 V, 125 C) unless
named, in the functional mode, with 5% derates and 0.23 ns setup uncertainty.
"Flow" figures come from the flow's own reports on extracted parasitics,
"sign-off" figures from `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.8125 ns (128 MHz) | +0.040 ns (flow); sign-off slack 39 of 39 items met, every mode and corner | 6eba49e |
| Hold, fast corner | met | +0.107 ns (flow); met at sign-off | 6eba49e |
| Register and shift clocks | 40 ns | shift mode setup +1.005 ns, hold +0.107 ns (flow) | 6eba49e |
| Clock insertion delay | at most 3.0 ns, SRAM pins included | 2.571 ns (`clk`), SRAM pins 2.076 ns, `reg_clk` 0.702 ns | 6eba49e |
| Port registers near the mean arrival | within 300 ps | 57 ps (`clk`), 8 ps (`reg_clk`) | 6eba49e |
| Throughput | 1 space point per cycle, all 16 chains | 1.0000 points per cycle, 0 hits lost | bench `test=workload`, 1a3291d |
| Latency | at most 20 cycles | 15 cycles alone, 20 at the worst case of the input contract | bench `test=latency`, 1a3291d |
| Reorder depth | 4 to 16, planned 12 | 4 | runs/001 |
| Size | about 105,000 instances | 162,322 synthesized cells, 196,897 cells in the final layout without fill | 6eba49e |
| Outline | about 3:2, 62% at RTL freeze | die 2263.20 x 3364.20 um, core 2202.72 x 3303.72 um at 62.0% (66% after the tree and repair) | 6eba49e |
| Static IR drop | at most 3% per rail | 0.08% on VDD, 0.05% on VSS, fed over the TopMetal1 pins | 6eba49e |
| Cell list | approved cells only | every instance of the final DEF, fill and ties included, passes | 6eba49e |
| Routing | clean | 0 router violations on 6eba49e; sign-off routing 6 of 6 on 061f858 | 6eba49e; 061f858 |
| Antennas | clean | 1 net over the ratio at a FIFO macro address pin (pending) | 6eba49e |
| DRC, LVS | clean | LVS 11 of 11 and front-end DRC clean on the layout of 061f858; not run on the final layout | 061f858 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 27 of 30 and 17 of 20 | 1a3291d |

## Status

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the
design review (`doc/design_review.rst`), the RTL of every unit, the reference
model and the testbench (nine runs, all passing in Verilator and in the
four-state simulator, coverage and mutants met), the approved library,
synthesis, the floorplan, scan stitching (31 chains of 1008 or 1009 flops and
one of 86), the clock tree, routing, fill and the GDS. The project's own
checks pass on the final layout of 6eba49e: floorplan and scan targets, cell
list, equivalence of the final netlist with the RTL, scan shift through all 32
chains, no unknown control output after reset, TopMetal2 spacing (no
TopMetal2 is drawn) and the clock trees.

Open: the size is above the plan even at the smallest accepted reorder depth
(runs/001). One antenna violation at a FIFO macro pin stands in
`signoff/pending`. The last whole sign-off results are in runs/005, which
says which checks were run on which layout. DRC, LVS and the sign-off's
routing, clock and constraint audits on the final layout were not finished;
the early sign-off (sdc, constrained, exceptions) passes on its placed design.

The RTL is frozen at commit f4376d3: the sign-off's rtl, equiv, structure,
crossings, gatesim, coverage and mutants checks pass on it and on the final
layout of 6eba49e, and they called for no RTL change. A later RTL change needs
a reason from a report, a review or a failing test.

Flat timing across a hierarchy does not apply: the block is one level.

## How to build and test

You need the IHP SG13G2 kit in `$PDK_ROOT`, the installed `signoff` command
(the project's sign-off), Verilator, OpenROAD and KLayout, and the four tools
that `tools/README.rst` names with their versions and the step each runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off function checks with coverage and mutants, the flow at full size through routing, the project's own checks on the final layout, the early sign-off and the sign-off's layout and slack checks (about 100 minutes) |
| `make cases` | Writes the testbench cases from the reference model |
| `make bench-verilator` | Runs the nine testbench runs in Verilator |
| `make synth` | Synthesizes on the approved library |
| `make floorplan place` | Floorplan, scan, power grid and placement |
| `make check-floorplan` | Holds the placed DEF to the floorplan and scan targets |
| `make signoff-function` | `signoff run` of the function checks |
| `make final gds` | Clock tree, routing, fill and GDS |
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
