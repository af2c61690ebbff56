CI run 2: a fresh clone with the schedule's self-test
=====================================================

``bash .ci/run`` ran in a fresh clone of commit b7e71c8, with an empty build folder, an empty HOME and the locked limits beside it (``env HOME=$(mktemp -d) bash .ci/run``), on 2026-12-24 from 23:32:54 to 23:48:17 UTC: 923 s. The machine was shared with two whole sign-off runs at 3 threads each (ECO 1 and the speed grade, run memory-2). It printed ``13 passed, 0 failed`` and exited 0.

The new step ``signoff-schedule-selftest`` runs scripts/signoff_schedule.py on a made-up table and machine with short commands; it passed, and it was seen to fail on two faulty copies of the scheduler (one that ignores the memory bound, one that starts runs before their layout phase has ended).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
     - peak (MB)
   * - model
     - PASS
     - 70
     - 41
   * - signoff-schedule-selftest
     - PASS
     - 8
     - 18
   * - unit
     - PASS
     - 9
     - 81
   * - check-function
     - PASS
     - 919
     - 5,156
   * - check-final
     - PASS
     - 474
     - 3,290
   * - check-final-eco1
     - PASS
     - 84
     - 737
   * - check-final-lp
     - PASS
     - 193
     - 1,334
   * - check-final-fast
     - PASS
     - 195
     - 931
   * - synth
     - PASS
     - 36
     - 331
   * - place
     - PASS
     - 188
     - 865
   * - equiv
     - PASS
     - 29
     - 876
   * - early
     - PASS
     - 215
     - 987
   * - floorplan-check
     - PASS
     - 93
     - 146

Each time is the step's own, with up to four steps side by side; the peaks are sampled every 2 s over each step's process tree by scripts/peak_memory.py.

The same command in a fresh clone of commit 0ec114e, from 03:16:56 UTC, with a layout stage of the speed grade beside it: ``13 passed, 0 failed`` in 651 s.
