Views 2: the released databases' views with the views' timer setting
====================================================================

Up to release 1.2 the timing models were written in a session that timed a gate's inputs as switching together; since commit 0d59082 both views sessions time them apart, as sign-off does (tools/views_timer.tcl). This run rebuilt the views of the four databases that release 1.2 had built the old way and checked them.

Made on 2026-12-24 in the work checkout at commit c4286da (the later commits of this session change no file that the views or these layouts read), with 4 threads a session:

1. ``make layouts`` rebuilt every database from synthesis, since a constraint copy was older than its source. The DEFs of base, final, the spare-cell database, ECO 1 and the low-power revision's three stages came out byte-identical to the ones built before release 1.2, which release-3's clean checkout had matched (sha1 of base d99dc3d79a72, final 715eaf0e62ae, spares 43e247097297, ECO 1 a4fc5025b134, final_lp df3f03e93ccf).
2. ``make views-REVISION``, ``make views-check-liberty VIEWS_REVISION=REVISION`` and ``make views-check-access VIEWS_REVISION=REVISION`` for base, final and final_spares on the parasitics of their sign-off runs in run memory-1, and for ECO 1 on those of its sign-off run in run memory-2.

Every check passed. The worst difference of model and layout by kind of arc, in ps (negative: the model is earlier; the check allows 15 ps either way, and up to 250 ps on the safe side):

.. list-table::
   :header-rows: 1

   * - database, corner
     - setup
     - hold
     - clock to output, early
     - clock to output, late
   * - base, slow
     - +8.49 (``ahb_size[0]``)
     - +7.10
     - -19.62 (safe side, ``dram_wr_data_data[5]``)
     - +2.07
   * - base, typical
     - +8.45
     - +6.36
     - -1.24
     - +1.82
   * - base, fast
     - -7.39 (``scan_in[6]``)
     - +6.70
     - -1.11
     - -1.12
   * - final, slow
     - -12.45 (``ahb_wdata[18]``)
     - +11.45
     - -1.99
     - -2.09
   * - final, typical
     - -11.22
     - +10.33
     - -1.92
     - +2.07
   * - final, fast
     - -12.42
     - +11.35
     - -1.44
     - +1.05
   * - spares, slow
     - -12.45
     - +11.45
     - -31.90 (safe side, ``dram_wr_data_data[2]``)
     - -2.08
   * - spares, typical and fast
     - -11.22, -12.42
     - +10.33, +11.35
     - -1.92, -1.30
     - +2.01, -1.07
   * - ECO 1, slow
     - -12.45
     - +11.45
     - -32.02 (safe side)
     - -2.08
   * - ECO 1, typical and fast
     - -11.22, -12.43
     - +10.32, +11.35
     - -1.99, -13.95
     - +2.01, -1.07

Pin access passed on all four abstracts with the platform's tracks and with the block's own: 454 signal pins, 454 nets, none unrouted, no violation.

The early clock-to-output arcs that release-3 listed up to 118 ps ahead of the layout on these databases are now within 32 ps. What remains on the safe side at slow is the model's table lookup at the outputs' loads, not the inputs' timing.

The setup arcs of ``ahb_wdata[18]`` on final, spares and ECO 1 stay 11 to 12.5 ps early, inside the tolerance. The input's pin carries about a millimetre of wire to its buffer, as the speed grade's ``ahb_wdata[17]`` and ``[18]`` did; run t06 gives the cause. These layouts are released and stay as they are.

The low-power revision's views had been built with the setting already (the design review's R5: every clock-to-output arc within 2.4 ps) and were not rebuilt here.
