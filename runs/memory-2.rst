Memory 2: ECO 1's and the speed grade's sign-off runs, and the layouts
======================================================================

Run memory-1 measured four of the six configurations at 3 threads and left ECO 1 unmeasured, so ``make signoff`` stopped; the speed grade at 3 threads stood as the low-power revision's peak plus 10%. The new schedule (scripts/signoff_schedule.py) also holds the layouts' peak while they run. This run measured the three.

Made on 2026-12-24 in the work checkout. Each sign-off target ran under a second sampler, as in memory-1::

   python3 scripts/peak_memory.py --out build/signoff_memory/REVISION.target_peak_mb -- \
     make --no-print-directory REVISION=REVISION signoff-revision SIGNOFF_ARGS="..."

.. list-table::
   :header-rows: 1

   * - configuration
     - threads
     - sign-off peak (MB)
     - whole target peak (MB)
     - peak at (s)
     - sign-off duration (s)
     - verdict
   * - final_eco1
     - 3
     - 13,783
     - 13,782
     - 3,301
     - 5,763
     - SIGNOFF PASS humpback_tr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults (``--release -j 3``, commit c4286da, own checks PASS)
   * - final_fast
     - 3
     - 14,620
     - 14,630
     - 3,181
     - 12,339
     - SIGNOFF OPEN, gatesim's resets run from the all-ones start (``--record -j 3``, commit b7e71c8, the layout of run t06; own checks FAIL on the clock tree)

The two sign-off runs overlapped from 23:32 to 00:50 UTC, with CI run ci-2 beside them for 15 minutes; the speed grade's then ran alone. Its 12,339 s at 3 threads compare with 96 minutes at 7 threads in run t05: its gate-level bench ended at 10,990 s and its mutants at 12,322 s, and its DRC, queued behind them among three workers, at 9,801 s.

The layouts' peak was sampled over the process tree of ``make layouts`` (commit c4286da, 8 threads, every stage from synthesis, 22:53 to 23:31 UTC, 2,245 s) by a watcher that called the sampling function of scripts/peak_memory.py every 2 s on the running make's process id, since that make had been started without the wrapper: 5,929 MB at 23:16:20, inside sign-off's extraction of the low-power spare-cell database for its last hold repair (23:11:31 to 23:16:39).

runs/signoff_memory.csv now lists ECO 1 at 13,783 MB (the larger of the two samplers) and the layouts at 5,929 MB at 8 threads, and the speed grade at 3 threads at 14,630 MB in place of the 15,095 MB estimate. That figure was measured on run t06's layout; t05's differs in the places and masters of 90 input buffers and in the spare stage's output.

With these figures, 85% of the machine's 48,330 MB is 41,080 MB. The speed grade, the low-power revision and ECO 1 take 42,135 MB together and cannot run side by side; either of the first two can run with ECO 1 and one of the others. A clean ``make signoff`` is therefore bounded by the speed grade's run at 3 threads (about 3.4 hours when the machine is otherwise quiet) after the layouts' three phases (about 37 minutes here, sequentially), so about four and a half hours in all. That estimate comes from these durations and was not shown by a whole run.

The schedule and its three layout phases were tried in the work checkout with everything built (``make signoff SIGNOFF_ARGS="--release -j 3" SIGNOFF_RUN_TARGET=signoff-schedule-selftest``, 157 s): each phase's make found its databases up to date, each run started once its phase had ended, and the held memory never passed 31,498 MB. The order was base beside the second phase; ECO 1 and the spare-cell database beside the third; final once those ended; then the speed grade and the low-power revision.
