t08: setup repair of the paths out of the requantizer and register block
========================================================================

Release run 4 (runs/release-4.rst) found the speed grade's own region-slack check failing on run t07's database: the path ``u_requant.level_read_ptr[0]`` to ``u_vlc_out.vlc_data[36]`` kept 0.552 ns on sign-off's extraction against the reserve of 0.6 ns (0.623 ns in run t06). Its cells had not moved; two of its data nets came out 6 fF heavier after the spare stage's routing, on weak cells (slews near 0.5 ns).

Cause
-----

The flow's constraints for the speed grade (constraints/humpback_tr_final_fast.flow.sdc) give the region its 0.7 ns of repair margin as a setup uncertainty of 0.95 ns on the clock pins of the requantizer's and the register block's own registers. A clock pin's uncertainty applies where that register captures, so the margin covers the paths into the region and not those out of it; the paths out kept the general 0.1 ns above the real uncertainty, and routing took most of the rest. The region-slack check measures both sides, and the paths into the region kept 0.728 ns or more in every run.

Fix
---

The last layout stage of the speed grade (flow/hold_eco.tcl, timed with sign-off's extraction of the spare-cell database) now repairs setup first, when ``HOLD_ECO_REGION_SETUP`` names the region's cells:

- every path from a register of the region with less than 0.6 ns of slack under the flow's constraints (that is, under 0.7 ns of real slack) gives the register it ends at the region's uncertainty of 0.95 ns;
- the tile's products and sums, whose flow margin of 0.6 ns the routed multiplier paths no longer have (they keep +0.167 ns at slow), get the general 0.35 ns for this repair, so that it does not work on them, and their own 0.85 ns back afterwards;
- ``repair_timing -setup`` then runs on these parasitics; the cells it resizes or adds may move in the legalization, and a net is routed again when a cell on it changes its master as well as when its pins change.

The low-power revision's last stage does not set the variable. Its database was rebuilt with the changed script (``make REVISION=final_lp layout``, 8 threads) and its DEF is byte-identical to the released one (sha1 df3f03e93ccf).

Run
---

Made on 2026-12-25 in the work checkout at commit 511bc70, 8 threads: ``make REVISION=final_fast layout`` (the stage reran on t07's spare-cell database, which did not change). From the stage's log: 35 registers after the region got its margin; the worst setup under the session's constraints was -0.152 ns; the repair found 4 violating endpoints and resized 2 cells upwards, leaving +0.024 ns; then, as in t07, no late capture clock was needed, the slew and load repair inserted 24 buffers in 21 nets, the hold repair inserted 59 delay cells (worst hold 0.064 ns before and 0.083 ns after on the parasitics read), 161 nets were routed again, and the router ended with no violation and no antenna violation. DEF sha1 3fc2d3e8aa52.

Then ``signoff run signoff/humpback_tr_final_fast.toml --only parasitics,corners,slack,routing,antenna,electrical -j 4`` (1,314 s): all six checks passed, setup +0.167 ns at slow, hold +0.087 ns at fast. The own checks on that extraction:

.. list-table::
   :header-rows: 1

   * - check
     - t07 (release run 4)
     - t08
   * - region slack, requantizer, paths out
     - 0.552 ns, FAIL (2 paths under 0.6 ns)
     - 0.776 ns
   * - region slack, requantizer, paths in
     - 0.749 ns
     - 0.749 ns
   * - region slack, register block, out and in
     - 1.125 ns, 0.728 ns
     - 1.125 ns, 0.723 ns
   * - clock tree, insertion and skew at slow; skew typical and fast
     - 1.847 ns, 0.541 ns; 0.364 ns, 0.267 ns
     - 1.846 ns, 0.541 ns; 0.364 ns, 0.267 ns
   * - floorplan, utilization and chains
     - 56.05%, 1,032 to 1,041
     - 56.05%, 1,032 to 1,041

The worst region path is still the same one, now at 0.776 ns.

Whole sign-off
--------------

``make REVISION=final_fast signoff-revision SIGNOFF_ARGS="--record -j 10"`` in the work checkout at commit 511bc70, from 08:36 to 09:48 UTC (peak 22,756 MB, with CI beside it for 14 minutes):

::

   SIGNOFF OPEN humpback_tr_final_fast (not signed off): 29 passed; open: gatesim; not applicable: rebuilt, levels, faults, record

gatesim's open item is the resets run from the all-ones start in signoff/pending (run resets-1); every other check passed. The run wrote runs/signoff.csv; against release run 4's figures on t07's database only the cell area (+3.6 um2), the wire length (+28 um), hold (0.086906 against 0.086913 ns) and power (73.5659 against 73.5661 mW) moved. Figures: setup +0.167 ns at slow, hold +0.087 ns at fast in both modes, shift setup +2.812 ns, power 73.57 mW over 200 to 1,120 us (clock tree 18.37 mW) against 78.0 mW, IR drop 0.138%, DRC 0, LVS and antennas clean, coverage 98.86% and 98.64%, mutants 28 of 30 and 20 of 20, 45,879 cells at synthesis, utilization 56.05%.

Own checks: scan shift (8 chains, 1,297 shift cycles), clock tree (insertion 1.846 ns, skew 0.541 ns at slow, 0.364 ns typical, 0.267 ns fast, on this run's parasitics), xcheck, floorplan (chains 1,032 to 1,041), power sources, the SRAM comparison with the base, region slack (requantizer 0.776 ns out and 0.749 ns in, register block 1.125 ns out and 0.723 ns in, against 0.6 ns) and the bench comparison with ECO 1 passed: "own checks PASS".

Its views and a release run of this commit have not run.