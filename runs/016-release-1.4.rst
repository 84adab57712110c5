Runs 25 to 27: release 1.4, the synchronous table reset
=======================================================

Release 1.4 repairs the table reset of release 1.3 and is laid out anew from
the sources.

Table reset reached the macros through clear pins
-------------------------------------------------

Release 1.3 delayed the assertion of the table reset to a ``clk`` edge, but
the registers that form the table macros' enable, write enable, read enable
and address still took it at their clear pins. Its assertion therefore reached
the macros' pins through the registers' clear arcs, which the sign-off's timer
does not follow, so no check timed those paths. On the layout of release 1.3
(commit 30ff31d) the reset tree and the lane logic brought the assertion to
lane 1's ``A_ADDR[6]`` 3.3 ns after the setup limit of the next edge at the
slow corner. A write that waited for its lane could then go to another word.

A second way was found while the first was mended. ``core_request`` of the
register bridge is cleared by the core reset at once, between edges, and it
loaded the table request, lane, index and data directly. An assertion of
``rst_n`` in the setup window of the edge that loads a table request could
load part of it, such as the request with a mixed index.

Commit 66692e5 makes those registers take the table reset as a synchronous
reset, so its assertion and release are data paths into 229 registers, timed
by the sign-off, and the pins change only at ``clk`` edges. ``core_request``
now reaches the table request only through a ``table_start`` register of its
own. The registers still clear at the third edge after the core reset falls
and run from the fifth edge after ``rst_n`` rises.

Checks
------

``make check-table-reset`` still passes on the RTL, since zero-delay
simulation cannot see the late pins. Its mutant, which took ``table_reset_n``
from ``reset_n``, now survived, because a synchronous reset from ``reset_n``
also moves the pins only at edges. The mutant now also puts the decoder, lane
and request registers back on their clear pins, as release 1.2 had them
(commit 21ad7a2):

.. code-block:: text

   ERROR: 64 pin changes between edges in all
   BENCH FAIL: 64 errors
   RTL: PASS, mutant async_table_reset: killed

``make check-table-reset-timing`` (commit 2d4a767, *Zurna-HAG verification*,
Table pins in reset) times the table reset on the final layout with the clear
arcs turned on, each corner in a session of its own. On the layout of release
1.3 it fails at both corners:

.. code-block:: text

   1. setup from the source to macro pins: 96 paths, worst -3.346 ns, table_reset_stage[1]$_DFF_P_/Q to g_lane[1].u_lane.u_table.u_macro/A_ADDR[6]
   FAIL asynchronous reset path -1.466 ns, rst_n to u_reg_file.table_index[7]$_DFFE_PP_/D
   4. paths from rst_n and reg_rst_n to those pins: 50
   slow corner FAIL, 810 failures
   fast corner FAIL, 50 failures

On the new layout it passes at both corners:

.. code-block:: text

   1. setup from the source to register pins: 229 paths, worst 4.449 ns, table_reset_stage[1]$_DFF_P_/Q to g_lane[2].u_lane.hit_valid$_DFF_P_/D
   1. setup from the source to macro pins: no path
   2. setup to g_lane[0].u_lane.u_table.u_macro: 12 pins, worst 0.670 ns, g_lane[0].u_lane.table_done$_DFF_P_/Q to g_lane[0].u_lane.u_table.u_macro/A_ADDR[1]
   4. paths from rst_n and reg_rst_n to those pins: 0
   slow corner PASS
   2. hold  to g_lane[6].u_lane.u_table.u_macro: 12 pins, worst 0.211 ns, g_lane[6].u_lane.table_wait[3]$_DFFE_PP_/Q to g_lane[6].u_lane.u_table.u_macro/A_ADDR[0]
   fast corner PASS

Start term after its first cycle
--------------------------------

The sign-off's mutant draw depends on the RTL, and on the new RTL it drew two
new survivors. Mutant 107 loads ``table_index`` and ``table_wdata`` in every
cycle but that of ``table_start``, and is equivalent (*Zurna-HAG
verification*, Surviving mutants). Mutant 29 drops the start term of reorder
buffer 3 after the first cycle of holding. Every test so far needed the start
term for one hit only, which leaves in that first cycle. A phase of
``test=limits`` now lets each chain hold on its start term for two hits, with
the window and lateness terms 2\ :sup:`32` ticks back (commit 0157fe9):

.. code-block:: text

   RTL:                     all twelve runs pass, 34.8 s in all
   mutant in buffer 3:      ERROR at edge 53408: point 18461 took 45 cycles, allowed 16 to 20
                            BENCH FAIL: 2 errors in limits
   mutant in all buffers:   BENCH FAIL: 32 errors in limits

Layout
------

``make final gds THREADS=8`` at the sources of commit 2d4a767, with no flow
change. A clean clone built the same final DEF byte for byte in the record
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (30ff31d)
     - Release 1.4 (2d4a767)
   * - Synthesized cells, flops
     - 145,458, 25,782
     - 145,874, 25,783
   * - Cell area with scan flops
     - 2,760,786 um2
     - 2,762,698 um2
   * - Die
     - 2131.68 x 3167.64 um, core at 62.2%
     - the same
   * - Instances in the final DEF
     - 369,144
     - 365,681 of 57 cells, spares and ties included
   * - Spare reach
     - every scan register within 153.8 um of a spare flop
     - within 157.6 um
   * - Setup and hold after global route
     - +0.181 ns, +0.025 ns (fast)
     - +0.129 ns, +0.068 ns (fast)
   * - SRAM clock feeds moved at global route
     - 4
     - 0
   * - Global-route edges over the adjusted capacity
     - 142, all with free tracks
     - 167, all with free tracks
   * - Router violations
     - 0
     - 0
   * - Final flow slack, setup slow and hold fast
     - +0.064 ns, +0.110 ns
     - +0.102 ns, +0.096 ns
   * - SRAM clock lead, slow and fast
     - 0.396 to 0.516 ns, 0.153 to 0.217 ns
     - 0.386 to 0.460 ns, 0.147 to 0.192 ns
   * - Clock insertion, port registers (``clk``, slow)
     - 2.852 ns, within 0.109 ns
     - 2.662 ns, within 0.061 ns

The flow's worst hold path at the fast corner is a scan path in the
functional mode, ``u_output.g_queue[3].stored[44]`` into the scan input of
``u_output.g_queue[0].stored[44]``. The views were rebuilt (commit e728813):
the pin-order file is byte for byte the same, the abstract differs only in
antenna gate areas, and ``handoff-check`` passes.

Runs that failed or were stopped
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What it decided
   * - ``make check-table-reset`` at the synchronous reset, with the old mutant
     - RTL passes, the mutant survives
     - The mutant puts the registers back on their clear pins (21ad7a2)
   * - Sign-off function checks at the synchronous reset, ``-j 6``
     - Lock, design, bench, coverage and mutants pass; survivors 29 and 107
       are new
     - The start-term phase (0157fe9), and the argument for 107
   * - First runs of the table reset timing script on the layout of release
       1.3
     - It found no source, because the database escapes the brackets in
       instance names, and it judged the scan inputs that the source drives
       in its chain
     - Names are compared unescaped, and scan inputs are counted, not judged
   * - ``make check-table-reset-timing`` with the database of release 1.3
       given on the command line
     - Make began to rebuild the routed stage beside the running flow, and
       was stopped after 3 s; the flow's routing stage was started again
     - The release 1.3 results come from the script run directly
   * - A whole sign-off of e728813 in a clean clone, without ``--record``
     - Stopped in the clock tree stage when the start-term phase was ready
     - The record run went to 0157fe9. The stop also ended the first
       extra-rules run, started in the same process group, after about five
       minutes; it was started again in a group of its own.

Record run (run 26)
-------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` in a clean
clone of 0157fe9 beside the locked limits built the layout from the clock tree
stage on and signed it off in 52 minutes. Its final DEF is byte for byte that
of run 25. It wrote the ``zurna_hag`` rows of ``runs/signoff.csv``, committed
in 9608c53.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  lvs          11 of 11 items passed, 1493 s
   PASS  gatesim      24 of 24 items passed, 1495 s
   PASS  mutants      2 of 2 items passed, 1756 s
   SIGNOFF PASS zurna_hag: 31 passed; not applicable: frozen, levels, record
   check-table-reset-timing: PASS
   own checks failed: none

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1311f2f)
     - Release 1.3 (39fc3ed)
     - Release 1.4 (0157fe9)
   * - Setup, functional, slow
     - +0.272 ns
     - +0.148 ns
     - +0.270 ns
   * - Hold, fast
     - +0.113 ns
     - +0.125 ns
     - +0.113 ns
   * - Shift setup, slow
     - +1.688 ns
     - +1.988 ns
     - +1.378 ns
   * - Port skew (``clk``), clock slew
     - 110 ps, 84 ps
     - 110 ps, 85.7 ps
     - 98 ps, 94.4 ps
   * - Power
     - 92.5 mW
     - 95.2 mW (clock network 26.2)
     - 95.2 mW (clock network 26.4)
   * - IR drop, ``VDD`` and ``VSS``
     - 0.062%, 0.101%
     - 0.063%, 0.0755%
     - 0.058%, 0.0758%
   * - Synthesized cells (sign-off)
     - 144,858
     - 145,446
     - 145,862
   * - Wire length
     - 10.55 m
     - 10.72 m
     - 10.56 m
   * - Coverage, lines and branches
     - 100%, 98.5%
     - 100%, 98.2%
     - 100%, 98.2%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20

The figures other than the recorded ones are those of the release run, which
read the same layout. Setup is back to release 1.1's margin. Why the
placement of release 1.3 had slowed the counter reads through the register
file's read multiplexer was not looked into. The survivors are
1, 16, 25, 100, 107 and 109 (*Zurna-HAG verification*, Surviving mutants).

Release run (run 27)
--------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`` in the same
clone at 9608c53, on the same layout, took 35 minutes. Every recorded figure
equals the record run's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zurna_hag: 32 passed; not applicable: frozen, levels
   own checks failed: none

CI
--

A clean clone of 079f9be ran ``.ci/run`` with an empty HOME on this machine,
beside the kit's extra DRC rules on two cores. CI now also runs the table
reset timing check on the final layout. The final DEF and the synthesized
netlist are byte for byte those of the record and release runs.

.. code-block:: text

   22:40:50 passed  table reset timing in 14 s
   22:42:04 passed  signoff function in 506 s
   22:44:58 passed  signoff early in 647 s
   22:57:01 passed  signoff layout in 985 s
   22:57:01 memory: 35.9 GB available at the start, 19.6 GB at least, 14.8 GB in CI at most
   ci: 21 passed, 0 failed

It took 23 minutes.

The kit's extra DRC rules
-------------------------

``make signoff-extra-rules SIGNOFF_FLAGS="-j 2"`` ran at e728813 in the
checkout that built the layout of run 25, on its GDS (SHA-256
3deb45eb3df6eca1), beside the record run, the release run and CI, with a
raised OOM score. The GDS that the sign-off read in the clean clone (SHA-256
8068e7362a9dd0db) is the same layout: the two files differ in 2,388 bytes,
all of them in the time fields of the BGNLIB and BGNSTR records, and their
22,331,015 records are otherwise equal. The GDS merge writes the time of its
run there. It took 9,331 s (156 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9331 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules, and the four marker databases hold 0 items.
