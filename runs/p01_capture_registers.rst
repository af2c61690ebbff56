p01 to p05: capture registers and the requantizer region
========================================================

The first placement of the synthesized netlist (54,032 cells, 7,477 flip-flops) met setup at the placement estimate, but 48 SRAM data outputs drove more than their 0.06 pF limit.

::

   u_err_writeback.u_err_wb.u_macro/A_DOUT[34]    0.06    0.17   -0.10 (VIOLATED)
   u_err_writeback.u_err_wb.u_macro/A_DOUT[38]    0.06    0.14   -0.08 (VIOLATED)

Global placement had pulled each capture register towards the logic it feeds, so the read data crossed the channels on long wires. From p02 on, the capture registers (with a hold mux in front of them, where there is one) are moved to their SRAM's output pins after global placement, one row beyond the halo, before repair and legalization.

In p02 the registers of ``u_err_wb`` still failed. That SRAM faces into the requantizer region, which was a fence, so the legalizer pushed them out again. In p03 they joined the region's group, and their output limits were met, but the fence then pushed every new repair buffer on the region's nets outside it, and 41 slews failed (``u_err_wb`` ``A_BM[40]`` at 2.08 ns against 0.60). From p04 on, the region and its partial blockage steer global placement only and are removed before detailed placement. The region's cells then stay where global placement left them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup (ns)
     - worst hold (ns)
     - global route estimate WNS / TNS (ns)
     - overflow (tracks)
     - slew and load failures
   * - p01
     - first placement
     - +0.74
     - -0.56
     - -0.73 / -13.17
     - 3,228
     - 65
   * - p02
     - capture registers at their pins
     - +1.09
     - -0.56
     - -0.97 / -7.78
     - 2,688
     - 37
   * - p03
     - ``u_err_wb`` registers in the fenced region
     - +1.12
     - -0.56
     - 0 / 0
     - 2,026
     - 41
   * - p04
     - region released before legalization
     - +1.12
     - -0.57
     - 0 / 0
     - 14
     - 2
   * - p05
     - the final flow (Metal2 lowest, g03)
     - +1.11
     - -0.56
     - 0 / 0
     - 12
     - 0

Setup and hold are read at the slow corner from the placement estimate, with 5% derates and 0.25 ns of setup uncertainty, before the clock tree. The overflow is that of a trial global route with the floorplan's flat layer adjustment of 0.3. p05 has 60,593 cells of 951,383 um2, which is 52.4% of the free core area, and passes ``scripts/check_floorplan.py``. The target of no worse than -0.42 ns after placement is met in every run.

What limits timing after placement
----------------------------------

* The read of the shift-matrix store binds setup. Its clock-to-output is 6.77 ns at the slow corner, so the capture register at the pin has 1.12 ns left after its own setup time and the uncertainty. The other SRAM reads follow within 0.1 ns. No logic path comes closer.
* The asynchronous group (``rst_n`` and ``test_mode`` into every reset pin, bounded at 8.0 ns) arrives at 6.19 ns through a reset tree of 20 buffers to 7,477 flip-flops.
* Hold misses by up to 0.57 ns with ideal clocks, and is repaired after the clock tree.
* Congestion gathers in the spine west of the intermediate store (x 1,200 to 1,400 um, y 400 to 1,000 um), on Metal2, where the bank, matrix and tile wires meet beside channel E2.
