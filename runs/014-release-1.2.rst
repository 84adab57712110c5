Runs 18 to 20: sign-off of release 1.2, and of 1.1 again
========================================================

Release 1.2 is the ECO layout of runs/013, signed off with its own
configuration, ``signoff/zurna_hag_peak.toml``. It includes the locked limits
unchanged and adds the ``[frozen]`` table against the final DEF of release
1.1, the goals of the ECO, and the views of ``views/release-1.2``. Each run
below was made in a clean clone of the commit named, beside the locked
limits, with the build folder holding the layouts that ``make peak-flow``
had built, so no stage ran again.

Record run (run 18)
-------------------

``make -k -j2 signoff-1.2 THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` at
cc14472 took 90 minutes and at most 18.3 GB in one process. It wrote the
``zurna_hag-peak`` rows of ``runs/signoff.csv``, committed in 98935d4.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 1522 s
   PASS  slack        39 of 39 items passed, 1358 s
   PASS  routing      6 of 6 items passed, 4601 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 18 s
   SIGNOFF PASS zurna_hag-peak: 32 passed; not applicable: levels, record
   own checks of the ECO layout failed: none

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1311f2f)
     - Release 1.2 (cc14472)
   * - Setup, functional, slow
     - +0.272 ns
     - +0.261 ns
   * - Hold, fast
     - +0.113 ns
     - +0.113 ns
   * - Shift, setup at slow
     - +1.688 ns
     - +1.675 ns
   * - Port skew, ``clk``
     - 110 ps
     - 115 ps
   * - Clock slew, typical
     - 84 ps
     - 98.6 ps, at ``u_reg_file.output_peak[3]``
   * - Power, workload window
     - 92.5 mW
     - 92.6 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.062%, 0.101%
     - 0.063%, 0.1005%
   * - Synthesized cells
     - 144,858
     - 144,656
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20

The worst clock slew is at a register of the ECO, whose leaf is a copy of a
``sg13g2_buf_2`` leaf buffer that drives 8 registers over a longer wire than
its model. It is within the limit of 150 ps. Setup lost 11 ps to the
longer wires of the old paths that the ECO routed again. Synthesis of the
patched copy gave 202 cells fewer than that of release 1.1, from the same
script, though only the register file changed. Its netlist is the reference
of ``equiv``, which proved the ECO layout equal to it.

The survivors of the mutants are those of release 1.1 but 22, which the push
ladder of ``test=limits`` kills (runs/011): 1 and 109 (killed by the counter
saturation check), and 16, 26 and 101 (argued equivalent).

Release run (run 19)
--------------------

``make -k -j2 signoff-1.2 THREADS=4 SIGNOFF_FLAGS="--release -j 8"`` at
98935d4 took 100 minutes, for its first hour beside a CI run of the same
layouts (runs/012), which filled the swap. Every figure lay within 2% of the
record (record 21 of 21).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 1882 s
   PASS  goals        8 of 8 items passed, 0 s
   own checks of the ECO layout failed: none
   PASS  faults       1 of 1 items passed, 18 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zurna_hag-peak: 33 passed; not applicable: levels

The goals of the ECO passed as in the record run: cells moved 0, cells added
4,387 of at most 4,588, cells removed 178 of at most 178, nets routed again
2,915 of at most 3,450.

Release 1.1 at the new die goal (run 20)
----------------------------------------

The lock now holds release 1.1's outline as the die goal, 6,752,395 um2.
``signoff run signoff/zurna_hag.toml --only lock,size,placement,goals`` at
8cbf7a2, on the layout of c8c8294, passed the lock (3 of 3), size and
placement, and the die goal:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    3 of 3 items passed, 72 s
   die_area_um2: 6.7524e+06 (at most 6.7524e+06)

The three bench goals of that run had no bench to read, and reported so as
errors. The whole release run of release 1.1 followed run 19, with
``make -k -j2 signoff-1.1 THREADS=4 SIGNOFF_FLAGS="--release -j 8"`` at
8cbf7a2 in a clean clone, on the layout of c8c8294, and took 82 minutes:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zurna_hag: 32 passed; not applicable: frozen, levels
   own checks failed: none

Its own checks included the view comparison without the 100 ps allowance for
early arcs, which passed.

The kit's extra DRC rules
-------------------------

``make peak-signoff-extra-rules`` at 58d18fa ran the kit's DRC with its extra
rules on the GDS of the ECO layout, in a run of its own, with no whole
sign-off beside it. It reads the GDS through a copy of
``signoff/zurna_hag_peak.toml`` with ``extra_rules`` set. The GDS is the one
that the release run of release 1.2 signed off (its SHA-256 starts
608f4db63b7016b3 in both reports). It passed: 862 rules, 0 markers in each of
the nine rule decks. It took 8,456 s (141 minutes). At most five decks ran at
once; with the sign-off's own process they held about 25 GB at the largest
sample taken (03:19).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8456 s
   drc      gds/wires | 0 shapes of the database are missing from the GDS
   drc      gds/cells | 0 cells differ between the GDS and the database
   drc      deck | ran 862 KLayout rules; markers in .../extra_rules/run/drc
   drc      note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   drc      note: density was not checked
   SIGNOFF PARTIAL zurna_hag-peak (not signed off): 1 passed; not run: lock, design, ... record

As for release 1.1, the SRAM macros are black boxes and density was not
checked (the layout has no metal fill).

CI with the ECO steps passed in 56 minutes on a clean checkout of bbb474b
(runs/012).
