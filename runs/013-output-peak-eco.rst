Run 17: the output_peak ECO on the layout of release 1.1
========================================================

Release 1.2 adds ``output_peak`` at 0x0028 as an ECO on the final database of
release 1.1. The RTL patch (``eco/output_peak_rtl.patch``) adds ten registers
that follow the largest count of the output stage, and a case of the read
multiplexer. ``make peak-flow`` synthesizes the patched copy, copies the cones
of the changed registers into the final database, and runs the electrical ECO,
final stage and reports of release 1.1 on the result. Commit 1fe34da first
built the ECO layout. Commit 66b2063 escaped the bit index of the new
registers' names, as the DEF's other names have it, because the sign-off had
found 32 nets of those registers without parasitics. That layout has the same
cells, places and figures, and every later commit rebuilds it unchanged; the
figures below are its own.

Cone
----

The registers whose next state the patch changes are the ten new
``output_peak`` bits and ``core_rdata`` bits 9:0, which now read them at
0x0028. ``core_rdata`` bits 31:10 read 0 at 0x0028 as they did for an
unmapped address, so their logic stays. ``scripts/eco_cone.py`` walks back
from each register's data pin in the new netlist to register outputs and
ports, skips buffers, and writes the gates and their connections.

.. code-block:: text

   eco_cone: 20 registers, 371 gates, 48 buffers skipped, boundary 182 pin

The cone of a ``core_rdata`` bit holds the whole read multiplexer of that
bit, the counter's carry add among it, so 371 gates replace the 178 gates and
buffers of the old multiplexer, which the stage then removes. The own
equivalence check proves the ECO netlist equal to the patched RTL (``equiv:
PASS in 188 s``), so the list of changed registers is complete.

ECO stage
---------

``flow/peak.tcl`` removes the fill, copies the cone and the new registers,
sweeps the dead cells, and places each new cell at the mean of the cells it
connects to. Every cell of release 1.1 is locked while the new ones are
legalized. The new registers get their clock and reset from copies of the
nearest leaf buffers whose branch has room, because every leaf net of both
trees already drives 8 loads, the library's fanout limit:

.. code-block:: text

   peak: ...output_peak[0]$_DFFE_PP0P_/CLK on eco_peak_clk_leaf_0_net, a copy of clkbuf_leaf_943_clk on clknet_10_44__f_clk, 20.1 um away
   peak: ...output_peak[0]$_DFFE_PP0P_/RESET_B on eco_peak_reset_b_leaf_0_net, a copy of reset_0_tree_1_1173 on net40633, 27.9 um away

The ten registers join scan chain 17 next to their nearest scan flops, which
makes it 838 flops long (the other core chains hold 828 or 829). Then the
stage places 294 spare sets (*Zurna-HAG floorplan*, Spare cells), routes the
changed nets again, and repairs the new paths on extracted wires with every
start cell locked and held.

The first route missed setup by 1.386 ns on the ``core_rdata`` cone, whose
drive-1 gates the legalizer had spread over up to 200 um of full rows. One
round of repair sized and buffered the new gates:

.. code-block:: text

   peak: before round 1, worst setup slack -1.386 ns, hold 0.105 ns
   peak: round 1, 265 nets to route again
   peak: before round 2, worst setup slack 0.122 ns, hold 0.105 ns
   peak: cells added 4388, removed 178, moved 0, nets routed again 1725

In that session the recovery checks of the new registers read up to 6 ns
worse than a fresh session read them on the same wires, so the rounds judge
only the data paths, and the final reports judge recovery. The electrical ECO
of release 1.1 then found nothing to repair (0 pins over a slew or
capacitance limit, every SRAM input above 0.12 ns of hold), and the final
stage placed the fill. The router ended with 0 violations and no antenna
violation. The whole ECO, synthesis to GDS, took about 11 minutes on 4
threads.

Before and after
----------------

Flow reports of the final stage, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (c8c8294)
     - ECO layout (66b2063)
   * - Setup, functional, slow
     - +0.131 ns
     - +0.122 ns
   * - Hold, functional, fast
     - +0.105 ns
     - +0.105 ns
   * - Setup, shift, slow
     - +1.636 ns
     - +1.626 ns
   * - Hold, shift, fast
     - +0.081 ns
     - +0.081 ns
   * - SRAM clock lead, fast and slow (``check_clocks.py``)
     - 0.133 to 0.204, 0.361 to 0.516 ns
     - 0.134 to 0.206, 0.362 to 0.520 ns
   * - Instances, fill
     - 368,085, 184,169
     - 368,633, 180,507
   * - Router violations
     - 0
     - 0

Frozen figures
--------------

The sign-off configuration of the ECO (``signoff/zurna_hag_peak.toml``)
compares the ECO layout with the final DEF of release 1.1. Pins, pin order,
outline and placement show 0 changes, with the 178 removed cells named under
``except``. Fill is not counted. The check's figures:

.. code-block:: text

   figures: cells_added=4387 cells_removed=178 cells_resized=0 cells_moved=0 nets_rerouted=2915

The goals follow from the cone and the spare set. Cells added may be at most
the 381 cells of the cones and registers, the 3,822 spare and tie cells, the
4 leaf copies, and one repair buffer for each cone cell, 4,588 in all. Nets
routed again may be at most twice the 1,725 that the stage routes itself
(3,450), because the router also rips up the neighbours of new cells to make
room. Cells moved must be 0.
