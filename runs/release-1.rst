Release run 1: release 1.0 of both revisions from a clean checkout
===================================================================

Commit d336e86 was cloned fresh beside the locked limits, with an empty build folder and an empty HOME, as a new user would. Three runs followed in that clone.

1. ``make signoff SIGNOFF_ARGS="--release -j 7"`` synthesized and laid out the base revision, then the final revision from the base's routed database, and ran both whole sign-off runs with the release bars side by side, followed by every own check of each. It started at 14:01:09 UTC and ended at 14:24:09 UTC: 1,380 s, of which synthesis and layout of both revisions took about 5 minutes and sign-off the rest (DRC 607 s for the base and 748 s for the final revision). The release bars leave no item open, and the record check compared every main figure with runs/signoff.csv as committed (written by signoff-4) and found each within its bound.

   ::

      == base
      SIGNOFF PASS humpback_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
      own checks PASS
      == final
      SIGNOFF PASS humpback_tr_final: 31 passed; not applicable: rebuilt, levels, faults
      own checks PASS

   Both reports say ``"release": true`` and ``"not_run": []``. The own checks are scan-shift, clock-tree, xcheck, floorplan-final and power-sources-check for each revision, and the SRAM comparison for the final one. Sign-off's reasons for the checks that did not apply: ``frozen``, "the configuration freezes nothing" (the base is the reference that the final revision is frozen against); ``rebuilt``, "no [[rebuilt]] view is listed" (the views are built, not committed); ``levels``, "no macro is a hardened block with a gds and no netlist"; ``faults``, "no [[fault]] is listed for this run" (the project plants no faults through sign-off; its own checks have self-tests as make targets of their own, not part of this run). ``make signoff`` exited 0.

2. ``signoff run signoff/humpback_tr.toml --record -j 5`` and the same for ``humpback_tr_final.toml``, side by side, each with its own output folder, so that the release reports stayed in place for the views. Both gave SIGNOFF PASS (29 and 30 passed; the record check is not applicable in a run that writes the record) in 31 and 37 minutes. runs/signoff.csv came out byte-identical to the committed file: the figures of release-1 equal those of signoff-4.

3. ``make views``, ``make views-check`` and ``make views-check-selftest`` on the layouts and sign-off parasitics of run 1: the views of both revisions were built in 108 s, and every view check and every self-test passed. The abstracts' access check routed all 454 signal nets of each revision with an empty violation report, with the platform's tracks and with the block's own. The timing models agreed with the layout within 15 ps on every arc; arcs beyond that on the safe side were those already listed in the README (up to 118 ps at the slow corner on ``dram_rd_rsp_ready`` and ``dram_wr_data_last``). The built views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - figure (run 1)
     - base
     - final
   * - setup slack, func, slow
     - +0.70 ns
     - +0.59 ns
   * - setup slack, shift, slow
     - +3.81 ns
     - +3.11 ns
   * - hold slack, worst mode and corner (fast)
     - +0.04 ns (shift)
     - +0.03 ns (func)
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
   * - synthesized cells
     - 54,032
     - 57,720
   * - utilization by the specification's definition, final DEF (own check)
     - 53.81%
     - 58.44%
   * - scan chains (own check)
     - 8 x 935/934, flushed
     - 8 x 1,027/1,026, flushed
   * - DRC, router violations
     - 0, 0
     - 0, 0

The notes that both sign-off runs print are those of signoff-4: 460 of 24,873 equivalence points of the base and 460 of 27,075 of the final revision rest on 20,000 random cycles, and the mutant survivors are those that the README lists. Release 1.0 is commit d336e86 together with the commit that adds this record, which changes only runs/ and the documentation.
