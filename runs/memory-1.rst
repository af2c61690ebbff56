Memory 1: peak memory of each whole sign-off run
================================================

The five sign-off runs of release-3, side by side at 3 threads each, left 575 MB of the machine's 47 GB, and an earlier attempt at 4 threads lost a sign-off process to the kernel's memory limit. So that ``make signoff`` can run them in batches, each configuration's whole sign-off run was measured on its own at the release's threads.

``scripts/peak_memory.py`` runs a command and every 2 s adds up the memory of its whole process tree: the proportional set size from ``/proc/PID/smaps_rollup``, which splits shared pages among the processes that map them, or the resident size where that file cannot be read. It writes the highest sum in MB and returns the command's exit status. ``make signoff-revision`` runs sign-off under it into ``$(CHECKS_DIR)/signoff_peak_mb`` and prints the figure. For this record a second sampler wrapped the whole target, own checks included::

   python3 scripts/peak_memory.py --out build/signoff_memory/REVISION.target_peak_mb -- \
     make --no-print-directory REVISION=REVISION signoff-revision SIGNOFF_ARGS="--release -j 3"

The runs used the routed databases already in ``build/layout`` of the work checkout (commit 343c3a8 with this change), and ``make -n`` showed no synthesis or layout step before sign-off. They ran one at a time, the low-power revision first, while the speed grade's layout and sign-off work shared the machine (load average 3 to 19).

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off peak (MB)
     - whole target peak (MB)
     - peak at (s)
     - duration (s)
     - verdict
   * - base
     - 11,464
     - 11,474
     - 2,559
     - 4,793
     - SIGNOFF PASS humpback_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - final
     - 12,057
     - 12,064
     - 2,111
     - 5,786
     - SIGNOFF PASS humpback_tr_final: 31 passed; not applicable: rebuilt, levels, faults
   * - final_spares
     - 11,786
     - 11,785
     - 4,929
     - 7,947
     - SIGNOFF PASS humpback_tr_final_spares: 31 passed; not applicable: rebuilt, levels, faults
   * - final_lp
     - 13,722
     - 13,702
     - 2,419
     - 8,570
     - SIGNOFF PASS humpback_tr_final_lp: 31 passed; not applicable: rebuilt, levels, faults

Own checks passed after each run. The two samplers read at different instants, so the figures differ by a few MB, and the table in ``runs/signoff_memory.csv`` takes the larger. At the peak the sign-off process itself held about 6 GB and the routing check's timer about 5.6 GB at 3 threads. The own checks after sign-off never came near that.

The low-power revision's run took 8,570 s, most of it after the layout checks: its gate-level bench ended at 7,120 s and its mutants at 8,297 s into sign-off.

ECO 1 (final_eco1) was not measured. Every run's process tree alone came near or above 12 GB, so the runs went one at a time, and there was no time left for the fifth. Until it is measured, ``make signoff`` stops at the packing step::

   signoff batches: FAIL, final_eco1 has no measured peak at -j 3 in runs/signoff_memory.csv
