Release run 2: release 1.1 of all four configurations from a clean checkout
============================================================================

Commit 1aada7c was cloned fresh beside the locked limits, with an empty build folder and an empty HOME, as a new user would, and ``make signoff SIGNOFF_ARGS="--release -j 4"`` ran in it. It synthesized and laid out the base revision, the final revision from the base's routed database, the spare-cell database from the final one and ECO 1 from the spare-cell database, and then ran the four whole sign-off runs with the release bars side by side, each followed by its own checks. It started at 20:42:54 UTC and ended at 21:47:03 UTC (3,849 s, about 64 minutes, with the four sign-off runs sharing 15 cores). Synthesis and layout of all four took about 9 minutes; each layout's DEF was byte-identical to the one built in the work checkout for runs e02 and e03. The record check compared every main figure with runs/signoff.csv as committed (written by signoff --record for the spare-cell and ECO 1 configurations, and by release-1's runs for base and final).

::

   == base
   SIGNOFF PASS humpback_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   == final
   SIGNOFF PASS humpback_tr_final: 31 passed; not applicable: rebuilt, levels, faults
   own checks PASS
   == final_spares
   SIGNOFF PASS humpback_tr_final_spares: 31 passed; not applicable: rebuilt, levels, faults
   own checks PASS
   == final_eco1
   SIGNOFF PASS humpback_tr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own checks PASS
   rc 0 end 21:47:03

All four reports say ``"release": true`` and ``"not_run": []``, and ``make signoff`` exited 0. The own checks are scan-shift, clock-tree, xcheck, floorplan-final and power-sources-check for each configuration, the SRAM comparison with the base for the three later ones, and the slack report of ECO 1's paths for the spare-cell and ECO 1 databases. Sign-off's reasons for what did not apply are those of release-1 (``frozen`` applies to every configuration but the base).

Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - spares
     - ECO 1
   * - setup slack, func, slow
     - +0.704 ns
     - +0.587 ns
     - +0.584 ns
     - +0.584 ns
   * - hold slack, worst
     - +0.041 ns
     - +0.029 ns
     - +0.019 ns
     - +0.019 ns
   * - clk insertion, skew, slow (own check)
     - 1.777, 0.309 ns
     - 1.815, 0.395 ns
     - 1.812, 0.391 ns
     - 1.812, 0.391 ns
   * - power, IR drop
     - 76.5 mW, 0.074%
     - 81.4 mW, 0.074%
     - 82.2 mW, 0.125%
     - 82.2 mW, 0.125%
   * - coverage, lines and branches
     - 99.09%, 98.70%
     - 99.12%, 98.75%
     - 99.12%, 98.75%
     - 99.13%, 98.78%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - frozen
     - -
     - pass
     - pass, 954 cells added, none moved or removed
     - pass, 56 nets rerouted
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

ECO 1 changes Metal1 to Metal5 and Via1 to Via4 (run e03, whose DEF this run rebuilt identically). The views of the spare-cell and ECO 1 databases, and their checks, were built and passed in the work checkout on the same layouts (``make views-final_spares views-final_eco1``, ``make views-check-liberty views-check-access`` for each, ``make views-compare-abstracts``: both abstracts equal the final revision's), not in this clone. CI (``bash .ci/run``) passed in a fresh clone of commit 1aada7c with an empty HOME while this run went on: 10 passed, 0 failed, 1,607 s on the loaded machine.
