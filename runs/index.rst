Runs
====

Each row is one run of the flow on the commit named. Timing is setup at the
slow corner (1.08 V, 125 C) in the functional mode with 5% derates and
0.23 ns uncertainty. Placement rows use placement parasitics and ideal
clocks, so hold is not judged there. Rows from the clock tree on use extracted
parasitics and give hold at the fast corner. Area is the design area of the
flow's report: standard cells with scan flops, and on rows from the clock tree
on also the twelve macros; fill is excluded. Overflow counts global-route edges
over their adjusted capacity, none over the real track count. DRC counts the
router's own rule markers.

``signoff.csv`` holds the sign-off's figures of run 12, release 1.1's record.
The sign-off writes it (``make -k -j2 signoff SIGNOFF_FLAGS=--record``); it is
not edited by hand. Run 13, the release run of release 1.1, was judged against
it and matched in all 21 figures. Release 1.0's record (run 8, judged by run
9) is the file of commit d5220a9.

Run 14 changed no layout and has no row: it added a test for the
reorder bound's pushed term, which killed mutant 22 (runs/011). Runs 15 and
16 timed CI with its steps side by side (runs/012) and have no row either,
nor has the CI run of ca6a8ac with the ECO steps, stopped after 60 minutes
when the swap filled, nor the CI runs of bbb474b and 685f8ce, which passed in 56 and 66 minutes
(runs/012), nor the seven syntheses of 685f8ce that all gave the release
netlist (runs/012). The kit's extra DRC rules on the GDS of release 1.2 ran
at 58d18fa on the layout of run 17: 862 rules, 0 markers (runs/014).
From run 17 to run 20, the rows are those of release 1.2, the ECO on the
layout of release 1.1. Its figures were held to the ``zurna_hag-peak`` rows
of ``signoff.csv``, which run 18 wrote. From run 21 on, the rows are those of
release 1.3, laid out from the sources (runs/015); run 23 wrote the
``zurna_hag`` rows of ``signoff.csv`` that it is held to. The kit's extra DRC
rules on its GDS ran at af532de (862 rules, 0 markers), and CI at 95fcda1
passed 20 of 20 steps in 22 minutes; neither has a row (runs/015). From run
25 on, the rows are those of release 1.4, the synchronous table reset
(runs/016); run 26 wrote the ``zurna_hag`` rows of ``signoff.csv`` that run
27 was held to. Its extra DRC rules and CI have no row (runs/016). Runs 28
and 29 sign release 1.4 off again with two more phases in ``test=limits``,
on its layout built anew in a clean clone; run 28 wrote the same 19 figures,
so ``signoff.csv`` is unchanged (runs/017).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 88f1a2a, D = 12
     - synthesis
     - 235,256
     - +0.12 (estimate)
     -
     -
     -
     -
     - 3,847,890 (before scan)
     - First synthesis and reorder depth
   * - 2
     - 8d9aca6
     - placement
     - 161,274
     - -1.37
     - -15.83
     - not judged
     -
     -
     - 3,200,505
     - First placement
   * - 3
     - 455a0fb
     - placement
     - 162,367
     - -0.28
     - -1.15
     - not judged
     -
     -
     - 3,236,084
     - First placement
   * - 4
     - 061f858
     - GDS
     - 162,322
     - -0.033
     - -0.033
     - met
     - 16
     - 0
     - 4,767,016
     - Clock tree and routing; First whole sign-off
   * - 5
     - 5661175
     - GDS
     - 162,322
     - +0.255
     - 0
     - +0.100
     - 13
     - 0
     - 4,783,028
     - Clock tree and routing; Second whole sign-off
   * - 6
     - 6eba49e
     - GDS
     - 162,322
     - +0.040
     - 0
     - +0.107
     - 17
     - 0
     - 4,809,649
     - Second whole sign-off; third whole sign-off (DRC pass, stopped in LVS)
   * - 7
     - a9c89c2
     - GDS
     - 162,322
     - +0.202
     - 0
     - +0.099
     - 12
     - 0
     - 4,833,795
     - Third whole sign-off (stopped, out of memory)
   * - 8
     - d8b5fa6
     - GDS
     - 162,322
     - +0.202
     - 0
     - +0.072
     - 12
     - 0
     - 4,833,853
     - Third whole sign-off: SIGNOFF PASS
   * - 9
     - d5220a9
     - GDS
     - 162,322
     - +0.202
     - 0
     - +0.072
     - 12
     - 0
     - 4,833,853
     - Closing sign-off and release 1.0: SIGNOFF PASS with the release bars;
       the kit's extra DRC rules on the same layout, 0 markers; the contention
       run, which failed the first wording of the latency bound (112 points
       over) and passes the corrected one
   * - 10
     - 9647159 (RTL), c8c8294 (flow)
     - GDS
     - 144,858
     - +0.131
     - 0
     - +0.105
     - 104
     - 0
     - 4,318,007
     - Area recovery for release 1.1 (runs/008): 2,748,747 um2 of cells
       with scan flops, 16.0% below release 1.0; SRAM inputs above 0.12 ns
       of hold after the ECO
   * - 11
     - 1e7da06
     - sign-off
     - 144,925
     - +0.231 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 40
     - 0
     -
     - First whole sign-off of a release 1.1 layout (runs/009): 30 checks
       passed, ``rtl`` failed on queue arrays that gated clocks write, fixed
       in 58c2e44; the layout changed afterwards
   * - 12
     - 14a0a8d (layout of c8c8294)
     - sign-off
     - 144,858
     - +0.272 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 104
     - 0
     -
     - Record run of release 1.1 (runs/010): SIGNOFF PASS, 31 checks,
       ``runs/signoff.csv`` written; 92.5 mW, IR drop 0.101%
   * - 13
     - 1311f2f (layout of c8c8294)
     - sign-off
     - 144,858
     - +0.272 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 104
     - 0
     -
     - Release run of release 1.1 (runs/010): SIGNOFF PASS with the release
       bars, 32 checks, record 21 of 21
   * - 17
     - 66b2063 (ECO on the layout of c8c8294)
     - ECO, fill
     - 144,656
     - +0.122 (flow)
     - 0
     - +0.105 (flow)
     - not measured
     - 0
     -
     - The output_peak ECO of release 1.2 (runs/013): 4,387 cells added, 178
       removed, 0 moved; setup -1.386 ns before one repair round
   * - 18
     - cc14472 (ECO layout of run 17)
     - sign-off
     - 144,656
     - +0.261 (sign-off)
     - 0
     - +0.113 (sign-off)
     - not measured
     - 0
     -
     - Record run of release 1.2 (runs/014): SIGNOFF PASS, 32 checks, frozen
       and goals judged, ``zurna_hag-peak`` rows of ``signoff.csv`` written;
       92.6 mW
   * - 19
     - 98935d4 (ECO layout of run 17)
     - sign-off
     - 144,656
     - +0.261 (sign-off)
     - 0
     - +0.113 (sign-off)
     - not measured
     - 0
     -
     - Release run of release 1.2 (runs/014): SIGNOFF PASS with the release
       bars, 33 checks, record 21 of 21
   * - 20
     - 8cbf7a2 (layout of c8c8294)
     - sign-off
     - 144,858
     - +0.272 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 104
     - 0
     -
     - Release run of release 1.1 under the lock with its own outline as the
       die goal (runs/014): SIGNOFF PASS, 32 checks, record 21 of 21
   * - 21
     - 18e1c78
     - final
     - 145,458
     - +0.068
     - 0
     - +0.097
     - 152
     - 0
     - 4,408,043
     - First layout of release 1.3 (runs/015): the die grew to 2134.56 x
       3171.42 um and the SRAM clock lead of table lane 1 ended at 0.338 ns
   * - 22
     - 30ff31d
     - final
     - 145,458
     - +0.064
     - 0
     - +0.110
     - 142
     - 0
     - 4,387,413
     - Layout of release 1.3 in the outline of release 1.1, four SRAM clock
       feeds moved at global route (runs/015)
   * - 23
     - 39fc3ed (layout of run 22)
     - sign-off
     - 145,446
     - +0.148 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 142
     - 0
     -
     - Record run of release 1.3 (runs/015): SIGNOFF PASS, 31 checks,
       ``zurna_hag`` rows of ``signoff.csv`` written; own checks failed: none;
       95.2 mW
   * - 24
     - fd3f106 (layout of run 22)
     - sign-off
     - 145,446
     - +0.148 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 142
     - 0
     -
     - Release run of release 1.3 (runs/015): SIGNOFF PASS with the release
       bars, 32 checks, record 21 of 21; own checks failed: none
   * - 25
     - 2d4a767
     - final
     - 145,874
     - +0.102
     - 0
     - +0.096
     - 167
     - 0
     - 4,369,860
     - Layout of release 1.4, the synchronous table reset, no SRAM clock
       feed moved (runs/016)
   * - 26
     - 0157fe9 (layout of run 25)
     - sign-off
     - 145,862
     - +0.270 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 167
     - 0
     -
     - Record run of release 1.4 (runs/016): SIGNOFF PASS, 31 checks,
       ``zurna_hag`` rows of ``signoff.csv`` written; own checks failed: none;
       95.2 mW
   * - 27
     - 9608c53 (layout of run 25)
     - sign-off
     - 145,862
     - +0.270 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 167
     - 0
     -
     - Release run of release 1.4 (runs/016): SIGNOFF PASS with the release
       bars, 32 checks, record 21 of 21; own checks failed: none
   * - 28
     - 80cff50 (layout of run 25, built anew)
     - sign-off
     - 145,862
     - +0.270 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 167
     - 0
     - 4,369,860
     - Record run of release 1.4 with the trigger phases of ``test=limits``
       (runs/017): SIGNOFF PASS, 31 checks, the same 19 figures as run 26;
       own checks failed: none
   * - 29
     - bc7870f (layout of run 28)
     - sign-off
     - 145,862
     - +0.270 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 167
     - 0
     -
     - Release run of release 1.4 with the trigger phases (runs/017): SIGNOFF
       PASS with the release bars, 32 checks, record 21 of 21; own checks
       failed: none
