views-3: views of the mended RTL's databases
============================================

The hand-off views of the six databases of runs m01 and signoff-5 were built and checked in the work checkout on 2026-12-26, with 4 threads a session, at commits 25afafb (base, final, the spare-cell database, the low-power revision and the speed grade) and 4fd6c23 (ECO 1, after its database was made again). Each configuration's views read the parasitics of its sign-off run in signoff-5.

Commands: ``make views-REVISION``, then ``make views-check-liberty VIEWS_REVISION=REVISION`` and ``make views-check-access VIEWS_REVISION=REVISION`` for each, ``make views-compare-abstracts``, ``make REVISION=final_lp views-compare-macros`` and ``make views-check-selftest``. ``make views-check``, which runs the same checks over every database in one command, was not run as such.

Verdicts
--------

- Abstracts: the final revision's equals the base's, and those of the spare-cell database, ECO 1, the low-power revision and the speed grade equal the final revision's (compare_abstracts PASS each). SRAMs, die, rows and pins of every later database equal the base's (compare_macros PASS, run by each configuration's own checks in signoff-5).
- Pin access: the layout tool's router reached all 454 signal pins of every abstract with no violation, with the platform's tracks and with the block's own (12 runs, PASS each).
- Timing models against the layout's own port timing, tolerance 15 ps, and up to 250 ps on the safe side: every arc of base, final, the spare-cell database, ECO 1 and the speed grade is within bounds. The low-power revision fails one arc of 1,751 at the fast corner: the setup arc of ``ahb_wdata[30]`` (falling) is 15.23 ps optimistic (model 25.2 ps, layout 40.4 ps). Its port buffer ``input2871`` stands at (1080.0, 529.2) um, 1,083 um from the pin at the west edge, so the pin carries about 1 mm of wire, which the model lumps into the pin's capacitance. Final and the spare-cell database have the same kind of arc at 13.8 ps (``ahb_wdata[16]``), inside the tolerance; the speed grade, whose flow moves each input buffer that stands more than 100 um from its pin to the pin after global placement, keeps its setup arcs within 6.9 ps.

Worst difference of model and layout by kind of arc, in ps (negative: the model is earlier; "safe" marks an arc beyond 15 ps on the safe side):

.. list-table::
   :header-rows: 1

   * - database, corner
     - setup
     - hold
     - clock to output, early
     - clock to output, late
     - verdict
   * - base, slow
     - +11.99 (``ahb_size[0]``)
     - +6.68 (``scan_in[6]``)
     - -2.11 (``dram_wr_data_data[57]``)
     - +2.14 (``dram_wr_data_data[0]``)
     - PASS
   * - base, typical
     - +9.12 (``ahb_size[0]``)
     - +6.32 (``ahb_wdata[21]``)
     - -1.47 (``vlc_data[50]``)
     - -1.57 (``vlc_data[50]``)
     - PASS
   * - base, fast
     - -7.86 (``scan_in[6]``)
     - +7.11 (``scan_in[6]``)
     - -1.19 (``dram_wr_req_addr[18]``)
     - +1.12 (``dram_wr_req_addr[2]``)
     - PASS
   * - final, slow
     - -13.81 (``ahb_wdata[16]``)
     - +12.65 (``ahb_wdata[16]``)
     - -1.39 (``vlc_data[30]``)
     - +3.72 (``dram_rd_rsp_ready``)
     - PASS
   * - final, typical
     - -11.90 (``ahb_wdata[16]``)
     - +10.88 (``ahb_wdata[16]``)
     - -0.97 (``ahb_rdata[3]``)
     - +2.90 (``dram_wr_data_data[37]``)
     - PASS
   * - final, fast
     - -13.64 (``ahb_wdata[16]``)
     - +12.43 (``ahb_wdata[16]``)
     - -1.12 (``ahb_rdata[2]``)
     - +1.78 (``dram_wr_data_data[37]``)
     - PASS
   * - spares, slow
     - -13.81 (``ahb_wdata[16]``)
     - +12.65 (``ahb_wdata[16]``)
     - -1.32 (``vlc_data[30]``)
     - +3.72 (``dram_rd_rsp_ready``)
     - PASS
   * - spares, typical
     - -11.90 (``ahb_wdata[16]``)
     - +10.88 (``ahb_wdata[16]``)
     - -0.97 (``ahb_rdata[3]``)
     - +2.90 (``dram_wr_data_data[37]``)
     - PASS
   * - spares, fast
     - -13.63 (``ahb_wdata[16]``)
     - +12.43 (``ahb_wdata[16]``)
     - -1.12 (``ahb_rdata[2]``)
     - +1.78 (``dram_wr_data_data[37]``)
     - PASS
   * - ECO 1, slow
     - -13.81 (``ahb_wdata[16]``)
     - +12.66 (``ahb_wdata[16]``)
     - -1.43 (``vlc_data[30]``)
     - +3.72 (``dram_rd_rsp_ready``)
     - PASS
   * - ECO 1, typical
     - -11.90 (``ahb_wdata[16]``)
     - +10.88 (``ahb_wdata[16]``)
     - -0.97 (``ahb_rdata[3]``)
     - +2.90 (``dram_wr_data_data[37]``)
     - PASS
   * - ECO 1, fast
     - -13.64 (``ahb_wdata[16]``)
     - +12.43 (``ahb_wdata[16]``)
     - -1.12 (``ahb_rdata[2]``)
     - +1.78 (``dram_wr_data_data[37]``)
     - PASS
   * - low power, slow
     - -13.42 (``ahb_wdata[21]``)
     - +12.48 (``ahb_wdata[21]``)
     - +1.56 (``ahb_rdata[29]``)
     - +3.23 (``ahb_readyout``)
     - PASS
   * - low power, typical
     - -13.25 (``ahb_wdata[30]``)
     - +12.20 (``ahb_wdata[30]``)
     - -1.45 (``vlc_data[26]``)
     - +2.55 (``scan_out[2]``)
     - PASS
   * - low power, fast
     - -15.23 (``ahb_wdata[30]``), FAIL
     - +13.94 (``ahb_wdata[30]``)
     - -0.78 (``vlc_data[10]``)
     - +2.12 (``vld_ready``)
     - FAIL, 1 arc
   * - speed grade, slow
     - +6.89 (``ahb_addr[0]``)
     - +0.91 (``ahb_size[0]``)
     - -48.61 (``dram_wr_data_data[30]``), safe
     - +2.59 (``scan_out[2]``)
     - PASS
   * - speed grade, typical
     - +5.37 (``ahb_addr[0]``)
     - +0.81 (``ahb_size[0]``)
     - -2.30 (``vlc_data[50]``)
     - -2.43 (``vlc_data[50]``)
     - PASS
   * - speed grade, fast
     - +3.77 (``dram_rd_rsp_data[61]``)
     - +0.48 (``ahb_addr[1]``)
     - -1.69 (``dram_rd_req_addr[24]``)
     - -1.78 (``dram_rd_req_addr[24]``)
     - PASS

What was not done
-----------------

- The low-power revision's miss was not repaired: moving its input buffers to the pins, as the speed grade's flow does, changes its layout, which would need its layout stages and its sign-off again.
- No release run made these views from a clean checkout.
