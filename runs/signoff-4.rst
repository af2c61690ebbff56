Sign-off run 4: both revisions from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS="--record -j 7"`` ran in a fresh clone of commit 45c93a2 beside the locked limits, with an empty build folder and an empty HOME. It synthesized and laid out the base revision, then the final revision from the base's routed database, and ran both whole sign-off runs side by side with every own check of each. It took 35 minutes (DRC 1,537 s for the base and 1,786 s for the final revision).

::

   == base
   SIGNOFF PASS humpback_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS
   == final
   SIGNOFF PASS humpback_tr_final: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks PASS

The record check wrote the figures of both configurations to runs/signoff.csv (the final configuration's for the first time). The final revision's frozen check passed against the base's final DEF, and the own SRAM comparison found die, rows, pins and SRAM places equal.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup slack, func, slow
     - +0.70 ns
     - +0.59 ns
   * - hold slack, worst (fast)
     - +0.04 ns
     - +0.03 ns
   * - clk insertion / skew over every sink with SRAM clock pins, slow (own check)
     - 1.777 / 0.309 ns
     - 1.815 / 0.395 ns
   * - same, typical / fast
     - 1.165 / 0.229, 0.807 / 0.174 ns
     - 1.206 / 0.301, 0.847 / 0.232 ns
   * - IR drop, power on the workload
     - 0.074%, 76.5 mW
     - 0.074%, 81.4 mW
   * - block_cycles on the workload
     - 192.54
     - 192.55
   * - coverage, lines and branches
     - 99.09%, 98.70%
     - 99.12%, 98.75%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - utilization by the specification's definition, final DEF (own check)
     - 53.81%
     - 58.44%
   * - scan chains (own check)
     - 8 x 935/934, flushed
     - 8 x 1,027/1,026, flushed

The worst paths are those of runs/signoff-2.rst and runs/signoff-3.rst, on the same layouts. ``signoff run --release`` of both configurations was started in the same clone after this run and had not finished when the record was written, so no release verdict is claimed.
