Runs 15 and 16: CI with its steps side by side
==============================================

CI builds Zurna-HAG from a clean clone through GDS, runs the project's own
checks on the final layout, and runs the sign-off's function, early and
layout checks. The script ``.ci/run`` ran its 16 steps one after another and
took 77 minutes. It now starts every step in the background once the files it
reads are built, and keeps each step's output in ``build/ci/STEP.log``. The
verdict and time of a step are printed when it ends, with the end of its log
if it failed. The run closes with the failed steps and the line
``ci: N passed, M failed``, and exits 1 on any failure. A step fails that
cannot run: a missing make target, a crash, a time-out (every step is stopped
115 minutes after the start) or a failed step that it needs.

Schedule
--------

Each shared input is built by one make process before the group that reads
it starts, so that two make processes never build the same target. The checks
beside the flow run under ``nice``, because the flow is on the path that sets
the run's length. ``SIGNOFF_JOBS=N`` holds a sign-off target to N cores. Without
it the sign-off takes every core of the machine.

.. list-table::
   :header-rows: 1

   * - Group
     - Starts
     - Steps, with threads or sign-off cores
   * - Sources
     - at once
     - signoff function (4), peak signoff function (3), counter
       saturation, merge node against release 1.0, antenna check on its test
       layout
   * - Placement
     - at once
     - ``make place`` (8), which also builds the library and the netlist
   * - Flow
     - after placement
     - ``make final gds`` (8), beside the floorplan check and signoff early
       (2), which read only the placed DEF
   * - Final layout
     - after the flow
     - cell list, equivalence (3), scan shift (3), reset from unknown (3),
       TopMetal2 spacing, clock trees, hand-off views (3), signoff layout (4)
       and peak flow (8)
   * - ECO layout
     - after peak flow
     - peak cell list, peak equivalence (3), peak scan shift (3), peak
       signoff layout (4)

Stamps
------

Make processes side by side also met at the stage stamps. Every make call
wrote ``build/stamps/STAGE.sum.new`` for each stage below its target, and
renamed it over the stamp where it differed. A second call could then rename
a half-written file and build the stage again. Twelve ``make -s lib`` calls
at once on a built library, repeated three times with the rule of 316bedf,
built the library again in 12, 12 and 10 of the 12 calls, and 0, 2 and 2
calls failed with lines such as these:

.. code-block:: text

   mv: cannot stat 'build/stamps/lib.sum.new': No such file or directory
   derive_library: FAIL: [Errno 2] No such file or directory: 'build/lib/approved_typ.lib'

Commit 6a11de0 writes the new stamp to a file named after the make process
and renames that one. The same test then printed nothing and built nothing.

Times
-----

Both runs were made as CI runs them, in a clean clone with an empty HOME.
Run 15 ran commit cd10060, and run 16 ran commit 5249143, which adds the
memory sampler of the run's own processes and ``nice`` for the steps beside
the flow. The column before is the serial script on a clean checkout of
f1ceb52. Times are in seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (f1ceb52)
     - Run 15 (cd10060)
     - Run 16 (5249143)
   * - signoff function
     - 278
     - 1,004
     - 1,910
   * - counter saturation
     - 30
     - 494
     - 892
   * - merge node against release 1.0
     - not in CI
     - 4
     - 4
   * - antenna check on its test layout
     - 4
     - 6
     - 6
   * - placement
     - in the flow
     - 98
     - 78
   * - flow
     - 728
     - 1,082
     - 989
   * - floorplan check
     - 8
     - 13
     - 16
   * - signoff early
     - 1,118
     - 1,510
     - 2,372
   * - cell list
     - 5
     - 7
     - 7
   * - equivalence
     - 77
     - 106
     - 123
   * - scan shift
     - 11
     - 14
     - 18
   * - reset from unknown
     - 1
     - 2
     - 4
   * - TopMetal2 spacing
     - 15
     - 21
     - 25
   * - clock trees
     - 0
     - 0
     - 0, failed
   * - hand-off views
     - 74
     - 135
     - 170
   * - signoff layout
     - 2,262
     - 1,890
     - 2,399
   * - Sum of the steps
     - 4,611
     - 6,386
     - 9,013
   * - Wall time
     - 4,612 (76 min 52 s)
     - 3,071 (51 min 11 s)
     - 3,466 (57 min 46 s)
   * - Result
     - 16 passed
     - 18 passed, 6 failed
     - 17 passed, 7 failed

The wall time equals placement, flow and signoff layout in a row, to within
a second in both runs. The layout sign-off spends nearly all of its time in
its ``routing`` check (2,386 of 2,399 s in run 16), which runs the router's
rule checker on four cores, one strip of the layout after another. No order
of the steps brings the run to 30 minutes. Only a shorter routing check
could.

The steps beside the flow took longer than alone, because they had 2 to 4
cores and low priority, and they still ended 16 minutes or more before the
layout sign-off. Other engineers' runs shared the machine in both runs, among
them another sign-off with ``-j 8`` during run 16, whose load stood at 17 to
27 on 15 cores while the flow ran. Run 16 had the flow 93 s shorter and the
layout sign-off 509 s longer than run 15. Neither difference can be told
apart from that load.

Memory
------

``.ci/run`` writes the available memory, the resident memory of its own
processes (summed over the whole tree) and the load to
``build/ci/memory.log`` every 10 s. Run 16's processes held 15.7 GB at most,
in the layout sign-off, and 3 to 9 GB while the flow ran.

.. code-block:: text

   21:01:00 2862 MB available, 16069 MB in CI (openroad.bin 12022, python3 3694, yosys-abc 317), load 17.32
   21:12:03 1105 MB available, 10917 MB in CI (openroad.bin 7551, python3 3347, run 6), load 12.29

The machine's available memory fell to 1.1 GB in run 16, while the run's
own processes held 10.9 GB and other runs most of the rest. It fell to 0.9 GB
in run 15, which sampled only the available memory, so its own share there is
not known.

What failed or was not measured
-------------------------------

The steps of release 1.2 failed in both runs, because their make targets
do not exist yet. ``peak signoff function`` and ``peak flow`` ended at once:

.. code-block:: text

   make: *** No rule to make target 'peak-flow'.  Stop.

The four checks of the ECO layout were then not run. Their times and memory
are not measured. With them, the path that sets the run's length becomes
placement, flow, peak flow and peak signoff layout. At the times above, with
20 to 30 minutes for peak flow, that is about 80 minutes, inside the
115-minute stop of the steps. The two layout sign-offs will then run at the
same time, beside peak flow, and their memory together is not known.

In run 16 the clock tree check failed on the SRAM clock lead of two table
macros:

.. code-block:: text

   check_clocks: FAIL func slow g_lane[5].u_lane.u_table.u_macro/A_CLK: lead 0.313 ns outside 0.35 to 0.55
   check_clocks: FAIL func slow g_lane[7].u_lane.u_table.u_macro/A_CLK: lead 0.325 ns outside 0.35 to 0.55

Its synthesis had built another netlist than that of release 1.1, from the
same stamp of inputs and command: 144,479 cells against 144,870. Of the
stages that synthesis keeps, ``adders.v`` is the first that differs, in the
compares of the reorder buffers. Every later stage of that layout differs, and
its layout sign-off still passed (setup +0.272 ns, hold +0.108 ns). Run 15
built the layout of release 1.1, whose clock report it matches line for line.
Five more syntheses of 5249143 all gave the netlist of release 1.1: one alone
in the clone of run 16 with an empty HOME, one in the work tree, and three
beside the function checks and the counter saturation test. The cause was not
found.

Run with the ECO steps
----------------------

A clean clone of ca6a8ac, with the ECO targets in place, ran ``.ci/run`` with
an empty HOME beside the release sign-off of release 1.2, so its times are
those of a loaded machine. Every step of the flow and of the ECO that ended
passed, and both layouts came out byte for byte those of the release build:

.. code-block:: text

   22:27:36 passed  flow in 1163 s
   22:31:06 passed  hand-off views in 210 s
   22:34:56 passed  peak flow in 440 s
   22:35:30 passed  peak scan shift in 34 s
   22:37:53 passed  peak equivalence in 177 s

The peak flow takes 7 minutes, not the 20 to 30 of the estimate, so the path
that sets the run's length stays placement, flow and the layout sign-offs.
The machine's swap then filled, with the two layout sign-offs of this run,
both function checks and the release sign-off all at once, and the run was
stopped after 60 minutes. By then the ECO's layout sign-off had passed size,
placement, grid, antenna and frozen (926 s). The function checks, the early
sign-off and the slack and routing checks of both layouts did not end in this
run. They passed on the same layouts and sources in the record run of
release 1.2 (runs/014) and in runs 15 and 16. Whole runs with the ECO steps
follow.

Whole run with the ECO steps
----------------------------

The project's CI ran ``.ci/run`` on a clean checkout of bbb474b, which has
every step of the run above, and passed in 3,358 s (56 minutes), against the
limit of 120 minutes and the aim of 30. The CI machine gives the total only;
the step times of that run are not on record.

A clean clone of 685f8ce ran ``.ci/run`` on this machine with an empty HOME,
with nothing else running but the last rule deck of the extra-rules DRC of
release 1.2 on one core, for its first 23 minutes. It passed all 24 steps in
3,982 s (66 minutes), and both layouts and the netlist came out byte for byte
those of the release build. Its own processes held 31.1 GB at most, and the
machine's available memory fell to 15.9 GB.

.. code-block:: text

   04:22:27 passed  packages in 0 s
   04:22:27 passed  tools in 0 s
   04:22:32 passed  merge node against release 1.0 in 5 s
   04:22:33 passed  antenna check on its test layout in 6 s
   04:24:15 passed  placement in 108 s
   04:24:29 passed  floorplan check in 14 s
   04:31:00 passed  counter saturation in 513 s
   04:37:24 passed  flow in 789 s
   04:37:24 passed  clock trees in 0 s
   04:37:27 passed  reset from unknown in 3 s
   04:37:31 passed  cell list in 7 s
   04:37:38 passed  scan shift in 14 s
   04:37:39 passed  TopMetal2 spacing in 15 s
   04:38:16 passed  signoff function in 949 s
   04:39:11 passed  equivalence in 107 s
   04:39:47 passed  hand-off views in 143 s
   04:42:32 passed  peak signoff function in 1205 s
   04:42:43 passed  peak flow in 319 s
   04:42:58 passed  peak cell list in 15 s
   04:43:07 passed  peak scan shift in 24 s
   04:44:32 passed  peak equivalence in 109 s
   04:49:04 passed  signoff early in 1489 s
   05:13:30 passed  signoff layout in 2166 s
   05:28:48 passed  peak signoff layout in 2765 s
   05:28:48 memory: 35.0 GB available at the start, 15.9 GB at least, 31.1 GB in CI at most
   ci: 24 passed, 0 failed

The path that sets the run's length is placement (2 minutes), flow (13),
peak flow (5) and the ECO's layout sign-off (46), which runs beside release
1.1's layout sign-off (36) and the early sign-off (25). The two layout
sign-offs are most of the run; they are the steps to shorten if CI is to
come nearer the aim of 30 minutes.

Synthesis, seven more times
---------------------------

The netlist that run 16 synthesized differs from release 1.1's, and the cause
is still not known. At 58d18fa the synthesis of release 1.1's sources ran
seven more times, each with 4 threads, into folders of its own, beside the
extra-rules DRC of release 1.2: two side by side in the release clone, three
side by side from the work tree, the release clone and the release clone with
an empty HOME, and two each held to a single core, which starves its 4 threads
as a loaded machine does. Each took about 30 s and 0.85 GB when not held to a
core, and all seven netlists are byte for byte the netlist of release 1.1
(144,870 cells). Neither the checkout's path, HOME nor a starved core changes
it.
