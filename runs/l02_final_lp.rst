l02: sign-off of the low-power revision
======================================

The low-power revision (Humpback-tr specification, Low-power revision) was built at commit 475edf1 by ``make REVISION=final_lp synth``, ``make REVISION=final_lp_full layout``, ``make REVISION=final_lp_spares layout`` and ``make REVISION=final_lp layout``, at 8 threads, and signed off with ``make REVISION=final_lp signoff-revision SIGNOFF_ARGS="--record -j 12"``:

::

   PASS  slack        42 of 42 items passed, 450 s
   PASS  clocks       16 of 16 items passed, 1041 s
   PASS  power        4 of 4 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 3670 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS humpback_tr_final_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks PASS

The own checks passed: scan shift through all eight chains (1,032 to 1,041 flip-flops), the clock tree at three corners, the four-state reset check, the floorplan, the supply feed points, the SRAM comparison with the base, region slack and the bench comparison with ECO 1. A fresh clone of 475edf1 with an empty build folder rebuilt every database of this run byte for byte with ``make layouts`` (30 minutes).

Four sign-off runs of earlier layouts failed before this one, each on a point that the next layout fixed (commits 1d22697 to 475edf1): the ``hclk`` part of chain 7 ended on a synchronizer's first stage, which fed the lockup latch (crossings); ten paths from the tile into an intermediate-store SRAM missed hold by up to 0.11 ns at fast, which the hold repair on sign-off's parasitics now mends; SRAM clock pins hung on leaves slowed those leaves' flip-flops to 0.24 ns of slew at typical, and spare flip-flops on far leaves reached 0.37 to 0.45 ns (clocks); and a parent net that fed three far spare islands through copies of its leaf buffer made its own flip-flops 0.77 ns late at slow, past the port-register skew bound of 0.5 ns.

Power
-----

Over the window from 200 us to 1,300 us of the workload run, against ECO 1 over the same window (``signoff run signoff/humpback_tr_final_eco1_window.toml --only power,ir`` on release 1.1's ECO 1 database), by sign-off's groups (``python3 scripts/power_groups.py``; the clock tree group holds the clock buffers and the clock gates):

.. list-table::
   :header-rows: 1

   * - group
     - ECO 1, mW
     - low power, mW
     - change
   * - clock tree
     - 15.66
     - 15.22
     - -2.8%
   * - flip-flops
     - 43.88
     - 19.53
     - -55.5%
   * - logic
     - 13.81
     - 13.61
     - -1.5%
   * - SRAMs
     - 14.97
     - 14.97
     - 0.0%
   * - total (goal at most 66.2)
     - 88.32
     - 63.33
     - -28.3%
   * - whole workload run (``signoff/humpback_tr_final_lp_whole.toml --only power``)
     - 82.2 (release-2)
     - 56.90
     - -30.8%

By unit, over the window: the weighting tables fell from 10.39 to 0.98 mW, the register block from 4.19 to 0.91, the dequantizer from 4.36 to 1.74, the requantizer from 6.34 to 3.66, fetch from 3.45 to 1.90, vlc_out from 1.69 to 0.68 and vld_in from 1.61 to 1.16 mW; the clock tree's own buffers from 15.49 to 11.55 mW. The tile (8.03 mW, already gated), the SRAMs and the logic without a unit in its name (13.56 mW) barely moved. The spare cells draw 0.86 mW against 0.65.

Gating (``make final_lp-activity``): 5,772 of 8,214 flip-flops (70.3%) are gated in RTL, and their gates open in 8.9% of the window's cycles, weighted by flip-flops: never for the weighting, offset and error-base tables, a third of the cycles for the pipeline stages, 0.02% to 16.7% for the queue entries. The layout has 1,535 gates: 1,463 from synthesis (eight groups of constant flip-flops left none) and 72 copies made by place, besides the tile's. The clock tree (``clk``) has 762 buffers from the tree builder (ECO 1: 1,373), 615 of them at the leaves (1,144), in 8 to 9 levels (8), plus 11 buffers for the SRAM clock pins and the spare islands' copies.

Timing and clock tree
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (release-2)
     - low power (l02)
   * - worst setup, func, slow
     - +0.584 ns
     - +0.728 ns
   * - worst hold, fast, func and shift
     - +0.019 ns
     - +0.093 ns
   * - scan shift setup, slow
     - +3.03 ns
     - +2.95 ns
   * - clk insertion and skew over every sink, slow (own check)
     - 1.812 ns, 0.391 ns
     - 1.815 ns, 0.529 ns
   * - skew at typical and fast (own check)
     - not recorded here
     - 0.358 ns, 0.262 ns
   * - largest clock-pin slew, typical
     - within 150 ps
     - 112 ps
   * - setup slack through requant and regs (``make REVISION=final_lp region-slack``, at least 0.6 ns)
     - 1.26 ns on the paths that ECO 1 changed
     - 1.067 ns (requant), 1.410 ns (regs)
   * - utilization on the final DEF (45% to 60%)
     - 59.24%
     - 55.77%
   * - cells at synthesis (at most 58,000)
     - 57,705
     - 45,527
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The skew rose from 0.391 ns to 0.529 ns at slow, within the 0.6 ns limit but with less room than ECO 1's; the spread before routing was 0.316 ns (run l01). The hold repair on sign-off's parasitics found +0.070 ns at worst on this database and padded the ends under 0.05 ns with delay cells, rerouting 214 nets. The spare stage repaired 13 of the 138 chain links with 17 delay cells (worst link -0.094 ns before, +0.101 ns after, timed on global routes). The DRAM input path that bound the final revision (``make REVISION=final_lp path-report``) now has +1.42 ns: the fill entries sit under the pins, the largest net on the path is 35 fF driven by a ``buf_1`` at 0.19 ns of slew, and the entry's input net is 9 fF, where the final revision had an ``a21oi_1`` driving 117 fF at 1.5 ns.

Static IR drop
--------------

``python3 scripts/ir_worst.py`` on sign-off's voltage files:

.. list-table::
   :header-rows: 1

   * - run
     - VDD worst
     - VSS worst
   * - final revision (``final_drop``, whole run)
     - 0.884 mV at (15.3, 559.0), west edge
     - 0.755 mV at (595.8, 230.2)
   * - ECO 1 over the window
     - 1.502 mV (0.1252%) at (815.3, 348.3), ``hclk`` tree buffer beside the matrix store's halo
     - 0.835 mV
   * - ECO 1 over the window, decoupling cells taken out of the DEF
     - 0.890 mV (0.0742%) at (549.1, 226.5)
     - 0.836 mV
   * - low power (l02)
     - 1.785 mV (0.1487%) at (827.1, 468.2), beside the matrix store's halo
     - 0.747 mV

ECO 1's worst VDD point lies in a row stretch between the matrix store's halo and a strap, fed from one end, that the spare stage filled with decoupling cells where the final revision had fill. The currents there did not change (the buffer draws 28 uW in both, and 56,126 decoupling cells leak 0.04 mW in all), the grid is byte for byte the same, and with the decoupling cells taken out of the DEF the drop falls back to 0.074% at the same currents. The rise therefore comes from the decoupling cells' supply pin shapes in the drop analysis's grid, not from more current or a weaker rail. The low-power database has 61,035 decoupling cells (2.02 nF by ``scripts/decap_capacitance.py``) and its worst VDD point lies in the same kind of stretch; 0.149% is far inside the 2% limit. ``scripts/ir_worst.py`` fails on a voltage file with a cut line, which was tried.

Not checked here
----------------

The views of the low-power database (``make views``, ``make views-check``) were not built or checked in this run; release-3 built and checked them on the same layout. The effect of four flip-flops a gate against eight on power was not measured on a routed layout of eight, since eight broke the slew limit; layout 1 of run l01 (eight a gate with a buffer under each gate) drew 58.29 mW over the window.
