Release run 3: release 1.2 of all five configurations from a clean checkout
===========================================================================

Commit 6919299 was cloned fresh beside the locked limits, with an empty build folder and an empty HOME, as a new user would, and ``make signoff SIGNOFF_ARGS="--release -j 3"`` ran in it. It synthesized and laid out the base revision, the final revision from the base's routed database, the spare-cell database from the final one, ECO 1 from the spare-cell database, and the low-power revision in three stages (the full layout from the base's routed database, its spare cells, and the last hold repair timed with sign-off's extraction of the spare-cell stage); it then ran the five whole sign-off runs with the release bars side by side (3 threads each, 15 in all on 15 cores), each followed by its own checks. It started at 05:35:15 UTC and ended at 08:37:50 UTC (10,955 s, about 183 minutes): synthesis and layout of all seven databases took about 34 minutes, the sign-off runs the rest, of which the low-power revision's mutants and gate-level bench were the last to end. Each database's DEF was byte-identical to the one built in the work checkout for runs e02, e03 and l02. The record check compared every main figure with runs/signoff.csv as committed.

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
   == final_lp
   SIGNOFF PASS humpback_tr_final_lp: 31 passed; not applicable: rebuilt, levels, faults
   own checks PASS
   real 182m34.671s, exit status 0

All five reports say ``"release": true`` and ``"not_run": []``, and ``make signoff`` exited 0. The own checks are scan-shift, clock-tree, xcheck, floorplan-final and power-sources-check for each configuration, the SRAM comparison with the base for the four later ones, the slack report of ECO 1's paths for the spare-cell and ECO 1 databases, and region slack and the bench comparison with ECO 1 for the low-power revision.

Figures of this run (sign-off's report.json of each configuration, and the own checks' logs):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - spares
     - ECO 1
     - low power
   * - setup slack, func, slow
     - +0.704 ns
     - +0.587 ns
     - +0.584 ns
     - +0.584 ns
     - +0.728 ns
   * - hold slack, worst
     - +0.041 ns
     - +0.029 ns
     - +0.019 ns
     - +0.019 ns
     - +0.093 ns
   * - scan shift setup, slow
     - +3.81 ns
     - +3.11 ns
     - +3.03 ns
     - +3.03 ns
     - +2.95 ns
   * - power (sign-off), IR drop
     - 76.5 mW, 0.074%
     - 81.4 mW, 0.074%
     - 82.2 mW, 0.125%
     - 82.2 mW, 0.125%
     - 63.33 mW over 200 to 1,300 us, 0.149%
   * - power by group over the window: clock tree, flip-flops, logic, SRAMs
     - -
     - -
     - -
     - -
     - 15.22, 19.53, 13.61, 14.97 mW
   * - clk insertion, skew, slow (own check)
     - 1.777, 0.309 ns
     - 1.815, 0.395 ns
     - 1.812, 0.391 ns
     - 1.812, 0.391 ns
     - 1.815, 0.529 ns
   * - coverage, lines and branches
     - 99.09%, 98.70%
     - 99.12%, 98.75%
     - 99.12%, 98.75%
     - 99.13%, 98.78%
     - 98.86%, 98.64%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - cells at synthesis
     - 54,032
     - 57,720
     - 57,720
     - 57,705
     - 45,527
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

The figures of base, final, spares and ECO 1 equal release-2's, and those of the low-power revision equal run l02's. Region slack of the low-power revision (own check): requantizer 1.067 ns, register block 1.410 ns, against at least 0.6 ns.

The sign-off runs shared 47 GB of memory: each sign-off process held 5 to 6.5 GB, and the DRC and routing checks ran beside them. The lowest free memory sampled every 20 s was 575 MB, at 07:09 UTC. The machine's kernel log also shows a sign-off process killed for memory at 04:25 UTC during the earlier release attempt on the candidate 3e20ba5, which ran five sign-off runs of 4 threads each; that attempt ended without a verdict. ``make signoff SIGNOFF_REVISIONS="..."`` runs a subset, so that a smaller machine can sign off the five configurations in two batches; that was not tried.

Views
-----

In the same clone, each database's views were built from its layout and sign-off's parasitics once its sign-off run had ended (``make views-base views-final views-final_eco1`` and ``make views-check-selftest`` from 07:52 UTC, ``make views-final_spares`` from 08:04, while the low-power revision's sign-off went on); after ``make signoff`` had ended, ``make views`` (which built the low-power revision's views and found the others up to date) and ``make views-check`` over all five ran in 208 s. Every step passed. Every timing model agreed with the layout's own port timing within 15 ps on every setup and hold arc, at each corner. The abstracts' access check routed all 454 signal nets of each database with an empty violation report, with the platform's tracks and with the block's own. The final revision's abstract equals the base's, and the abstracts of the spare-cell, ECO 1 and low-power databases equal the final revision's; the SRAM places of the final revision equal the base's. The self-tests failed every faulty copy they are meant to fail, among them the abstract with ``vld_valid`` moved 5.04 um inside the block, on which the router stopped with no access point.

Arcs beyond 15 ps on the safe side, which the check lists and allows up to 250 ps, are the clock-to-output arcs of ``dram_rd_rsp_ready`` and ``dram_wr_data_last`` as before. On the low-power revision they are larger: up to 230 ps (``dram_wr_data_last``, early, falling, slow corner: model 2.340 ns, layout 2.570 ns), 129 ps at typical and 82 ps at fast, against up to 118 ps on the earlier databases. The model is the earlier of the two, so a chip that times hold against it is on the safe side; the margin to the check's 250 ps bound is small at the slow corner. The low-power revision's views, LEF, netlist and slow and fast models, built in this clone, are byte-identical to those built in the work checkout on the same layout.
