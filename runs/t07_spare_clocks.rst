t07: the speed grade's spare clock copies beside their leaves
=============================================================

Run t06's layout failed the own clock-tree check at 0.911 ns of skew at slow: the clock copy of spare island 26, a ``buf_8`` at the island fed from leaf ``clkbuf_leaf_400_clk``, came 0.44 ns after the latest register. This run changed only the spare stage and the last hold repair after it, on t06's full layout (made on 2026-12-25 in the work checkout, 8 threads; each try was ``make REVISION=final_fast_spares layout`` with the settings below, then ``make REVISION=final_fast layout``, then ``signoff run signoff/humpback_tr_final_fast.toml --only parasitics`` into a folder of its own, and the own clock-tree script on the final DEF with that extraction).

``SPARES_COPY_AT_LEAF`` (flow/spares.tcl) puts a copy beside the leaf buffer whose master it copies, so that the copy drives the wire to its island and the leaf's net keeps a stub.

.. list-table::
   :header-rows: 1

   * - spare stage settings
     - skew at slow
     - typical
     - fast
     - latest and earliest sinks at slow
   * - t06: copy fed by the leaf, at the island (``SPARES_COPY_FROM_LEAF=1``)
     - 0.911 ns, FAIL
     - 0.631 ns, FAIL
     - 0.460 ns
     - ``spare_26_0`` 2.285 ns, the matrix store's clock pin 1.374 ns
   * - copy fed by the leaf, beside the leaf (``SPARES_COPY_FROM_LEAF=1 SPARES_COPY_AT_LEAF=1``)
     - 0.705 ns, FAIL
     - 0.503 ns
     - 0.382 ns
     - ``spare_26_1`` 2.079 ns, the matrix store's clock pin 1.374 ns
   * - copy fed by the leaf's parent, beside the leaf (``SPARES_COPY_AT_LEAF=1``), kept
     - 0.541 ns
     - 0.364 ns
     - 0.267 ns
     - ``u_inter_store.word[30]`` 1.847 ns, ``spare_2_1`` 1.305 ns

A copy fed by the leaf itself still adds the leaf's own delay into its 0.311 pF to the copy's; fed by the parent and standing beside the leaf, the copy is the leaf's sibling and drives only its island. In an earlier attempt (run t05) a copy fed by a parent 330 um away put a spare 0.3 ns after every register; that copy stood at its island, at the end of the parent's long wire.

The spare stage's hold repair on the islands' scan links repaired 18 links with 19 delay cells (worst link hold -0.005 ns before, 0.108 ns after), against 2 links in t06. The last hold repair read worst hold 0.064 ns before and 0.083 ns after on sign-off's extraction of the new spare-cell database; its worst setup, -0.197 ns, is the multiplier against the flow's own margin, as in t06.

The final DEF (sha1 9523e4608b2c) is what ``make layouts`` now builds for the speed grade (commit with this record). Its whole sign-off has not run: setup, hold in both modes, DRC, LVS, power and the rest are t06's figures for a database that differs from this one in the spare stage and the last hold repair only. runs/signoff.csv still holds t06's figures, so the next whole sign-off of the speed grade must record its own.

With the setting committed, ``make layouts`` rebuilt the final revision's and the low-power revision's spare-cell databases, whose stage script had changed, byte for byte (sha1 43e247097297 and 82e8ef04ead7), so ECO 1 and the low-power revision's last stage were not redone; the speed grade's stages were found up to date.

Record of t07's figures
-----------------------

On 2026-12-25 in the work checkout (commit b96cd05, the DEF above), ``signoff run signoff/humpback_tr_final_fast.toml --record --only size,placement,routing,parasitics,corners,slack,constrained,exceptions,sdc,power -j 3`` renewed the figures of those checks in runs/signoff.csv (2,305 s, peak 8,434 MB; the bench's, coverage's and mutants' figures are unchanged by a layout and were not renewed). All ten checks passed; the run is partial, so it signs nothing off. Against t06's record:

.. list-table::
   :header-rows: 1

   * - figure
     - t06
     - t07
   * - setup slack (func, slow)
     - +0.158 ns
     - +0.167 ns
   * - hold slack (func and shift, fast)
     - +0.087 ns
     - +0.087 ns
   * - scan shift setup (slow)
     - +2.818 ns
     - +2.812 ns
   * - power over 200 to 1,120 us
     - 73.72 mW
     - 73.57 mW (clock tree 18.37 mW)
   * - cell area, wire length
     - 1,017,575 um2, 4,047,451 um
     - 1,017,612 um2, 4,039,553 um

The whole sign-off of this database ran in the release run (runs/release-4.rst).
