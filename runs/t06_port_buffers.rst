t06: the speed grade with its input buffers at the pins
=======================================================

Attempt 5 changes one thing against run t05: after global placement, each input's port buffer that stands more than 100 um from its pin moves to the core's edge beside the pin and becomes a ``buf_4`` (flow/port_buffers.tcl, ``LAYOUT_PORT_BUFFERS_AT_PINS=100`` in the full layout's settings, commit b7e71c8). Detailed placement legalizes it and timing repair may buffer its wire. Everything else is t05's flow, and make rebuilt all three stages (``make layouts``, 8 threads).

Why: in t05's views, ``make views-check-liberty`` failed two or three setup arcs at each corner on ``ahb_wdata[17]`` and ``[18]``, the model up to 20.8 ps earlier than the layout. Their port buffers sat beside the AHB-Lite slave, 1,094 um and 1,091 um from the pins, so each pin carried the whole wire: 0.245 pF and 0.234 pF in the model, and a slew at the pin of 0.78 ns and 0.75 ns at slow from the specification's ``buf_2`` driver. The model lumps that wire into one pin capacitance, while the layout's timing sees its resistance. Global placement put 90 of the 200 inputs' buffers more than 100 um from their pins, up to 1,177 um.

Worst setup path by class at the slow corner (``make layout-classes``; t05's signed-off column for comparison; the last column on the signed-off database with sign-off's slow extraction, in the layout tool's timer):

.. list-table::
   :header-rows: 1

   * - class
     - tree
     - global route
     - signed off
     - t05 signed off
   * - tile multipliers
     - +0.786 ns (30 cells)
     - +0.424 ns (41)
     - +0.403 ns (41), ``u_tile.coef[2][1]`` into ``u_tile.product[2][2][20]``
     - +0.585 ns (37)
   * - tile accumulators
     - +0.842 ns (33)
     - +0.796 ns
     - +0.527 ns (32)
     - +0.850 ns
   * - matrix store read
     - +0.157 ns
     - +0.119 ns
     - +0.158 ns
     - +0.072 ns
   * - requantizer, into it
     - +0.944 ns
     - +0.861 ns
     - +0.776 ns
     - +0.850 ns
   * - requantizer, from it
     - +0.944 ns
     - +0.861 ns
     - +0.624 ns (``level_read_ptr[0]`` into ``u_vlc_out.vlc_data[36]``)
     - +0.638 ns
   * - register block, into it (against the flow's 6.4 ns bound)
     - +0.384 ns
     - +0.529 ns
     - +0.130 ns, which is +0.730 ns against sign-off's 7.0 ns
     - +0.442 ns
   * - fetch and DRAM inputs
     - +0.410 ns
     - +0.259 ns
     - +0.247 ns
     - +0.375 ns
   * - output ports
     - +0.430 ns
     - +0.243 ns
     - +0.251 ns
     - +0.338 ns
   * - clock gate enables
     - +0.502 ns
     - +0.501 ns
     - +0.504 ns
     - +0.430 ns
   * - SRAM inputs
     - +0.914 ns
     - +0.921 ns
     - +0.634 ns
     - +0.794 ns

The matrix store's read kept more room than in t05 without any late capture clock: the last hold repair found no capture register under 0.1 ns of setup on sign-off's extraction of the spare-cell database (``hold_eco: 0 capture registers on 0 later clock buffers``). Its worst setup there, -0.197 ns, is the tile's multiplier against the flow's own repair margin of 0.6 ns on those registers, +0.403 ns against sign-off's constraints.

Sign-off
--------

``make REVISION=final_fast signoff-revision SIGNOFF_ARGS="--record -j 3"`` (commit b7e71c8, work checkout, 12,339 s of sign-off, peak memory 14,620 MB; beside it ran ECO 1's sign-off until 00:50 and CI run ci-2) wrote the figures to runs/signoff.csv:

::

   OPEN  gatesim      22 of 24 items passed, 10990 s
           fail synth/test=resets: fails from ones: ... [544.0 ns] MISMATCH write data beat 0 before its request [open: ...]
           fail final/test=resets: fails from ones: ... [544.0 ns] MISMATCH read request at ffffffff is not 128-byte aligned [open: ...]
   PASS  mutants      2 of 2 items passed, 12322 s
   SIGNOFF OPEN humpback_tr_final_fast (not signed off): 29 passed; open: gatesim; not applicable: rebuilt, levels, faults, record
   own checks FAIL: clock-tree

Every other check passed: setup +0.158 ns (the matrix store's read, slow), hold +0.087 ns (fast), shift setup +2.818 ns, DRC, LVS, antennas, IR 0.138%, equivalence, coverage 98.86% of lines, mutants 28 of 30 and 20 of 20, crossings, and the goals: power 73.72 mW against 78.0 mW, block_cycles 192.55 against 194.5. gatesim's one open item is the resets run from the all-ones start (signoff/pending, run resets-1).

Power by sign-off's groups over 200 us to 1,120 us of the workload, against the low-power revision's run (build/signoff/humpback_tr_final_lp of run memory-1) scaled to 135 MHz (x 8.474/7.407), from ``python3 scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - group
     - final_lp x 1.144, mW
     - t05, mW
     - t06, mW
   * - clock tree
     - 17.41
     - 19.12
     - 18.52
   * - flip-flops
     - 22.34
     - 22.17
     - 22.20
   * - logic
     - 15.57
     - 15.96
     - 15.88
   * - SRAMs
     - 17.13
     - 17.12
     - 17.12
   * - total (goal at most 78.0)
     - 72.45
     - 74.38
     - 73.72

Own checks
----------

Scan shift (8 chains, 1,032 to 1,041 flip-flops), the four-state reset check on the RTL and the routed netlist, the floorplan (utilization 56.05%), the power sources, the SRAM places against the base, region slack (requantizer 0.623 ns from and 0.747 ns into it, register block 1.134 ns from and 0.731 ns into it, against 0.6 ns) and the bench comparison with ECO 1 passed.

The clock tree failed:

::

   corner  flops srams    min_ns    max_ns   skew_ns  parasitics      verdict
   slow     8217    11     1.374     2.285     0.911  sign-off SPEF   FAIL
   typ      8217    11     0.874     1.505     0.631  sign-off SPEF   FAIL
   fast     8217    11     0.589     1.050     0.460  sign-off SPEF   PASS

The latest sinks are the two flip-flops of spare island 26 (2.285 ns at slow); the earliest is the matrix store's clock pin (1.374 ns), as planned. Without the 92 spare flip-flops the latest sink is ``u_ref_banks.capture[3][34]`` at 1.846 ns, for 0.472 ns of skew. Island 26's clock copy, a ``buf_8`` at the island, hangs on leaf ``clkbuf_leaf_400_clk``, which also drives 0.311 pF; the wire from the leaf to the copy and the copy itself take 0.474 ns at slow. Islands 40 to 44 come at 1.947 ns to 1.969 ns, within 0.03 ns of the limit. The spare stage chooses a copy's source leaf by distance alone (``SPARES_CLOCK_REACH=60 SPARES_COPY_FROM_LEAF=1``) and knows no arrival, so a new placement can put a copy on a long, loaded leaf wire, as here. This is open: a source chosen by its arrival, or the copy placed at its leaf so that it drives the long wire itself, was not tried in this run.

Views
-----

``make views-final_fast``, ``make views-check-liberty VIEWS_REVISION=final_fast``, ``make views-check-access VIEWS_REVISION=final_fast`` and ``make views-compare-abstracts`` on this database passed. The worst model-to-layout difference by kind of arc, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, early
     - clock to output, late
   * - slow
     - +11.01 (``dram_rd_rsp_data[14]``)
     - +1.32
     - -1.61
     - +3.71
   * - typical
     - +8.57
     - +1.13
     - -1.51
     - +2.75
   * - fast
     - +5.48
     - +0.84
     - -1.42
     - +1.66

``ahb_wdata[17]``'s setup arcs now agree within 0.06 ps at slow (0.2473 ns in the model and in the layout, against 20.8 ps apart in t05), and no arc is beyond 15 ps on either side. The abstract equals the final revision's, and pin access passed on all 454 signal pins with both sets of tracks.
