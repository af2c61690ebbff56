c01 to c03: clock tree and the SRAM clock pins
==============================================

The clock tree must reach every ``clk`` sink, SRAM clock pins included, within 2.7 ns and with at most 0.6 ns of skew.

The tree builder's default run (c01) spent skew on the data paths, and its registers' latency ran from 0.98 to 1.78 ns. With ``-max_skew 0.4`` (c02) the registers came within 375 ps, but the builder put the eleven SRAM clock pins on a tree of their own that reaches them much earlier:

::

   0.61         network latency u_ref_banks.u_ref_bank3.u_macro/A_CLK
           1.80 network latency u_tile.coef[0][15]$_DFFE_PP0P_/CLK
           1.19 skew

From c03 on, the SRAM clock pins are taken off the clock net before the tree is built, and afterwards each is connected to the nearest leaf of the ungated ``clk`` tree that drives fewer than eight pins (30 to 106 um away). The builder then balanced the registers alone within 73 ps.

.. list-table::
   :header-rows: 1

   * - run
     - latency at the slow corner (ns)
     - skew, SRAM pins included (ns)
     - worst setup (ns)
     - worst hold (ns)
     - hold buffers
   * - c01
     - 0.98 to 1.78
     - 0.80
     - not timed
     - not timed
     - 70
   * - c02
     - 0.61 to 1.80
     - 1.19
     - +1.17
     - +0.10
     - 142
   * - c03
     - 1.38 to 1.61
     - 0.23
     - +1.00
     - +0.10
     - 283
   * - c04
     - 1.48 to 1.76
     - 0.28
     - +0.96
     - +0.10
     - 390

Skew is read with derates and without common-path credit. The hold buffers grew in c03 because the SRAM pins now see the registers' latency, and their address and data inputs needed hold padding (hold margin 0.1 ns). c04 is the final flow, which also repairs hold between ``clk`` and ``hclk`` (f01). The gated tile clock reaches its clock gate 0.94 ns before the last register, which ``report_clock_skew`` shows as 1.2 ns of setup skew on the gate's enable. The enable path meets setup.
