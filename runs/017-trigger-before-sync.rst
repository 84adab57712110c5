Runs 28 and 29: a trigger before the first sync after a core reset
===================================================================

Release 1.4's design and layout are unchanged. Its testbench gains two phases
in ``test=limits``, and the release is signed off again with them.

A fault that no test reached
----------------------------

A core reset clears ``now_epoch``, the epoch of the newest sync time, and its
valid bit ``now_valid`` in ``zurna_hag``, and until the next sync no kept time
expires (*Zurna-HAG interface*, Kept times). A copy of the RTL with
``now_valid <= 1'b0;`` removed from the reset branch (line 164 of
``rtl/zurna_hag.sv``) passed all twelve runs of the bench in Verilator at
commit c8d07d4. With that fault the valid bit stays high through a core reset,
so a trigger sampled before the next sync expires at once against epoch 0 when
its epoch is 9 to 14. No test sent a trigger between a core reset and the next
sync. The other kept times cannot show it: the same reset clears them, and
they are set again only from hits that are not time-faulted, which need a
sync that also sets the valid bit.

The test
--------

Two phases at the end of ``test=limits`` (commit 80cff50) each start from a
core reset, send one trigger, sync every chain 30 cycles later in the
trigger's epoch, and send one hit on each chain 44 to 59 ticks after the
trigger. Every point must pair with the trigger, with drift and depth 44 to 59
and no flag. The triggers lie in epochs 14 and 9, 2 and 7 epochs before epoch
0. The counters are read before the first phase's reset, so the counts of the
start-term phase are still checked. The case grows by 32 points and 327
cycles, to 18,543 points and 38,165 cycles. The other eleven cases regenerate
byte for byte, and ``signoff run --only lock`` passes.

.. code-block:: text

   RTL, make bench-verilator:             12 of 12 runs pass
   RTL, bench-fourstate, bench-random:    test=limits passes in four states and from start states 1 to 3
   fault, the commit before's cases:      12 of 12 runs pass
   fault, test=limits with the phases:    ERROR at edge 62689: point 18511 is 400000000000000004402fe40000002c,
                                              expected 00000002c00002c004402fe40000002c
                                          BENCH FAIL: 32 errors in limits

Every point of both phases comes out flagged ``no_trigger`` with drift and
depth 0. ``test=limits`` took 6.4 to 7.6 s alone with the phases and 5.6 to
6.5 s without, in three runs each on this machine, where the load of the
other runs moved each figure by about a second.

Record run (run 28)
-------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` in a clean
clone of 80cff50 beside the locked limits built the layout from synthesis on
and signed it off in 78 minutes (4,650 s). This is a new machine, so no build
of release 1.4 was here to compare with. The rebuilt views are those of
``views/`` (the sign-off's rebuilt check: the LEF, the pin-order file and
both SDC files equal, 0 entries of either timing view differ), and the 19
figures that it wrote into ``runs/signoff.csv`` equal those of run 26, so
the file is unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 422 s
   PASS  slack        39 of 39 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 1890 s
   PASS  mutants      2 of 2 items passed, 2146 s
   SIGNOFF PASS zurna_hag: 31 passed; not applicable: frozen, levels, record
   own checks failed: none

- The flow's own reports of the new build give the figures of run 25: 167
  global-route edges over their adjusted capacity, all with free tracks, 0
  router violations, setup +0.102 ns (slow), hold +0.096 ns (fast) and a
  design area of 4,369,860 um2.
- Setup +0.270 ns (slow), hold +0.113 ns (fast), power 95.2 mW (clock network
  26.4), IR drop 0.0758% at most, wire length 10.56 m, 145,862 synthesized
  cells, 186,372 placed cells, router violations 0: as run 26.
- Coverage 100% of lines and 98.2% of branches (276 of 281). Mutants 27 of
  30 and 17 of 20 in control logic, with the survivors of run 26: 1, 16, 25,
  100, 107 and 109.
- The twelve runs took 38.9 s of simulation in the bench check, against 33.6
  s in run 26 on the earlier machine, and under the guidance of 40 s.
- Own checks: every one passed, the table reset timing check at both corners
  included.

Release run (run 29)
--------------------

``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS="--release -j 8"`` in the same
clone at bc7870f, on the same layout, which no stage rebuilt. Every recorded
figure equals the record run's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  gatesim      24 of 24 items passed, 1930 s
   PASS  mutants      2 of 2 items passed, 2205 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zurna_hag: 32 passed; not applicable: frozen, levels
   own checks failed: none

The twelve runs took 29.7 s of simulation in this run's bench check, against
38.9 s in run 28 on the same cases and RTL; the figure moves with the load
that the own checks beside it put on the machine. The mutant draw caught 27 of
30 and 17 of 20 with the same six survivors. The run took 50 minutes (2,973
s), and every own check passed, the table reset timing check at both corners
included.

Not run
-------

The kit's extra DRC rules were not run again. They read the GDS, and this
work changes only the testbench and its cases; the sign-off's DRC and LVS
with the main rules ran in both runs above.

CI
--

A clean clone of 7b22ceb ran ``.ci/run`` with an empty HOME on this machine,
with nothing else running. Its final DEF and synthesized netlist are byte for
byte those of the record and release runs.

.. code-block:: text

   08:10:39 passed  flow in 502 s
   08:12:40 passed  signoff function in 671 s
   08:17:00 passed  signoff early in 883 s
   08:31:47 passed  signoff layout in 1268 s
   08:31:47 memory: 46.4 GB available at the start, 31.6 GB at least, 15.1 GB in CI at most
   ci: 21 passed, 0 failed

It took 30 minutes and 19 s (1,819 s), 19 s over CI's aim of 30 minutes,
against 23 minutes for the same steps on the earlier machine (runs/016). The
function checks alone took 671 s here against 506 s there. Why this machine
is slower was not looked into.
