Run 14: a test for the bound's pushed term (mutant 22)
======================================================

The release sign-off of release 1.1 (runs/010) left mutant 22 of the
sign-off's draw alive: one propagate term inverted in the compare of the
window term and the pushed term of reorder buffer 8
(``window_before_pushed``). No run made a push while the window term was
valid at a nearby time, so the wrong choice of term never showed.

Commit 7b6c986 adds a push ladder to the unlocked case ``test=limits``. For
each of the 40 bits, pairs of chains c and c + 5 fill their buffers and push,
so that the window and pushed terms lie one tick either side of a boundary of
that bit, in both orders. The held hits must then leave 15 to 25 cycles after
the push. The design was not changed, and the locked cases regenerate byte
for byte.

A copy of the reorder buffer with the mutation in the instance of chain 8
fails the case:

.. code-block:: text

   ERROR at edge 16645: point 5001 took 39 cycles, allowed 24 to 34
   BENCH FAIL: 276 errors in limits

Function checks of the sign-off beside the locked limits (``signoff run
--only lock,design,bench,coverage,mutants -j 8``) at 7b6c986, and the
gate-level runs on the release netlists at 562b193:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 516 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release sign-off (1311f2f)
     - With the push ladder (7b6c986)
   * - Mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Survivors
     - 1, 16, 22, 26, 101, 109
     - 1, 16, 26, 101, 109
   * - Lines, branches
     - 100%, 98.5%
     - 100%, 98.5%
   * - Bench runs, time in all
     - 56 s
     - 48 s (the machine's load varies by more than the phase adds)

Not run with the phase: the whole sign-off. The release run's record stands
as it was; mutants are not a recorded figure. The details are in
*Zurna-HAG verification*, Surviving mutants.
