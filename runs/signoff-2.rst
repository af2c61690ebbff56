Sign-off run 2: make signoff from a clean checkout
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 7644acc, with an empty build folder. Synthesis, the layout flow to GDS, the whole sign-off run and the own checks took 32 minutes on 8 layout threads, 29 of them in sign-off (DRC alone 1,742 s). The clone had no locked limits beside it, so sign-off printed the lock check as not applicable; the same check passed in the checkout that holds them, and in CI.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1742 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS humpback_tr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks PASS

Against sign-off run 1 the structure items are now listed with their reasons, and the bench's memory makes writes visible only at their acknowledge. The bench gained a picture-fence case and a test of the test-mode reset bypass, which caught two more mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, func, slow
     - +0.70 ns
     - +0.70 ns
   * - hold slack, worst (shift, fast)
     - +0.04 ns
     - +0.04 ns
   * - clk insertion and skew, registers, slow
     - 1.60 ns, 0.27 ns
     - 1.60 ns, 0.27 ns
   * - clk insertion and skew, all sinks with SRAM clock pins (own check)
     - not run
     - 1.777 ns, 0.309 ns (slow); 1.165, 0.229 (typical); 0.807, 0.174 (fast)
   * - IR drop, fed at the TopMetal2 crossings
     - 0.073% over whole pins
     - 0.074% (0.888 mV)
   * - power on the workload
     - 76.5 mW
     - 76.5 mW
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.1%, 98.5%
     - 99.1%, 98.7%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The own checks flushed a pattern through all eight chains (935 and 934 flops), found no unknown control output after reset on the RTL or the routed netlist, and passed the floorplan rules on the final DEF at 53.81% utilization by the specification's definition (sign-off's own figure, with macros counted, is 62.4%). The figures rest on the kit's Liberty views of the SRAMs at all three corners. Equivalence of the final netlist with the RTL rests on a proof for 24,413 of 24,873 compare points and on 20,000 random cycles for the other 460, most of them in the dequantizer's step products.

Worst paths
-----------

From the whole sign-off run's reports of the same final DEF (sha256 fb1162c5...) in the working checkout, printed by ``scripts/worst_path.py``. Setup, func, slow corner, slack +0.70 ns:

::

   Startpoint: u_tile.data[2][1]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tile.product[2][0][20]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
     39 stages; largest:
     1    6.1073    0.0610    0.3627    2.0751 v u_tile.data[2][1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     8   45.8754    0.2969    0.3009    3.1196 ^ fanout87824/X (sg13g2_buf_1)
     -0.2500    9.7274   clock uncertainty
     -0.3489    9.4875   library setup time
     0.7035   slack (MET)

It is one of the tile's 16 x 16 multipliers, from an operand register to its product register, 39 cells deep. If margin were needed, the next step would be to move the partial-product reduction's last adder stage behind the product register, which the accumulate loop's one-cycle budget allows, or to size up the operand fan-out (each operand bit drives eight partial-product gates through one buf_1).

Hold, shift mode, fast corner, slack +0.04 ns (the worst of the run):

::

   Startpoint: u_ahb_slave.req_toggle$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_regs.u_req_sync.stages[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
     4  182.8030    0.1997    0.2427    0.6243 v u_ahb_slave.req_toggle$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      0.0500    0.7935   clock uncertainty
     -0.1376    0.6559   library hold time
      0.0408   slack (MET)

This is the request toggle into its synchronizer, timed only in shift mode where both clocks come from one source. The next step would be a hold buffer on that net or placing the synchronizer nearer the hclk tree's leaf; in func mode the path is a synchronized crossing and is not timed. The worst func hold is +0.06 ns, from ``u_fetch.fill_entries[0][43]`` into ``u_ref_bank1``'s data pin, where the SRAM's hold time (0.38 ns at fast) dominates.
