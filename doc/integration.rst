Zurna-HAG integration notes
===========================

Zurna-HAG (``zurna_hag``) is one flat hard block on IHP SG13G2, 2131.68 x
3167.64 um, routed on Metal1 to TopMetal1 with twelve SRAM macros inside. It
takes the 16 chain inputs on its west edge and gives the space points on its
east edge, and it runs on two asynchronous clocks, ``clk`` at 128 MHz and
``reg_clk`` at 25 MHz. This page tells you what you need to place it in the
chip: the views, the supplies, the clocks, the port budgets, the resets, scan,
the pins, and what the block leaves to the chip. The ports and registers are
specified in *Zurna-HAG interface*, and the floorplan in *Zurna-HAG
floorplan*.

The block is released as 1.4. Every figure on this page comes from the final
layout of release 1.1 (commit c8c8294, signed off at commit 1311f2f, runs/010)
unless it is named as release 1.0's or 1.4's. Release 1.4 keeps release 1.1's
outline, pins, pin order, supplies, clocks and port budgets, so those figures
still describe it, and its own sign-off figures are in its run record
(runs/016). Release 1.0, a larger block of the same function (2263.20 x
3364.20 um), is the layout of commit d5220a9 (runs/007), and its views are in
``views/`` of that commit.

Release 1.4
-----------

Release 1.4 is laid out anew from the sources, which hold every change since
release 1.1: the register ``output_peak`` at 0x0028, the spare cells, the
expiry of kept times (*Zurna-HAG interface*, Kept times) and the synchronous
table reset (*Zurna-HAG specification*, Clocks and resets). ``make final gds``
builds its layout into ``build/final``, and ``make views`` copies its views to
``views/``. This is what changes for you:

.. list-table::
   :header-rows: 1

   * - View or item
     - Release 1.4 against releases 1.1 to 1.3
   * - Register map
     - As releases 1.2 and 1.3: 0x0028 reads the peak of the output stage's
       count, and a write of any value restarts it. Release 1.1 reads 0x0028
       as 0.
   * - Behaviour
     - The merge and the out-of-order flag stay right after the tile time
       moves past 2\ :sup:`39` ticks, as in release 1.3. An assertion of
       ``rst_n`` during a table write never changes another table word,
       because the registers that drive the table macros take the table reset
       synchronously and the macros' pins change only at clock edges, on
       timed paths. In releases 1.1 to 1.3 the reset reached those pins
       through the registers' clear pins, so such a write could go to another
       word. Those registers leave reset at the fourth edge after ``rst_n``
       rises, as the interface has always allowed, and a table access takes
       one more core cycle than in release 1.3.
   * - Outline, pins and pin order
     - Unchanged: ``zurna_hag_pins.csv`` is byte for byte release 1.1's, and
       ``zurna_hag.lef`` differs only in the antenna gate areas of some input
       pins
   * - Timing models
     - New files. The clock insertion of ``clk`` in the slow model is 1.698
       ns early and 2.292 ns late (2.473 ns late in release 1.3, 2.399 ns in
       release 1.1), and the models agree with flat timing within 10.08 ps
   * - SDC of each mode
     - New files. The port budgets of ``clk`` refer to another register at the
       mean clock arrival (``u_reg_file.group_value[3][24]``)
   * - Netlist, GDS and SPEF
     - New files from the new placement and routing
   * - Spare cells
     - 294 sets over the core, as in releases 1.2 and 1.3, placed with the
       logic (*Zurna-HAG floorplan*, Spare cells)

Release 1.3 was laid out at commit 30ff31d and signed off at commit fd3f106
(runs/015), and its views are in ``views/`` of that commit. Release 1.2 was an
ECO on the final layout of release 1.1. Its views are in
``views/release-1.2``, and its layout is built at commit 98935d4 (runs/013,
runs/014).

Views
-----

``make handoff`` builds the views from the final layout into
``build/handoff``. The abstract, the two timing models, the SDC of each mode
and the pin-order file are also committed under ``views/``, and ``make views``
copies them there. The first line of each says which target and script wrote
it. They hold no date, host name or path, so a rebuild from the same layout is
byte for byte the same. The whole sign-off holds the committed views to the
built ones (its ``rebuilt`` check).

.. list-table::
   :header-rows: 1

   * - File
     - Committed
     - Built by
     - Contents
   * - ``zurna_hag.gds``
     - no
     - ``scripts/merge_gds.py`` (``make gds``)
     - The layout, merged with the kit's cell and SRAM layouts
   * - ``zurna_hag.v``
     - no
     - ``flow/final.tcl``
     - Final netlist, Verilog, without supply connections
   * - ``zurna_hag_slow.spef``, ``zurna_hag_fast.spef``
     - no
     - ``flow/views.tcl``
     - Extraction with the kit's rules, capacitance scaled by 1.12 at the slow
       corner and 0.88 at the fast one
   * - ``zurna_hag_slow.lib``, ``zurna_hag_fast.lib``
     - yes
     - ``flow/views.tcl``
     - Timing model in the functional mode at 1.08 V, 125 C and at 1.32 V,
       -40 C, library and cell ``zurna_hag``
   * - ``zurna_hag_func.sdc``, ``zurna_hag_shift.sdc``
     - yes
     - ``flow/views.tcl``
     - The constraints of each mode as plain SDC
   * - ``zurna_hag.lef``
     - yes
     - ``scripts/abstract_lef.py``
     - Abstract of the block
   * - ``zurna_hag_pins.csv``
     - yes
     - ``scripts/pin_order.py``
     - Every signal pin with its edge, order, layer and centre

Each timing model is written in a session of its own, with one corner loaded,
because a model written with several corners loaded takes the slow delays for
the fast corner too. The session reads the final layout, extracts it, writes
the SPEF, and reads a copy of the functional constraints without
``set_driving_cell``, which the model would otherwise count into every arc.
Clocks are propagated, so the clock insertion lies inside the arcs.

The SDC views are written from the constraints of each mode as signed off,
driving cell included. Their port delays name the register nearest the mean
clock arrival as ``-reference_pin``, so you do not need the procedures that
the constraint files source.

Abstract
^^^^^^^^

The abstract is ``CLASS BLOCK`` with ``SIZE 2131.68 BY 3167.64`` and its origin
at the die's lower left corner. It holds 1,445 signal pins, each with its own
rectangle from the final DEF (207 on Metal2, 1,170 on Metal3 and 68 on
Metal4), and the supply pins ``VDD`` (``USE POWER``) and ``VSS`` (``USE
GROUND``) on 47 TopMetal1 straps. Obstructions cover the die on Metal1 to
TopMetal1 and leave each pin open by the layer's minimum spacing, in 2,670
rectangles. TopMetal2 is left free.

Inputs carry ``ANTENNAGATEAREA``, the summed gate area of the cell pins on the
port's net (most are 0.2132 um2, one port buffer each). Outputs carry
``ANTENNADIFFAREA`` 0.7068 um2 of their driving buffer. No port net has a
diode. ``reg_addr[0]`` and ``reg_addr[1]`` reach no cell, because the register
port ignores byte address bits 1:0, so they carry no antenna figure.

Timing models
^^^^^^^^^^^^^

Each input has setup and hold arcs against ``clk`` or ``reg_clk``, with the
clock insertion and the 5% derates of the constraints inside. Each output has
clock-to-output arcs that include the clock insertion but no derate, so your
timer applies its own derate to them as to any cell. The models also hold the
minimum period and pulse width of both clocks.

.. list-table::
   :header-rows: 1

   * - Clock insertion in the model, early / late
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 1.769 / 2.388 ns
     - 0.730 / 0.990 ns
   * - ``reg_clk``
     - 0.569 / 0.591 ns
     - 0.236 / 0.247 ns

The models leave out the exceptions of the constraints. ``rst_n``,
``reg_rst_n``, ``scan_in`` and ``scan_out`` are bounded in the SDC by
``set_max_delay -ignore_clock_latency`` with no hold check, and appear in the
models as plain checks against the clock. Apply the same exceptions at the
top.

Agreement with the layout
^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff-check`` compares the views with the final layout. Each pin of
the abstract must equal the DEF's by name, direction, layer and rectangle, and
the obstructions must equal the die less the pin clearances. Each arc of a
timing model is compared with flat timing of the same port on the routed
design, at the same corner, with the same SPEF and constraints. Flat timing is
taken without clock reconvergence pessimism removal, because a model arc
starts at the ``clk`` pin and can take no credit from the register that the
port budgets refer to. Setup and hold must agree within 1 ps, and clock to
output within 0.5% of the arc. On the final layout of release 1.4 (run of
commit 0157fe9) all 1,447 pins and 1,488 shapes matched, and the largest
differences, model less flat, were (release 1.1's, run of commit 6b65c1d, in
brackets):

.. list-table::
   :header-rows: 1

   * - Arc
     - Arcs
     - Slow
     - Fast
   * - Setup
     - 2,422
     - +0.02 ps (-0.02)
     - -0.02 ps (-0.02)
   * - Hold
     - 2,422
     - -0.02 ps (-0.02)
     - -0.02 ps (+0.01)
   * - Clock to output, late
     - 324
     - +10.08 ps, ``sp_data[7]``, 6.074 ns (+10.67)
     - +3.63 ps (+3.33)
   * - Clock to output, early
     - 324
     - -3.65 ps, ``sp_data[14]``, 3.288 ns (-3.77)
     - -1.70 ps (-1.64)

The model lumps each output's wire into its load, which puts the
clock-to-output arcs up to 0.2% off flat timing. The 66 ports under
exceptions are not compared. In release 1.0 (commit 6c46455, runs/007) the
largest differences were 0.02 ps for setup and hold and 9.10 ps for clock to
output.

Before commit aa8b1b7 the comparison took each port's path of worst slack with
the pessimism removed, and 38 early clock-to-output arcs of the slow model came
up to 77.79 ps before flat timing, the worst at ``sp_data[107]`` (run of
commit 14a0a8d). The models were right. The ``sp_data`` budgets refer to
``u_output.g_queue[0].stored[50]``, and the removal credits a path with the
part of the clock tree that its launching register shares with that register.
The earliest path to ``sp_data[107]`` starts at
``u_output.g_queue[0].stored[107]``, behind the same clock gate, and gains
0.213 ns of credit. The path from ``u_output.g_queue[2].stored[107]`` arrives
75 ps later, but its clock leaves the reference's branch after
``clkbuf_5_2_0_clk`` and gains only 0.136 ns, so its hold slack is 3 ps smaller
and flat timing reported it. Turning the removal off changed the flat path of
58 early arcs of the slow model and of no other arc at either corner. The table
compares the rising early arc of ``sp_data[107]`` at the slow corner term by
term (commit 6b65c1d).

.. list-table::
   :header-rows: 1

   * - Term
     - Model
     - Flat
     - Flat before aa8b1b7
   * - Launching register
     - The earliest of all
     - ``g_queue[0].stored[107]``
     - ``g_queue[2].stored[107]``
   * - Clock source latency and slew at ``clk``
     - 0, ideal edge
     - 0, ideal edge
     - 0, ideal edge
   * - Clock arrival at the register, derated
     - Inside the arc
     - 2.059 ns
     - 2.072 ns
   * - Derate
     - None in the table, 0.95 applied by the timer
     - 0.95 on every cell and net
     - 0.95 on every cell and net
   * - Output load
     - 43.9 fF pin and 20 fF ``set_load``
     - 63.9 fF
     - 63.9 fF
   * - Slew at the port
     - 0.217 ns
     - 0.216 ns
     - 0.216 ns
   * - Clock reconvergence credit
     - None
     - None
     - 0.136 ns
   * - Arc without derate
     - 3.405 ns
     - 3.408 ns
     - 3.487 ns
   * - Arc with the early derate
     - 3.235 ns
     - 3.238 ns
     - 3.313 ns

With the removal turned off the path from ``u_output.g_queue[0].stored[107]``
is reported, and the arc agrees within 3.0 ps. The model gives flat timing of
this arc exactly at 43.9 fF and 360 fF of total load (3.360 and 4.068 ns
without derate), so the remaining 3.0 ps are its linear interpolation between
those two loads.

Supplies
--------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. Its pins are the
TopMetal1 straps of its grid: vertical straps 6.0 um wide over the whole core,
100 um apart for each net with ``VDD`` and ``VSS`` 50 um apart, and one more
``VDD`` strap over each FIFO column. The abstract lists them as 24 ``VDD`` and
22 ``VSS`` shapes. Below them the grid runs on Metal5 over the tables and on
Metal1 rails along the rows, and the macros' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` join ``VDD`` and ``VSS``. The block draws nothing on TopMetal2.

Run the chip's TopMetal2 grid across the block and join it to the TopMetal1
straps by vias where they cross. Keep TopMetal2 spacing over the block by the
kit's rule TM2.bR, since the chip draws all of it there.

The specification allows a static drop of 3% on each rail, from the supply to
the cells. The block's share, from its TopMetal1 pins to its cells with ideal
supplies at those pins, is 0.062% on ``VDD`` (0.75 mV) and 0.101% on ``VSS``
(1.21 mV) at 92.5 mW over the workload window at the typical corner (release
sign-off of 1311f2f, runs/010). Of the 92.5 mW, 71.7 mW is internal, 20.7 mW
switching and 0.04 mW leakage, and the clock network draws 24.0 mW. Release
1.0 drew 156.0 mW, with 0.109% and 0.052% of drop (d5220a9, runs/007). The
rest of the 3% is the chip's, from its bumps through TopMetal2 to the straps.

Clocks
------

``clk`` enters at the middle of the north edge on Metal4, ``reg_clk`` on the
south edge on Metal2 (see the pin-order file for the exact places). Both are
ideal at the pins. The trees inside the block give these insertions (flow
figures on extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk``, latest register
     - 2.750 ns
     - 1.185 ns
   * - ``clk``, mean arrival at the registers
     - 2.416 ns
     - 1.024 ns
   * - ``clk``, SRAM clock pins, latest
     - 2.146 ns
     - 0.925 ns
   * - ``reg_clk``, latest register
     - 0.851 ns
     - 0.366 ns
   * - ``reg_clk``, mean arrival
     - 0.800 ns
     - 0.339 ns

The specification limits the insertion of ``clk`` to 3.0 ns, SRAM pins
included, so that the chain receivers and the framer can be clocked to match.
The registers at the ports lie within 115 ps of the mean arrival at the slow
corner (flow). The SRAM clock pins lead the flops that capture their read data
by 0.361 to 0.516 ns at the slow corner and 0.133 to 0.204 ns at the fast
one.

The two clocks are asynchronous. In shift mode both run at 25 MHz (40 ns)
from their own pins.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. So
they assume that the neighbour's launching and capturing registers are clocked
at that arrival, 2.416 ns after the ``clk`` pin at the slow corner and 1.024 ns
at the fast one. The timing models hold the same budgets as arcs from the
clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``chain_valid``, ``chain_data``
     - ``clk``
     - Input delay 3.1 ns max, 0 min
     - Bounded to 20 ns, no hold check
   * - ``sp_ready``
     - ``clk``
     - Input delay 3.1 ns max, 0 min
     - Bounded to 20 ns, no hold check
   * - ``sp_valid``, ``sp_data``
     - ``clk``
     - Output delay 3.1 ns max, 0 min
     - Bounded to 20 ns, no hold check
   * - ``trig_*``, ``sync_*``
     - ``clk``
     - Input delay 3.9 ns max, 0 min
     - Bounded to 20 ns, no hold check
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - Input delay 20 ns max, 0 min
     - Bounded to 20 ns, no hold check
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - Output delay 20 ns max, 0 min
     - Bounded to 20 ns, no hold check
   * - ``scan_in[0]`` to ``scan_in[30]``, ``scan_out[0]`` to ``scan_out[30]``
     - ``clk``
     - Bounded to 20 ns, no hold check
     - Input and output delay 20 ns max, 0 min
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``reg_clk``
     - Bounded to 20 ns, no hold check
     - Input and output delay 20 ns max, 0 min
   * - ``rst_n``, ``reg_rst_n``
     -
     - Bounded to 7.8125 ns without clock latency, no hold check
     - The same
   * - ``test_mode``, ``scan_en``
     -
     - Held at 0
     - Held at 1

Inputs are timed with an ``sg13g2_buf_2`` driving them and outputs with a load
of 20 fF. Setup uncertainty is 0.23 ns and hold uncertainty 50 ps on both
clocks. In the flow's reports of the final layout (commit c8c8294) the worst
setup slack is +0.131 ns in the functional mode at the slow corner and the
worst hold slack +0.105 ns at the fast corner, with every SRAM input above
+0.12 ns. The release sign-off (1311f2f) reads +0.272 ns and +0.113 ns, the
latter at a merge-node flop, so every SRAM input holds by at least 0.113 ns;
the worst output arc has +1.036 ns of setup and +0.284 ns of hold at their
corners. Release 1.0 read +0.284 ns and +0.085 ns at its release sign-off
(d5220a9), its hold into the SRAM data inputs.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side of the
handshake. Both are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock. Each must stay low for at least
200 ns, with both clocks running. The core leaves reset at the fourth rising
edge of ``clk`` after ``rst_n`` rises, and the register side at the fourth
rising edge of ``reg_clk`` after ``reg_rst_n`` rises. The two resets need no
order, and either may be asserted alone (*Zurna-HAG interface*, Resets). The
calibration tables are not cleared by reset and must be loaded after power-up.

Scan
----

Every flop is a scan flop in one of 32 chains. Chains 0 to 30 hold the
``clk`` registers, 1,008 or 1,009 flops each, and chain 31 the 86 ``reg_clk``
registers. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the pins
of chain i lie under the i-th thirty-second of the south edge, on Metal4. To
shift, set ``test_mode`` = 1 and ``scan_en`` = 1 and run both clocks at
25 MHz. With ``test_mode`` = 1 each internal reset follows its port and every
clock gate is open. ``test_mode`` and ``scan_en`` must be 0 in functional
operation.

Pins
----

``views/zurna_hag_pins.csv`` lists every signal pin with its direction, edge,
order along the edge, layer and centre. Order counts from the left end of the
north and south edges and from the bottom end of the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Ports
   * - West
     - 1,040
     - Metal3
     - ``chain_valid``, ``chain_data``, chain 0 at the north
   * - East
     - 130
     - Metal3
     - ``sp_valid``, ``sp_ready``, ``sp_data``
   * - North
     - 124
     - Metal2, Metal4
     - ``clk``, ``rst_n`` (Metal4), ``sync_*``, ``trig_*``
   * - South
     - 151
     - Metal2, Metal4
     - ``reg_*``, ``reg_clk``, ``reg_rst_n`` (Metal2), ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` (Metal4)

What the chip must add
----------------------

- **Fill.** The block holds no metal or active fill, and the sign-off's DRC
  did not check density. The chip's fill step must cover the block's area on
  every layer, and the chip's density check must include it.
- **TopMetal2.** The chip's grid over the block, with TM2.bR spacing.
- **Supply vias** from TopMetal2 to the block's TopMetal1 straps.
- **Clock balance.** The neighbours of the block's ports clocked at the
  block's mean arrival, as the port budgets assume.
- **Exceptions** on the reset and scan ports, as listed under Timing models.

Open and unchecked
------------------

- Density and fill are not checked, as above.
- DRC and LVS read the SRAM macros as the kit's black boxes.
- Release 1.0's sign-off rtl check rested 90 of 96,606 compare points on
  random simulation; for release 1.1 it proved every compare point
  (1311f2f). The project's own equivalence proof of the final netlist is
  complete.
- Power leaves out glitches, and the IR drop is static.
- Under a burst on every chain at once, the latency bound counts every point
  that leaves ahead of a hit, and hits can be lost as counted reorder drops
  (*Zurna-HAG interface*, Input contract).
- The views were compared with the layout once, by ``make handoff-check``. The
  models were not simulated against the netlist.
