signoff-5: the mended RTL's databases, whole sign-off in the work checkout
==========================================================================

Each database of run m01 was signed off in the work checkout on 2026-12-25 and 2026-12-26 with ``make REVISION=<configuration> signoff-revision SIGNOFF_ARGS="--record -j 3"``, which runs the whole sign-off, records its figures in runs/signoff.csv and then every own check. The runs were started by hand, up to four side by side, and not by ``make signoff``'s memory schedule.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - seconds
     - peak memory
     - own checks
   * - final
     - SIGNOFF PASS, 30 checks passed
     - 6,547
     - 14,786 MB
     - PASS (run again after the base's DEF came back)
   * - final_spares
     - SIGNOFF PASS, 30 checks passed (second run)
     - 8,092
     - 16,832 MB
     - PASS
   * - final_lp
     - SIGNOFF PASS, 30 checks passed
     - 11,794
     - 16,688 MB
     - PASS
   * - final_fast
     - not finished: 26 checks passed when this was written, rtl, gatesim and mutants still running
     - -
     - -
     - not run
   * - base (second pass)
     - SIGNOFF PASS, 29 checks passed
     - 5,782
     - 15,161 MB
     - PASS (clock tree 1.783 ns insertion, 0.323 ns skew at slow)
   * - final_eco1
     - not run
     - -
     - -
     - not run


How it ran
----------

- The base's first run (on m01's first-pass database with the slew repair) gave SIGNOFF PASS with 29 checks passed in 5,983 s, peak 12,925 MB. Its own clock-tree check failed (1.076 ns of skew at slow), which m01's second pass mends; that database and run are superseded, and the base was signed off again on the second pass's database.
- The final revision's run gave SIGNOFF PASS with 30 checks passed in 6,547 s, peak 14,786 MB. Its own checks first failed on the SRAM comparison with the base, because the base's database was being laid out again while they ran and its DEF was missing; ``make REVISION=final own-checks`` then passed every one.
- The spare-cell database's first run was ended by the kernel's memory limit at 2,860 s, with four runs side by side and 14,781 MB of its own; its 14 checks had passed. It was run again with three side by side.
- The low-power revision's run overlapped the others from 21:23 UTC and ended after the base's second run had started; the speed grade's run had not finished when this record was written, and ECO 1's was not started, because four runs side by side had already cost one run to the memory limit.

Figures
-------

Slow corner, sign-off's own extraction, unless named otherwise.

The README's table of targets is made from these runs' report.json and own-check logs:

| target | limit | base | final | spares | ECO 1 | low power | 135 MHz |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns (135 MHz: 7.407 ns) | +0.43 ns | +0.57 ns | +0.57 ns | run unfinished | +0.56 ns | run unfinished |
| hold, every mode, slow, typical and fast | 0 ns | +0.08 ns (fast) | +0.01 ns (shift, fast) | +0.01 ns (shift, fast) | run unfinished | +0.09 ns (fast) | run unfinished |
| scan shift at 25 MHz, setup | 40 ns | +3.05 ns | +3.50 ns | +3.50 ns | run unfinished | +2.31 ns | run unfinished |
| port budgets, HCLK crossing and reset bounds | as specified | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | run unfinished | sdc, constrained and exceptions pass | run unfinished |
| clk insertion delay, latest of every sink with SRAM clock pins and spares, slow corner, 5% late derate (own check) | 2.7 ns | 1.783 ns (1.698 ns without derate) | 1.800 ns (1.715 ns without derate) | 1.878 ns (1.789 ns without derate) | run unfinished | 1.867 ns (1.778 ns without derate) | run unfinished |
| clk skew over the same sinks, slow corner, 5% derates, common-path pessimism removed (own check) | 0.6 ns | 0.323 ns (0.213 ns without derates) | 0.341 ns (0.240 ns without derates) | 0.418 ns (0.313 ns without derates) | run unfinished | 0.578 ns (0.496 ns without derates) | run unfinished |
| static IR drop per rail, fed at the TopMetal2 crossings, with sign-off's power | 2% | 0.080% (76.43 mW) | 0.068% (81.22 mW) | 0.150% (82.05 mW) | run unfinished | 0.145% (63.49 mW) | run unfinished |
| sustained rate, cycles per block (bench run workload) | 242.8 (135 MHz: 194.5) | 192.57 | 192.57 | 192.57 | run unfinished | 192.57 | run unfinished |
| last product to first requantized level (asserted in the bench) | 8 / 11 cycles | asserted | asserted | asserted | asserted | asserted | asserted |
| utilization of the free core on the final DEF (own floorplan check) | 45% to 60% | 53.75% | 57.99% | 58.79% | run unfinished | 55.72% | run unfinished |
| setup slack through the requantizer and the register block, slow (own check, make region-slack) | low power and 135 MHz: 0.6 ns | - | - | - | run unfinished | requant from 1.062 ns, requant to 1.062 ns, regs from 2.051 ns, regs to 1.001 ns | run unfinished |
| scan chains, flip-flops (own checks) | within 2% | 934 to 935 | 1026 to 1027 | 1030 to 1050 | run unfinished | 1032 to 1041 | run unfinished |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | run unfinished | 0, clean, 0 | run unfinished |
| coverage, lines and branches | 90% | 99.1%, 98.7% | 99.1%, 98.8% | 99.1%, 98.8% | run unfinished | 98.9%, 98.6% | run unfinished |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | run unfinished | 28 of 30, 19 of 20 | run unfinished |
| cells (synthesized; planned about 29,000, ceiling 58,000) | 58,000 | 53,927 | 57,899 | 57,899 | run unfinished | 45,657 | run unfinished |
| power in sign-off's window of the workload run (whole run for base, final, spares and ECO 1; 200 to 1,300 us for low power; 200 to 1,120 us at 7.407 ns for 135 MHz) | low power 66.2 mW, 135 MHz 78.0 mW | 76.43 mW | 81.22 mW | 82.05 mW | run unfinished | 63.49 mW | run unfinished |
| sign-off verdict, and own checks | SIGNOFF PASS, every own check | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | run unfinished | PASS, own checks PASS | run unfinished |
| outline, die area | 3:2, 50% of the base netlist; 2,824,000 to 2,825,000 um2 | 2058.3 x 1372.2 um, 2,824,399 um2 | the same outline | the same outline | the same outline | the same outline | the same outline |
| frozen against the previous database (sign-off) | as listed | - | ports, pins, pin order, outline of the base | placement, ports, pins, pin order, outline of the final | base layers, ports, pins, pin order, outline, TopVia1 to TopMetal2 of the spares | ports, pins, pin order, outline of the base | ports, pins, pin order, outline of the base |
| spare cells (run m01) | - | none | none | 49 islands, 956 cells, 1.84 nF of decoupling cells | 26 spares used, 16 nets routed anew | 46 islands, 918 cells, 2.03 nF of decoupling cells | 46 islands, 899 cells, 1.99 nF of decoupling cells |
| masks changed against the previous database | - | - | all | all | Metal1 to Metal5, Via1 to Via4 | all | all |

Not run or not checked
----------------------

- ECO 1's sign-off and the speed grade's whole sign-off did not finish in this round. On the speed grade's run's extraction, ``make REVISION=final_fast clock-tree region-slack`` passed: insertion 1.814 ns and skew 0.469 ns at slow with derates (1.727 and 0.364 ns without; early sink ``spare_38_1``, late ``u_tile.product[0][0][6]``), region slack requant from 0.754 ns, requant to 0.728 ns, regs from 1.575 ns, regs to 1.006 ns (own check on its unfinished run's extraction); its other own checks did not run. The speed grade's partial runs on its first and fourth last-stage databases passed parasitics, corners, slack and electrical; its present database (m01's last) has no finished check of its own but those that its unfinished run printed (26 passed).
- No view was built from these databases, and no release run of a clean checkout was made.
