Zurna-HAG floorplan
===================

Zurna-HAG is laid out as one flat block in a portrait outline, with the chain
inputs on the long west edge and the data flowing east: the input strip, the
column of eight calibration tables, the reorder field, and the merge and FIFO
region. The layout scripts in ``flow/`` derive the outline, every region and
the macro places from the synthesized netlist, so ``make floorplan`` gives a
new floorplan after each synthesis. The outline is the exception: it was
derived from the netlist of commit 9647159, which froze the RTL of release
1.1, and every later release is placed in it (``core_size`` in
``flow/settings.tcl``). The other figures on this page are those of the runs
named beside them. Release 1.0 had an outline of 2263.20 x 3364.20 um
(7,613,857 um2) from commit 6eba49e.

Outline
-------

The core was sized to hold the standard cells and the twelve macros of
release 1.1 at 62% utilization, which counts cells and macros over the core
area, as sign-off does. Every flop
is counted as the scan flop ``sg13g2_sdfrbpq_1`` (63.50 um2), which replaces
``sg13g2_dfrbpq_1`` (48.99 um2) in the scan step. The core is 1.5 times as
tall as it is wide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Instances in the netlist
     - 144,870
   * - Flops, each counted as a scan flop
     - 25,765
   * - Cell area with scan flops
     - 2,748,747 um2
   * - Macro area (8 x 416.64 x 191.34, 4 x 685.49 x 219.77)
     - 1,240,360 um2
   * - Core area, (cells + macros) / 0.62
     - 6.44 mm2
   * - Core, width x height
     - 2071.20 x 3107.16 um
   * - Die, with a margin of 30.24 um
     - 2131.68 x 3167.64 um (6,752,395 um2)

The margin of 30.24 um is a whole number of sites (0.48 um), rows (3.78 um)
and Metal1 to Metal5 tracks (0.48 um in x, 0.42 um in y), so the rows and
tracks start on the cells' grid. The 20 um macro halos lie in the remaining
38%, and the cells fill the area outside the macros and halos to 56.8%. The
specification holds the die to this outline from the RTL freeze on.

The netlist of release 1.3 (commit 30ff31d) has 145,458 instances and 25,782
flops, 2,760,786 um2 of cells with scan flops, so the same core holds it at
62.2%. Sized at 62% it would have been 2074.08 x 3110.94 um, which the
frozen outline overrides.

Regions
-------

From west to east the core holds four regions. A region's width is the area
of its units divided by the free-area cell density and the core height.
``scripts/unit_areas.py`` measures the area of each unit in the netlist. Every
register carries its unit's name, and each gate that synthesis named only by
number takes the unit that most of its neighbours belong to. The register file
and the register bridge are left to the placer.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Area (um2)
     - Width (um)
   * - Input strip
     - ``chain_decoder``, ``chain_rebase``, lane queues
     - 541,170
     - 306.2
   * - Table column
     - Eight ``table_ram``, the rest of each ``cal_lane`` in its channel
     - 233,561
     - 416.64 + 2 x 20 = 456.64
   * - Reorder field
     - Sixteen ``reorder_buffer``
     - 1,061,952
     - 729.0 (the rest, against 601.4 needed)
   * - FIFO and merge
     - ``merge_tree``, ``depth_unit``, ``output_fifo``
     - 440,322
     - 579.4
   * - Placed by connection
     - ``reg_file``, ``reg_bridge``, sync and trigger ports
     - 471,742
     -

The FIFO region is set by its geometry, not its area: two turned slices of
219.77 um, a halo on the west side, and a channel of 80 um between the halos
of the two columns (2 x 219.77 + 3 x 20 + 80 = 579.5 um). The merge tree and
the depth unit fill the region above and below the slices.

Tables
^^^^^^

The core height is cut into eight lane bands, lane 0 at the north, so that
lane l lies beside chains 2l and 2l+1. Each ``table_ram`` stands unrotated at
the top of its band with its pins on the bottom edge, which faces a channel
that holds the lane's own logic. A lane band of 388.4 um leaves a channel of
157.1 um between the halos. Stacked SRAMs with 40 um channels failed global
routing on this kit, so you should keep this channel well above that if the
outline shrinks.

FIFO slices
^^^^^^^^^^^

The four ``fifo_ram`` slices are turned 90 degrees and stand in two columns of
two. The west column is turned R90, with its pins on the east edge, and the
east column R270, with its pins on the west edge, so both face the central
channel that holds the FIFO's registers. The east column stands on the core
edge. The upper and lower slices of a column are 120 um apart, centred on the
middle of the core, where the merge tree's output crosses to the channel.
Slice k holds bits 32k to 32k+31 of the space point, and slices 0 and 1 form
the upper pair, so the space point's low half leaves from the upper half of the
east pins.

Pins
----

Every pin is placed by ``flow/pins.tcl`` from its port name. The chain pins
use a band of 1/16 of the core height each, and each chain's 65 pins keep
together in it. The west edge takes 7,398 pins on the Metal3 tracks
(0.42 um), against 1,040 chain pins, which stand about 3.0 um apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Place
   * - ``chain_valid``, ``chain_data``
     - 1040
     - West
     - Metal3
     - Chain c in band c, chain 0 at the north. Within a band
       ``chain_valid[c]`` comes first, then ``chain_data[64c]`` to
       ``chain_data[64c+63]`` from north to south.
   * - ``sp_valid``, ``sp_ready``, ``sp_data``
     - 130
     - East
     - Metal3
     - Along the FIFO slices, level with their channel
   * - ``clk``, ``rst_n``
     - 2
     - North
     - Metal4
     - Middle of the edge
   * - ``sync_*``
     - 81
     - North
     - Metal2
     - From the west corner to the middle, above the rebase units
   * - ``trig_*``
     - 41
     - North
     - Metal2
     - Above the FIFO region, beside the depth unit
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - 85
     - South
     - Metal2
     - 400 um around the middle
   * - ``test_mode``, ``scan_en``
     - 2
     - South
     - Metal4
     - Middle of the edge
   * - ``scan_in``, ``scan_out``
     - 64
     - South
     - Metal4
     - Pair k under the k-th 1/32 of the core width

Power grid
----------

``flow/pdn.tcl`` builds the grid of VDD and VSS. The global connections join
the cells' ``VDD`` and ``VSS`` and the macros' ``VDD!``, ``VDDARRAY!`` and
``VSS!``. Nothing is drawn on TopMetal2, which belongs to the chip grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - Rails along the rows
     - 0.44
     - 3.78
   * - TopMetal1
     - Vertical straps over the whole core, the block's supply pins
     - 6.0
     - 100 (VDD and VSS 50 apart)
   * - Metal5
     - Horizontal straps over each table, joined to the Metal4 strips below
       and to the TopMetal1 straps above
     - 5.0
     - 40 (VDD and VSS 20 apart)
   * - TopMetal1
     - One more VDD strap over each FIFO column, on the slices' VDD! band
     - 6.0
     -

The rails are stacked straight up to the TopMetal1 straps. The grid has no
core-wide Metal5 straps, because they would run beside the rails, and the grid
generator cannot place a rail's stacked via within about 7 um of a strap of
the same net, so those rails would be left unconnected.

The macros' straps are placed from their pin shapes. A table's ``VDD!`` strips
cover only its bottom 38.83 um, so the first Metal5 VDD strap is centred on
that band and the others land on ``VDDARRAY!`` above 45.47 um. On a turned
FIFO slice the Metal4 strips run east to west, and its ``VDD!`` strips cover
only the 47.05 um next to its pin edge. The TopMetal1 straps cross the strips
with stacked vias, and the extra VDD strap of each column lies on that band,
with its edges at least 2.1 um from the regular straps (TopMetal1 needs 1.64 um).

Fed over its TopMetal1 pins, the grid should drop far less than the
specification's 3%, because a rail carries only the current of about 3.8 um of
row between straps 100 um apart. Sign-off's ``ir`` check measures the drop.

Scan
----

The scan step follows the floorplan and comes before the grid. It swaps every
flop for ``sg13g2_sdfrbpq_1``, with its enable on ``scan_en``. After a first
global placement, ``flow/scan.tcl`` traces each flop's clock to its port
through the clock gates, cuts the 31 core chains from the ``clk`` flops by x
position, and stitches each as a U from its ``scan_in`` to its ``scan_out``.
The ``reg_clk`` flops form chain 31. A chain never ends on a synchronizer's
first stage (``first_stage`` of ``sync_cell`` and ``reset_sync``) or on a port
register. ``scan_en``, ``test_mode`` and every reset net that reaches many
flops get a buffer tree of groups of at most 8 loads, built by location.

Spare cells
-----------

The layout carries spare cells, so that a later fix can be made in the metal
layers alone. ``flow/spares.tcl`` places them in the placement stage, after
placement repair and before legalization (releases 1.2 and later; release 1.1
has none). Each set holds the cells that the usual late fixes need.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a set
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Gating, a missing term, and any logic from the two together
   * - ``sg13g2_xor2_1``
     - 1
     - An inverted polarity or a compare bit
   * - ``sg13g2_inv_2``
     - 2
     - Polarity
   * - ``sg13g2_buf_2``
     - 1
     - A long net split, or a hold delay
   * - ``sg13g2_mux2_1``
     - 1
     - A select between an old and a new source
   * - ``sg13g2_dfrbpq_1``
     - 1
     - A missing pipeline or state bit
   * - ``sg13g2_tielo``
     - 3
     - Ties the set's 21 inputs low, at most 8 on each

A set stands at each point of a square grid of 150 um over the core. A point
that falls on a macro or its halo moves to the nearest side of it, so that the
logic in the channels between macros keeps a set near it. The layout holds
294 sets, 2,940 spare cells and 882 tie cells (3,822 cells), which is 1% of
the instances.

A fix wired to a spare must stay short, because the spare is a weak cell. The
wire to a spare and back adds about 0.2 fF a micron on Metal2 and Metal3, and
at the slow corner a ``sg13g2_nand2_1`` is 4.3 ps slower for each femtofarad
of load (its Liberty table between 23 and 65 fF). Every register must
therefore have a spare set within 250 um (x plus y). Each leg of the detour
then adds at most 50 fF and 0.22 ns, so a fix through a spare costs its path
under 0.45 ns, about 6% of the clock period. The grid puts every point within
150 um of a grid point, and the sets that move off the macros and are then
legalized into full rows lie farther. On the layout of release 1.3 every scan
register lies within 153.8 um of a spare flop (commit 30ff31d, ``spares:``
line of the placement log).

Every input of a spare is tied low, and every output is left open. A spare
flop therefore sits in reset with its clock pin held low, so it loads no clock
tree and its output is 0. It is a plain ``sg13g2_dfrbpq_1`` on no scan chain,
because a spare scan flop would be a flop that the chains do not reach. A fix
that uses it connects ``CLK`` to a leaf of the tree near it, ``RESET_B`` to
its neighbours' reset net and ``D`` to the new logic. The spare gates and the
tie cells are marked dont_touch in the database, so that timing repair leaves
them as they are. The spare flop is left free, because the clock tree builder
stops on a dont_touch flop; with its clock pin tied low it has no timing path
for repair to work on. The cell-list check counts spares with the other
cells.

Placement
---------

``flow/place.tcl`` places in two passes, the second timing driven after the
chains are stitched, then repairs slew, capacitance and fanout, legalizes, and
writes ``build/place/zurna_hag.odb`` and ``zurna_hag.def``. It works with
``constraints/flow.sdc``. ``flow/report.tcl`` then reads the placed database
with ``constraints/func.sdc`` and reports setup and hold at the slow corner
with placement parasitics, and the worst path of each known hazard.

.. code-block:: sh

   make floorplan place THREADS=8
   make picture check-floorplan

Check
-----

``scripts/check_floorplan.py`` reads the placed DEF and ``flow/settings.tcl``,
prints one line for each check, and fails on any miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Utilization
     - Cells and macros over the core within 4 points of 62%
   * - Macros
     - Eight tables unrotated, one in each lane band in lane order, four FIFO
       slices turned 90 degrees, none overlapping, all inside the core
   * - Keep-outs
     - No cell within 20 um of a macro
   * - Pin sides
     - Each port group on its edge, the chains' pins in order with chain 0 at
       the north, the space point pins level with the FIFO slices
   * - Routing layers
     - Signals up to TopMetal1, and nothing on TopMetal2
   * - Scan chains
     - 32 chains from ``scan_in[k]`` to ``scan_out[k]``, every scan flop in
       one, 31 on ``clk`` within 10% of each other, chain 31 on ``reg_clk``,
       none ending on a synchronizer's first stage

Last run
--------

The run below is that of commit 8d9aca6 (runs/002), the first placement. It
placed the netlist of 161,274 instances (reorder depth 4) with
``make floorplan place THREADS=8``. The floorplan, placement and report took
under a minute together. Timing is at the slow corner (1.08 V, 125 C) with
``constraints/func.sdc``, ideal clocks and placement parasitics, before any
timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after placement
     - 176,588
   * - Utilization, cells and macros over the core
     - 63.9%
   * - Buffer trees: ``scan_en``, two core reset nets
     - 4,310, 1,734 and 2,664 buffers, four levels each
   * - Repair: buffers inserted, cells resized
     - 4,756 and 1,358
   * - Scan chains on ``clk``, on ``reg_clk``
     - 31 of 970 or 971 flops, 1 of 86
   * - Setup WNS, TNS
     - -1.37 ns, -15.83 ns (41 endpoints)
   * - Slew, capacitance and fanout violations
     - 0

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst setup slack (ns)
     - Endpoint
   * - Table reads
     - 0.091
     - ``g_lane[0].u_lane.word[26]``
   * - FIFO reads
     - -0.127
     - ``u_output.capture[124]``
   * - Reorder insert
     - 0.357
     - ``g_reorder[7].u_reorder.order[0][1]``
   * - Reorder bound
     - -0.611
     - ``g_reorder[8].u_reorder.window_term[39]``
   * - Merge node
     - 0.157
     - ``u_merge.g_node[11].u_node.out_head_time[1]``
   * - Rebase
     - 0.306
     - ``g_lane[1].u_lane.lane_hit[56]``
   * - Multipliers (lane gain, depth)
     - 0.245
     - ``u_depth.carried[0][8]``

The worst paths are the register read multiplexer of ``reg_file``
(``table_request`` to ``core_rdata``, -1.37 ns on 24 endpoints, and the
crossing bound from ``reg_bridge`` at -0.47 ns), which gathers every lane's
table data across the full core height, and the ``reorder_window`` term of the
reorder bound, fed from the settings register (-0.61 ns on 12 endpoints). The
FIFO read misses by 0.13 ns with ideal clocks; the clock tree is to feed the
macro clock pins 0.2 to 0.4 ns ahead of the capture registers. Hold is not
judged before the clock tree.

.. image:: images/placement.png
   :width: 380

Final layout
------------

The final layout of release 1.1 was first built at commit c8c8294 and is
rebuilt unchanged by every later commit (runs/008 and runs/009). Its figures
are the flow's own, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances, with fill and antenna diodes
     - 368,085 (184,169 fill, 2,849 diodes)
   * - Utilization, cells and macros over the core, without fill
     - 67%
   * - Setup slack, functional mode, slow corner
     - +0.131 ns
   * - Hold slack, fast corner
     - +0.105 ns; every SRAM input above +0.12 ns
   * - Router rule violations
     - 0
   * - Global-route edges over their adjusted capacity
     - 104, none short of real tracks

Earlier runs, through the clock tree, routing, the electrical ECO and fill, are
recorded in ``runs/``. The picture of the routed layout is
``images/layout.png``.

.. image:: images/layout.png
   :width: 380
