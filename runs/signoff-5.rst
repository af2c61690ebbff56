signoff-5: the mended RTL's databases, whole sign-off in the work checkout
==========================================================================

Each database of run m01 was signed off in the work checkout on 2026-12-25 and 2026-12-26 with ``make REVISION=<configuration> signoff-revision SIGNOFF_ARGS="--record -j 3"``, which runs the whole sign-off, records its figures in runs/signoff.csv and then every own check. The runs were started by hand, up to four side by side on 2026-12-25 and two side by side on 2026-12-26 (the speed grade and ECO 1, then ECO 1 again beside the views of run views-3), and not by ``make signoff``'s memory schedule. ECO 1's database was made again at commit 4fd6c23 after its first run failed the fanout limit; the speed grade's and ECO 1's last runs were made at commits 25afafb and 4fd6c23, which differ from the earlier runs' commits in no file that those databases or checks read, apart from flow/eco1.tcl for ECO 1.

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
     - SIGNOFF PASS, 30 checks passed
     - 11,628 (to the last check)
     - 13,891 MB
     - PASS (clock tree 1.814 ns insertion, 0.469 ns skew at slow)
   * - base (second pass)
     - SIGNOFF PASS, 29 checks passed
     - 5,782
     - 15,161 MB
     - PASS (clock tree 1.783 ns insertion, 0.323 ns skew at slow)
   * - final_eco1 (first ECO database, superseded)
     - SIGNOFF FAIL, 29 checks passed, electrical failed (two nets with 9 loads, at most 8)
     - 8,013 (to the last check)
     - 16,400 MB
     - PASS
   * - final_eco1
     - SIGNOFF PASS, 30 checks passed
     - 7,452 (to the last check)
     - 16,119 MB
     - PASS (clock tree 1.878 ns insertion, 0.418 ns skew at slow; eco-slack's worst, read data bit 1, +0.402 ns)


How it ran
----------

- The base's first run (on m01's first-pass database with the slew repair) gave SIGNOFF PASS with 29 checks passed in 5,983 s, peak 12,925 MB. Its own clock-tree check failed (1.076 ns of skew at slow), which m01's second pass mends; that database and run are superseded, and the base was signed off again on the second pass's database.
- The final revision's run gave SIGNOFF PASS with 30 checks passed in 6,547 s, peak 14,786 MB. Its own checks first failed on the SRAM comparison with the base, because the base's database was being laid out again while they ran and its DEF was missing; ``make REVISION=final own-checks`` then passed every one.
- The spare-cell database's first run was ended by the kernel's memory limit at 2,860 s, with four runs side by side and 14,781 MB of its own; its 14 checks had passed. It was run again with three side by side.
- The low-power revision's run overlapped the others from 21:23 UTC and ended after the base's second run had started. The speed grade's first run on this database had not finished when the session that started it ended; it was run again, beside ECO 1's, on 2026-12-26 from 01:45 UTC.
- The speed grade gave SIGNOFF PASS with 30 checks passed; its gate-level runs, the resets run from the all-ones start among them, passed (gatesim 24 of 24). Its worst setup path is the matrix store's read into ``u_matrix_store.word[14]`` at +0.108 ns at slow: the store's clock pin is reached at 1.460 ns through ``sram_clock_buffer_6`` and ``early_clock_buffer90464``, the buffer that the last stage's clock floor puts in front of pins reached before 1.45 ns, and the capture register at 1.450 ns with the early derate, so the planned offset of the store's clock is gone on this database. Next come the register block's read data from ``u_ahb_slave.req_addr[3]`` at +1.006 ns and the reset's bound into the matrix store's words at +1.761 ns. Power is 73.11 mW in its window against 78.0 mW.
- ECO 1's first run, on the first database of m01's ECO stage, failed the electrical check in every mode and corner: ``max_cap60737/X`` (a decode term that the ECO tapped) and ``rebuffer66452/X`` (the D net of ``u_requant.s9_valid``, read by the ``first_out`` gate) each drove 9 loads against the limit of 8. Every other check passed, own checks too (eco-slack's worst, read data bit 1, +0.415 ns at slow). The ECO stage now taps no net at the limit (commit 4fd6c23): it takes a term's nearest net with room, and moves a gate input on a full net to the input of the buffer that drives it. The new database (DEF sha1 fc39c2b15c3a, 26 spares, 16 nets routed anew, no net above 8 loads) was signed off again: SIGNOFF PASS with 30 checks passed in 7,452 s, peak 16,119 MB, setup +0.40 ns and hold +0.01 ns (shift, fast), and every own check passed.

Figures
-------

Slow corner, sign-off's own extraction, unless named otherwise.

The README's table of targets is made from these runs' report.json and own-check logs:

| target | limit | base | final | spares | ECO 1 | low power | 135 MHz |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns (135 MHz: 7.407 ns) | +0.43 ns | +0.57 ns | +0.57 ns | +0.40 ns | +0.56 ns | +0.11 ns at 7.407 ns |
| hold, every mode, slow, typical and fast | 0 ns | +0.08 ns (fast) | +0.01 ns (shift, fast) | +0.01 ns (shift, fast) | +0.01 ns (shift, fast) | +0.09 ns (fast) | +0.09 ns (fast) |
| scan shift at 25 MHz, setup | 40 ns | +3.05 ns | +3.50 ns | +3.50 ns | +3.50 ns | +2.31 ns | +2.14 ns |
| port budgets, HCLK crossing and reset bounds | as specified | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass, bounds 7.0 ns |
| clk insertion delay, latest of every sink with SRAM clock pins and spares, slow corner, 5% late derate (own check) | 2.7 ns | 1.783 ns (1.698 ns without derate) | 1.800 ns (1.715 ns without derate) | 1.878 ns (1.789 ns without derate) | 1.878 ns (1.789 ns without derate) | 1.867 ns (1.778 ns without derate) | 1.814 ns (1.727 ns without derate) |
| clk skew over the same sinks, slow corner, 5% derates, common-path pessimism removed (own check) | 0.6 ns | 0.323 ns (0.213 ns without derates) | 0.341 ns (0.240 ns without derates) | 0.418 ns (0.313 ns without derates) | 0.418 ns (0.313 ns without derates) | 0.578 ns (0.496 ns without derates) | 0.469 ns (0.364 ns without derates) |
| static IR drop per rail, fed at the TopMetal2 crossings, with sign-off's power | 2% | 0.080% (76.43 mW) | 0.068% (81.22 mW) | 0.150% (82.05 mW) | 0.150% (82.05 mW) | 0.145% (63.49 mW) | 0.151% (73.11 mW) |
| sustained rate, cycles per block (bench run workload) | 242.8 (135 MHz: 194.5) | 192.57 | 192.57 | 192.57 | 192.57 | 192.57 | 192.57 |
| last product to first requantized level (asserted in the bench) | 8 / 11 cycles | asserted | asserted | asserted | asserted | asserted | asserted |
| utilization of the free core on the final DEF (own floorplan check) | 45% to 60% | 53.75% | 57.99% | 58.79% | 58.79% | 55.72% | 56.32% |
| setup slack through the requantizer and the register block, slow (own check, make region-slack) | low power and 135 MHz: 0.6 ns | - | - | - | - | requant from 1.062 ns, requant to 1.062 ns, regs from 2.051 ns, regs to 1.001 ns | requant from 0.754 ns, requant to 0.728 ns, regs from 1.575 ns, regs to 1.006 ns |
| scan chains, flip-flops (own checks) | within 2% | 934 to 935 | 1026 to 1027 | 1030 to 1050 | 1030 to 1050 | 1032 to 1041 | 1032 to 1041 |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| coverage, lines and branches | 90% | 99.1%, 98.7% | 99.1%, 98.8% | 99.1%, 98.8% | 99.1%, 98.8% | 98.9%, 98.6% | 98.9%, 98.6% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| cells (synthesized; planned about 29,000, ceiling 58,000) | 58,000 | 53,927 | 57,899 | 57,899 | 57,742 | 45,657 | 45,910 |
| power in sign-off's window of the workload run (whole run for base, final, spares and ECO 1; 200 to 1,300 us for low power; 200 to 1,120 us at 7.407 ns for 135 MHz) | low power 66.2 mW, 135 MHz 78.0 mW | 76.43 mW | 81.22 mW | 82.05 mW | 82.05 mW | 63.49 mW | 73.11 mW |
| sign-off verdict, and own checks | SIGNOFF PASS, every own check | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS |
| outline, die area | 3:2, 50% of the base netlist; 2,824,000 to 2,825,000 um2 | 2058.3 x 1372.2 um, 2,824,399 um2 | the same outline | the same outline | the same outline | the same outline | the same outline |
| frozen against the previous database (sign-off) | as listed | - | ports, pins, pin order, outline of the base | placement, ports, pins, pin order, outline of the final | base layers, ports, pins, pin order, outline, TopVia1 to TopMetal2 of the spares | ports, pins, pin order, outline of the base | ports, pins, pin order, outline of the base |
| spare cells (run m01) | - | none | none | 49 islands, 956 cells, 1.84 nF of decoupling cells | 26 spares used, 16 nets routed anew | 46 islands, 918 cells, 2.03 nF of decoupling cells | 46 islands, 899 cells, 1.99 nF of decoupling cells |
| masks changed against the previous database | - | - | all | all | Metal1 to Metal5, Via1 to Via4 | all | all |

Not run or not checked
----------------------

- Every own check ran on every configuration. The views of these databases were built and checked in run views-3.
- No release run of a clean checkout was made. ``make layouts`` was not run again from a clean checkout after commit 4fd6c23; ECO 1's database was remade by ``make REVISION=final_eco1 layout`` on the spare-cell database of run m01.
