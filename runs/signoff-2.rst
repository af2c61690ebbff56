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
