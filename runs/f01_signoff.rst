f01 to f05: sign-off on the routed block
========================================

The routed block was run through ``signoff`` for placement, macros, grid, routing, antenna, clocks, slack and electrical, each run with its own output folder. The first four runs each failed on one cause, which was mended in the flow before the next.

.. list-table::
   :header-rows: 1

   * - run
     - what failed
     - cause
     - change
   * - f01
     - hold in shift, -0.18 ns, ``u_ahb_slave.hclk_alive`` to ``u_regs.u_hclk_alive_sync.stages[0]``, and 4 more paths from ``hclk`` to ``clk``
     - The flow's constraints drop hold between the asynchronous clocks, but shift times them together, and the ``hclk`` tree is 0.7 ns shorter.
     - After the clock tree the flow takes back the hold exceptions between ``clk`` and ``hclk`` before it repairs.
   * - f01
     - ``port_buffers: ... scan_in[6]``
     - Timing repair removed a buffer that the stitching had put at the port.
     - The scan port buffers are marked do-not-touch.
   * - f02
     - slew on 7 pins, up to 3.30 ns against 2.51 ns
     - Timing repair at global route rebuilt logic after the last design repair.
     - Slew and load are repaired again on the global routes, 20% under the limits, then hold.
   * - f03
     - slew on 6 pins, up to 2.62 ns
     - Sign-off's maximum RC is about 11% above the flow's.
     - The margin became 30%.
   * - f04
     - slew on 7 pins, up to 3.37 ns
     - Wires of up to 1.1 mm on Metal1 (g01 to g03).
     - Metal2 is the lowest routing layer.

f05 passed all eight groups.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... cell_area_um2=9.7705e+05 wire_length_um=3.9926e+06 period_ns=8.474 setup_slack_ns=0.70353 hold_slack_ns=0.040841

The other groups (function, logic, power, ir, drc, lvs, constraints and the project's) were not run here.
