CI run 1: the steps side by side
================================

``make ci`` now runs up to four steps at once, each a make of its own with its log, its sampled peak memory and its result in ``build/ci``. Place waits for synthesis, and equivalence, the early sign-off and the floorplan check wait for place. The function check of the base gets 6 threads and every other sign-off or layout step 3, so four steps use at most 15 threads (synthesis and equivalence keep the 4 of their own settings). The patched copies of the later revisions are made under a lock, because the low-power revision's and the speed grade's checks read ECO 1's copy and remake it when its stamp is rewritten.

The run was made in a fresh clone of commit 343c3a8 with the new Makefile, ``scripts/peak_memory.py`` and ``scripts/signoff_batches.py`` copied in, an empty build folder, an empty HOME and the locked limits beside it (``env HOME=$(mktemp -d) make ci``). It started at 15:41:25 UTC and ended at 15:55:10 UTC, 825 s against 1,677 s for the serial run. The machine was shared: a whole sign-off run of the low-power revision at 3 threads and the speed grade's layout and sign-off work ran beside it, and the load average was 11 to 19.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - side by side (s)
     - peak (MB)
     - serial run (s)
   * - model
     - -
     - 67
     - 41
     - 51
   * - unit
     - -
     - 9
     - 88
     - 6
   * - check-function
     - 6
     - 820
     - 4,985
     - 561
   * - check-final
     - 3
     - 477
     - 3,288
     - 471
   * - check-final-eco1
     - 3
     - 55
     - 749
     - 59
   * - check-final-lp
     - 3
     - 204
     - 934
     - 100
   * - check-final-fast
     - 3
     - 3 (FAIL)
     - 0
     - not in that run
   * - synth
     - 4
     - 29
     - 333
     - 22
   * - place
     - 3
     - 203
     - 851
     - 159
   * - equiv
     - 4
     - 33
     - 940
     - 30
   * - early
     - 3
     - 198
     - 988
     - 105
   * - floorplan-check
     - -
     - 104
     - 164
     - 80

The function check's mutants were the last to end (815 s into the step). Every other step had ended after 480 s, when check-final's bench finished. The whole CI tree held at most 7.3 GB, sampled every 20 s, so memory is not what bounds the number of steps.

``check-final-fast`` failed, as it must until ``eco/final_fast.patch`` exists: ``sha1sum: eco/final_fast.patch: No such file or directory``. The summary therefore has 11 PASS and 1 FAIL, and ``make ci`` exited 2. The other eleven steps passed. A second run on a quiet machine was not made, so the time with all 15 cores free is not known.
