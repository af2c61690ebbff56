Sign-off run 3: the final revision's first whole run
====================================================

The final RTL (``eco/final.patch`` at commit 8119888) was synthesized and laid out in the base revision's routed database (``make REVISION=final synth layout``, 2 minutes 39 seconds on 8 layout threads), and ``make REVISION=final signoff-revision`` ran the whole sign-off of ``signoff/humpback_tr_final.toml`` and the own checks in the working checkout (33 minutes, DRC 1,931 s of it).

::

   PASS  frozen       4 of 4 items passed, 234 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  gatesim      22 of 24 items passed, 602 s
           fail synth/test=saturation: ... BENCH FAIL, after: [0.0 ns] MISMATCH unknown test 'saturation'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL humpback_tr_final (not signed off): 29 passed; failed: gatesim, record; not applicable: rebuilt, levels, faults
   own checks PASS

Both failures belong to the run, not to the layout. The final testbench's run list changed while the run was going (the saturation run was merged into another one), so gate-level simulation asked the rebuilt bench for a run that it no longer had. runs/signoff.csv had no row for the final configuration yet, so the record check had nothing to compare with. Neither needs a change to the design: the next whole run starts from one commit and records its figures with ``--record``.

The final netlist has 57,720 cells (53,869 without buffers) and 8,210 flip-flops against the base's 54,032 and 7,477, and 859,322 um2 of cell area (+8.0%). With scan it fills 53.92% of the frozen outline at synthesis by the specification's definition, and the requantizer region grew westward to 944.64 x 424.30 um at 60% of its rows (11,357 cells). No timing, slew or density problem appeared, so no closure round was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-2)
     - final (signoff-3)
   * - setup slack, func, slow
     - +0.70 ns
     - +0.59 ns
   * - hold slack, worst
     - +0.04 ns (shift, fast)
     - +0.03 ns (func and shift, fast)
   * - clk insertion and skew, all sinks with SRAM clock pins (own check)
     - 1.777 ns, 0.309 ns (slow)
     - 1.815 ns, 0.395 ns (slow); 1.206, 0.301 (typical); 0.847, 0.232 (fast)
   * - IR drop, fed at the TopMetal2 crossings
     - 0.074%
     - 0.074% (0.884 mV)
   * - power on the workload
     - 76.5 mW
     - 81.4 mW
   * - utilization, specification's definition, final DEF (own check)
     - 53.81%
     - 58.44%
   * - die area
     - 2,824,399 um2
     - 2,824,399 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.8%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Sign-off's frozen check found ports, pin shapes, pin order and outline equal to the base's final DEF, and the own SRAM comparison found die, rows, pins and all nine SRAM places and orientations equal. Sign-off counts 22,048 cells added, 16,631 removed and 46,071 moved against the base, as expected of a re-placement. The scan shift flushed all eight chains (1,027 and 1,026 flip-flops, within 0.1%), the four-state reset check passed on the RTL and the routed netlist, and the feed points of the power sources equal the base's (same grid).

Worst setup path, func, slow (``scripts/worst_path.py``):

::

   Startpoint: dram_rd_rsp_data[44] (input port clocked by clk)
   Endpoint: u_fetch.fill_entries[0][30]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
     7 stages; largest:
     2  117.2011    1.5065    1.2174    8.2070 ^ _061254_/Y (sg13g2_a21oi_1)
     -0.4188    9.2657   library setup time
     0.5871   slack (MET)

An a21oi_1 drives 117 fF at a slew of 1.5 ns. If margin were needed, the first step would be to size that gate up or buffer its load in an ECO, which repair left alone because the path met. The requantizer's new look-ahead is not among the worst paths.

Worst hold path, fast corner:

::

   Startpoint: u_fetch.fill_entries[1][45]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_ref_banks.u_ref_bank1.u_macro (rising edge-triggered flip-flop clocked by clk)
      0.3883    1.0864   library hold time
      0.0292   slack (MET)

As in the base, the SRAM's data hold time (0.39 ns at fast) sets it. A larger hold margin in the flow (``HOLD_SLACK_MARGIN``, now 0.1 ns) would be the next step if the chip's own clock uncertainty needed more.
