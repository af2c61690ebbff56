l01: the first clock trees of the low-power revision
====================================================

The low-power revision's full layout (``make REVISION=final_lp_full layout``, 8 threads) was built nine times before its clock tree was kept. Each tree was read at the clock-tree stage, before routing, on placement parasitics. Each tree from layout 4 on was judged on the three readings that the design review's L2 asks for, with ``make REVISION=final_lp_full layout-gating LAYOUT_STAGE=4_cts LAYOUT_STAGE_SDC=4_cts CORNERS=slow`` and again with ``CORNERS=fast``, one corner a session.

Layout 1 (commit 4115134, eight flip-flops a gate, 761 gates): the tree builder put a buffer under every gate (589 ``buf_4``, 140 ``buf_8``, 26 ``buf_2``, 5 ``buf_16``), because a gate cannot meet its leaf slew aim of 84 ps. That breaks L2. Power over the window on this layout (``signoff run --only power`` on a scratch copy of the configuration) was 58.29 mW, so the goal left room for more gates.

Scratch sessions on layout 1's placement then tried the tree builder's options. Building the tree on the root nets alone (``-clk_nets``), or holding the gate nets from buffering, left no buffer under a gate but showed why the builder had added them: synthesis groups a register's bits by name, and placement scatters them along the data path, so gate nets ran up to 0.8 mm and gated clock pins reached 1.4 ns of slew at slow. ``-clone_clock_gates`` made no copies. Dealing each register's flip-flops out to its gates by place, eight a gate, shortened the nets but left most gated clock pins at 0.15 ns to 0.2 ns at the typical corner, against sign-off's limit of 150 ps.

Layouts 2 and 3 (commits dd0eeee and e6f250a): four flip-flops a gate (1,463 gates), the deal by place and copies of spread gates (flow/cts_gates.tcl), with the gate nets held from buffering. 67 copies were made and the longest gate net fell from 744 um to 81 um. The worst gated clock-pin slew was 0.126 ns at the typical corner in the placement estimate. The clock tree needed 665 buffers, against 1,315 in layout 1 and 1,373 in the final revision. But an SRAM's clock pin, hung on the nearest leaf after the tree was built, took a leaf of gates, which the tree makes early by a gate's delay:

::

   gating: free    1323 pins, clk arrives 1.329 to 1.702 ns
   gating: sram      11 pins, clk arrives 1.193 to 1.617 ns, earliest at u_ref_banks.u_ref_bank1.u_macro
   gating: clk over every sink 1.193 to 1.702 ns, spread 0.509 ns

Layout 3 was still routed and read by sign-off (``--only timing,power``, run lp3): timing, clocks and electrical passed, with setup +0.604 ns, hold +0.053 ns and 62.12 mW over the window.

Layout 4 (the flow of commit 53dd1db): SRAM clock pins joined only leaves that drive flip-flops. Before routing the spread was 0.352 ns at slow, but after the fill entries moved under the DRAM pins (run l02) the nearest leaf of flip-flops lay up to 616 um from an SRAM and came 0.3 ns late (spread 0.582 ns), and an SRAM pin on a leaf of six gates made their flip-flops 0.2 ns late. Choosing, among the twelve nearest leaves, the one whose arrival lay nearest the registers' median (commit 1d22697) gave 0.424 ns before routing, but sign-off then found the SRAM pins' extra wire slowing their leaves' flip-flops to 0.24 ns of slew at the typical corner, and one SRAM 0.25 ns late at the fast corner, where hold into it missed.

Layout 9 (the flow of commit be51065): each SRAM clock pin has a copy of a leaf buffer of its own, placed at the pin, fed from the leaf's parent and chosen for its arrival at both corners. Its tree, judged before routing:

.. list-table::
   :header-rows: 1

   * - reading at the clock-tree stage
     - slow
     - fast
   * - clk arrival, free flip-flops (1,323)
     - 1.429 to 1.737 ns
     - 0.662 to 0.851 ns
   * - clk arrival, gated flip-flops (5,714)
     - 1.428 to 1.743 ns
     - 0.662 to 0.867 ns
   * - clk arrival, tile flip-flops (1,088)
     - 1.475 to 1.728 ns
     - 0.675 to 0.796 ns
   * - clk arrival, SRAM clock pins (11)
     - 1.461 to 1.706 ns
     - 0.697 to 0.804 ns
   * - spread over every sink (limit 0.6 ns)
     - 0.316 ns
     - 0.205 ns
   * - worst hold of an SRAM input launched from a gated register
     - +0.312 ns, a ``u_fetch`` fill entry into a reference bank
     - +0.113 ns, the same
   * - worst setup of a gate's enable from a register
     - +2.163 ns
     - +5.662 ns

The gates' clock pins are reached about a gate's delay before the free leaves' flip-flops, so gated and free flip-flops arrive together, and no buffer sits under a gate. The fill entries into the reference banks were the worst hold path of ECO 1 (+0.029 ns at fast after routing); here, before routing, they hold +0.113 ns, above the flow's hold margin. Layout 9 went on to routing, the spare stage and the hold repair, and run l02 gives its sign-off.
