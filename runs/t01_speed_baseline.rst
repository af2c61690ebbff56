t01: the low-power RTL placed at 7.407 ns
=========================================

The low-power revision's RTL, unchanged, was synthesized with the speed grade's constraints and laid out in the base revision's floorplan up to the clock tree (commit 343c3a8, ``make REVISION=final_fast_full FINAL_FAST_PATCHES="eco/final.patch eco/final_eco1.patch eco/final_lp.patch" layout-cts``, 8 threads). Synthesis gave 45,879 cells with 8,214 flip-flops, 352 more than at 8.474 ns. Placement took 2 minutes and the tree under 2. Each stage was read with ``make REVISION=final_fast_full layout-classes`` (flow/path_classes.tcl of commit f08c09f), which gives the worst setup path of each class at the slow corner in functional mode, its depth in cells and the number of failing endpoints. The stages are the placement after design repair and before timing repair (3_4, ideal clocks), the placement after the flow's timing repair (3_5, ideal clocks), and the clock tree after its repair (4_1, propagated clocks). All are on placement parasitics.

.. list-table::
   :header-rows: 1

   * - class (endpoints or startpoints)
     - 3_4 slack, depth, failing
     - 3_5 slack, depth
     - 4_1 slack, depth, failing
   * - tile multipliers (product registers)
     - -0.543 ns, 37, 48
     - +0.265 ns, 35
     - +0.223 ns, 33, 0
   * - tile accumulators
     - -0.821 ns, 34, 16
     - +0.092 ns, 31
     - +0.282 ns, 36, 0
   * - SRAM reads into capture registers (all are the matrix store's)
     - +0.066 ns, 1, 0
     - +0.055 ns, 1
     - -0.053 ns, 1, 35
   * - requantizer, paths into it
     - -0.419 ns, 14, 18
     - +0.464 ns, 12
     - +0.251 ns, 35, 0
   * - requantizer, paths from it
     - -0.218 ns, 34, 10
     - +0.466 ns, 35
     - +0.251 ns, 35, 0
   * - register block, paths into it
     - -0.401 ns, 14, 17
     - +0.418 ns, 14
     - +0.924 ns, 15, 0
   * - dequantizer
     - -0.164 ns, 21, 2
     - +0.647 ns, 28
     - +0.557 ns, 27, 0
   * - fetch, DRAM and other input ports
     - -1.324 ns, 6, 68 (146 from all inputs)
     - +0.425 ns, 9
     - +0.277 ns, 9, 0
   * - output ports
     - +0.038 ns, 8, 0
     - +0.298 ns, 10
     - +0.316 ns, 9, 0
   * - clock gate enables
     - -0.214 ns, 6, 16
     - +0.907 ns, 8
     - +0.555 ns, 10, 0
   * - SRAM inputs
     - -0.187 ns, 18, 3
     - +1.070 ns, 19
     - +1.123 ns, 13, 0
   * - every path
     - -1.882 ns, 18, 290
     - +0.055 ns, 1
     - -0.053 ns, 1, 35

The worst path before timing repair ran from ``u_vld_in.in_read_ptr`` into ``u_vld_in.quant_mb[0]`` (-1.882 ns), and the worst multiplier path from ``u_tile.coef[3][5]`` into ``u_tile.product[3][3][20]``, 37 cells deep. Its operand bit drove a ``buf_2`` into 98 fF and an ``inv_1`` into 119 fF, 0.725 ns at 0.62 ns of slew, before the partial products began. The flow's timing repair sized that fan-out and the rest, so that after placement only the matrix store's read stayed within 0.1 ns.

Once the tree was built, the one failing class was the matrix store's read, -0.053 ns on 35 of its 64 capture registers, with its clock pin at 1.643 ns and the registers' median at 1.642 ns. This is the budget of the design review's S2: with a balanced tree, nothing is left for the read. The multipliers kept +0.223 ns and the requantizer +0.251 ns. At 8.474 ns the low-power layout lost 0.34 ns on its multiplier path from the tree to global routing and 0.36 ns to sign-off (1.092 ns at its tree, 0.751 ns at global route, the same paths read on final_lp_full), while its requantizer kept its slack (1.052 ns at the tree, 1.067 ns at sign-off). On that showing, this layout would miss on the multipliers after routing and keep only 0.25 ns through the requantizer, against 0.6 ns.

Neither class needed the RTL to change in the next attempt (t02), so the first RTL steps of the plan (a sized operand fan-out, a faster final adder and a recoded matrix operand) were left for the case where repair with margin would not close them.
