Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding below was worked through a concrete case and holds. The plan was fixed for each, and the specification (Humpback-tr specification) carries the fix. A second set of cases, found later by reading the plan and the requirements, follows in the same form (S1 to S5).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One intra and one non-intra weighting matrix for both interleaved programs: program B's downloaded weight of 20 against program A's default of 16 dequantizes an intra level of 10 at scale 8 to 80 instead of 100, and the wrong error enters every reference picture. An AHB-Lite reload cannot land between the right blocks.
     - serious
     - One intra and one non-intra table per program (2,048 bits), chosen by the header's program bit, loaded in-band on the input stream.
     - Bench run ``matrices`` against the model: two programs with different tables, interleaved, and a change between two blocks of one program.
   * - R2
     - Waiting for the whole predicted error block misses the 8-cycle latency: the last sub-tile's writes, the first read and its capture take about six cycles, and an exact division needs at least two more.
     - serious
     - The vertical pass ends at the bottom-right sub-tile, first reached at scan index 39, with a written flag per sub-tile. The requantizer starts after the vertical pass's last read of the shared port. The pipeline table in the specification gives 6 cycles (9 in the final revision).
     - Assertions in ``tile_seq`` (last product 4 cycles after the last read, every inter block) and ``requant`` (first level 10 cycles after that read, on every inter block that the requantizer is waiting for), in every bench run.
   * - R3
     - The vertical pass multiplies 16-bit intermediates, so 12-bit multipliers do not serve. With 14 fraction bits, an identity coefficient times an error of 128 overflows a 22-bit accumulator if no product bits are dropped, and never-written reference frames hold arbitrary 16-bit values.
     - serious
     - 16 x 16 multipliers, data from the bank mux or the store. The specification fixes the coefficient format, 5 and 10 dropped product bits, widths and saturations. Error values saturate to 10 bits as banks are filled.
     - Model test of the bounds over all 32 matrices at +511 and -512; bench run ``extreme`` with extreme levels and a never-written frame.
   * - R4
     - A finished sub-tile needs four cycles on the single write port while the next sub-tile starts; stalling costs 36 of the 50 spare cycles a block.
     - moderate
     - A 16-value holding register takes a sub-tile in one cycle and writes it over the next four.
     - Bench run ``workload``: ``FIGURE block_cycles`` at most 242.8.
   * - R5
     - The room kept for the final revision could not hold it: about 58,000 um2 of growth against 22,000 to 36,000 um2 of channel, and the halos made the placeable area smaller than planned.
     - serious
     - Halos count as not free in utilization. The requantizer region is sized for the base logic plus the growth at no more than 65%, held near 45% in the base by a partial blockage that the final revision removes.
     - Floorplan check in CI (region, blockage, halos); the final revision's placement in the same outline.
   * - R6
     - ``u_inter1`` below ``u_inter0`` faced another channel than its capture registers, so its read data would need 900 to 1,150 um of wire against the output's 64 fF limit.
     - moderate
     - The two intermediate buffers are a face-to-face pair sharing channel E2, and every SRAM's capture registers sit in the channel its pins face.
     - Placement run: SRAM output nets within their capacitance limit with no buffer.
   * - R7
     - Resetting the other domain's half of the crossing corrupts running logic: ``rst_n`` alone drops ``ahb_readyout`` inside the fabric's setup window and ends a lost read with OKAY, or flips the acknowledge toggle so that an unperformed write ends with OKAY. ``hresetn`` alone can change the store's write pins inside their setup window.
     - serious
     - Each half is reset only by its own domain and learns the other's reset as a synchronized level. The ``hclk`` half answers ERROR while the ``clk`` domain is in reset. The ``clk`` half drops an unperformed request and holds its toggle at 0.
     - Bench run ``resets``: each domain alone and both, at every cycle of a read and a write crossing.
   * - R8
     - With ``hresetn`` released through a synchronizer, the slave leaves reset one or two cycles after the fabric, so a transfer in the first cycle after reset is dropped and answered OKAY.
     - serious
     - The ``hclk`` domain is reset directly by ``hresetn``, released on an ``hclk`` edge and timed as a recovery check. Only the copy entering the ``clk`` domain is synchronized.
     - Bench run ``resets``: a write and a read in the first cycle after ``hresetn`` ends.
   * - R9
     - Shift-matrix writes over AHB-Lite waited behind the tile, which reads the store every cycle: after a long output stall a write held the bus for about 9,300 cycles, without bound under a faster input.
     - moderate
     - The store is accessed over AHB-Lite only while the engine is stopped; other accesses get ERROR and leave it unchanged.
     - Bench run ``registers``: store accesses while running and while stopped.
   * - R10
     - An interpolated macroblock of a B picture names two references, and both would take 6,144 products against 242.8 cycles.
     - moderate
     - It takes the one reference that its header names, at full weight. The model measures the error left in B pictures.
     - Model drift report; bench run ``interpolated`` against the model.
   * - S1
     - Mismatch control on an inter block whose only level requantizes to zero makes F'[7][7] = 1, while the decoder sees an uncoded block and adds nothing. An uncoded input block also dequantizes to F[7][7] = 1. The error loop then drifts.
     - serious
     - Mismatch control in both reconstructions, except that a non-intra block whose 64 levels are all zero reconstructs to zero.
     - Model tests of both reconstructions; bench run ``gop`` with all-zero inter blocks.
   * - S2
     - A reset of one domain alone can make the crossing lose or invent an access: the acknowledge toggle, cleared by ``rst_n``, can arrive before the reset level and end an unperformed write with OKAY, and a request toggle cleared by ``hresetn`` can start a false access.
     - serious
     - Both halves hold their toggles at 0 while the other's reset is seen. Each toggle crosses through three flip-flops, one more than the reset level, so that it is never seen before the reset. The ``hclk`` half waits three cycles after its own reset before it decides.
     - Bench run ``resets`` at every cycle offset of a read and a write crossing.
   * - S3
     - An in-band weighting-matrix load behind up to 16 waiting blocks of the same program changes the only copy of the table before those blocks are dequantized.
     - serious
     - A weighting-matrix beat is held at the input until every coded block received before it has been requantized.
     - Bench run ``matrices``: a load directly behind a full hold buffer.
   * - S4
     - The final revision's isolated-level rule names zigzag positions, but alternate-scan blocks arrive in another order, so a zigzag reading needs about 28 levels of reorder storage.
     - moderate
     - Neighbours are counted in each block's own transmission order, so three levels of look-ahead serve both scans. The position test was later corrected to the zigzag position (F2).
     - As F2.
   * - S5
     - After ``rst_n`` in mid-block, the VLD and VLC ends of the streams stay out of step with the engine, because the stream has no start marker.
     - serious
     - The chip resets the VLD and VLC ends of both streams together with ``rst_n``; each restarts at an item boundary (Integration notes, Resets).
     - Bench run ``resets``: ``rst_n`` in mid-traffic, then the streams restart.

Final revision
--------------

The final revision changes the requantizer's architecture, so its part of the specification was reviewed in the same way before its RTL was written. F1 to F7 came from a reading of the first draft against the requirements. Two further readings of the revised draft, each with only the requirements and the specification, gave T1 to T11. The specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A table is 256 bits, so a rewrite takes eight AHB-Lite writes of about 14 ``clk`` cycles each, longer than one block. A block in that window takes old entries at some positions and new ones at others, depending on synchronizer phase, and an ``hresetn`` between the writes leaves a half-new table.
     - serious
     - Table writes are performed only while the engine is stopped; any other write gets ERROR and leaves the table unchanged. Rows in the interface's outcomes table.
     - Final bench run ``offsets``: writes while running and while stopped.
   * - F2
     - Read by scan index, the rule zeroes levels that the requirement keeps: a lone +1 at alternate index 20 is raster (0, 3), zigzag position 6.
     - serious
     - The position test uses the coefficient's zigzag position in both scans. The neighbours are the levels before and after it in the block's transmission order, because the requirement budgets three cycles for a three-level look-ahead and zigzag neighbours of an alternate-scan block arrive up to 28 levels apart. The README lists this reading.
     - Model tests and final bench run ``zeroing``: alternate indices 13, 14 and 20 to 22, and both scans' last positions.
   * - F3
     - The rule was undefined at the block's end and on which value it reads.
     - serious
     - Neighbours past index 63 count as zero and the last level flushes the look-ahead. The magnitude test reads the level after its limit. Mismatch control, the all-zero non-intra exception and the error see the levels after zeroing.
     - Model tests and run ``zeroing``: isolated +1 and -1 at positions 61 to 63, a block whose only level is zeroed, and a weighting-matrix beat right behind it.
   * - F4
     - The outline was derived from whatever netlist is laid out, so the final netlist (about 8% more cell area) would grow the die to about 2109 x 1406 um and move every SRAM and pin.
     - serious
     - The RTL-freeze outline, SRAM places and pin segments are committed generated data that both revisions read. The final layout starts from the base's routed database. Only the region follows the netlist.
     - Sign-off's frozen check (ports, pins, pin order, outline) and the macro comparison over both databases; the base placement rebuilt identical.
   * - F5
     - The tables had no register map.
     - moderate
     - INTRA_OFFSETS and INTER_OFFSETS at 0x100 and 0x120, eight 4-bit entries a word in raster order, reset to 8, read back as written. OFFSET is gone and 0x008 answers ERROR.
     - Run ``offsets``: every entry of both tables, and 0x008.
   * - F6
     - The region's 65% counted the halos as rows. At 45% of its 384 um of rows it holds 146,500 um2, and 72,400 um2 of growth gives 67%, above the placement density.
     - moderate
     - The final region grows westward from the base's east edge to 60% of its rows, with no blockage.
     - The final revision's placement run and the floorplan check.
   * - F7
     - The discarded value can exceed the 10-bit error: an intra block at scale 112 with weight 83 at (7, 7) and G = 800 there saturates at 511 and loses 288 or 289.
     - moderate
     - Zeroing follows the requirement and the error saturates as every error does. The specification gives the condition and the loss.
     - Model test and run ``zeroing`` with that case.
   * - T1
     - The draft's alternate-scan examples were wrong: index 13 is raster (7, 0), zigzag position 35, and is zeroed when isolated, and index 22 is (0, 4), zigzag position 14.
     - serious
     - Examples corrected, with the first zeroable alternate index (11).
     - As F2.
   * - T2
     - An inter block behind an intra macroblock leaves its first level hundreds of cycles after its last product, so a latency assertion on every inter block fails on a legal stream. The endpoints had no names.
     - serious
     - The latency runs from the last product (4 cycles after ``pred_ready``) to ``level_valid``, and is asserted on every inter block that the requantizer waits for, as in the base.
     - The requantizer's assertion, in every final bench run.
   * - T3
     - With levels held in the look-ahead, it was open whether a block counts as requantized for STATUS idle, BLOCKS, the slot and a table write.
     - moderate
     - A block is requantized once its last level and error have left the look-ahead; that event drives all four.
     - Run ``offsets``: a stop with blocks still in flight, then STATUS and a table write, which must get ERROR while STATUS shows them.
   * - T4
     - The outcome of a transfer that starts 2 to 7 ``hclk`` cycles after ``rst_n`` ends was not given.
     - moderate
     - Either ERROR with nothing written or normal completion, by clock phase.
     - Run ``resets`` checks the first cycle (ERROR) and the 8th (completes); the window between allows either outcome and is not tested further.
   * - T5
     - The region was given as 424 um high and computed with 384 um of rows.
     - moderate
     - The specification gives the base region's box and its rows; the final region's box is printed by its outline step.
     - Floorplan check.
   * - T6
     - 54,032 cells against the requirements' 29,000 was not explained.
     - moderate
     - The specification gives the reason (no adder cells, 16 multipliers take about 21,700 cells).
     - Synthesis records.
   * - T7
     - The final layout needs the base's routed database, which CI does not build.
     - moderate
     - No change. CI runs the base flow to placement and the final revision's function checks; ``make signoff`` builds the base and then the final revision from a clean checkout.
     - ``make signoff`` run records.
   * - T8
     - The core area did not follow from the die and the insets.
     - minor
     - The snapped core (4,268 sites, 361 rows) is stated.
     - None needed.
   * - T9
     - "o = 8 rounds to the nearest level" is false for non-intra blocks near zero.
     - minor
     - Non-intra levels are stated to be truncated, with MPEG-2's dead zone.
     - Model tests of the base rounding.
   * - T10
     - The saturation example omitted o, the loss bound was too narrow, the mismatch sum was not said to run over F', and INTRA_OFFSETS (0, 0) has no effect.
     - minor
     - Stated, with the bound D > 131,072 / (32 - c).
     - Model test of F7.
   * - T11
     - "Every level leaves three cycles later" conflicted with the flush and with stalls.
     - minor
     - The look-ahead moves one level a cycle and drains at the block's end.
     - Run ``zeroing``.

ECO 1
-----

The plan for spare cells and ECO 1 was reviewed in the same way before its RTL and layout scripts were written (E1 to E8).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The zero decision does not know a level's program: the requantizer's tag has no program bit, and up to 16 levels are in flight between the dequantizer's program register and the look-ahead. With program 0's isolated levels kept, a lone +1 at index 55 of program 0's Cr block reaches the decision while the program register already reads 1 for the next macroblock, and is zeroed. Carrying the program through every stage costs about 23 flip-flops.
     - serious
     - The setting is taken per block: sampled in the requantizer's first stage from the dequantizer's program register (which still holds the block's program, since the dequantizer runs at most 8 coefficients ahead), copied as the block's first level leaves the look-ahead, and read from the copy by the decision. Two flip-flops. The specification states the per-block rule (ECO 1, Taking the setting for a block), and the requantizer asserts that no block samples before the previous block's copy is taken.
     - ECO 1 bench run ``zeroing,keep``: that exact sequence, and both programs interleaved with opposite settings, level by level against the model.
   * - E2
     - The final revision's make include applied every eco/*.patch in sorted order, so a patch for ECO 1 named after final.patch would silently enter the final revision, whose database would then already hold the change.
     - serious
     - The final revision applies eco/final.patch by name. ECO 1 is a third revision with its own patch (eco/final_eco1.patch, applied after final.patch to a copy of its own), design file and build folder.
     - The final revision's sign-off and its frozen check pass unchanged in the same ``make signoff``, and ECO 1's equivalence check compares its layout with its own synthesized RTL.
   * - E3
     - Spare scan flip-flops break the scan checks in every simple order: added after stitching they are off the chains, stitched with scan enable tied off they capture during shift, and with the clock tied off stitching stops.
     - serious
     - The spares are clocked from a ``clk`` leaf (or their own copy of a leaf buffer), take the reset and scan enable of a neighbouring ``clk`` flip-flop, and are stitched ahead of a chain flip-flop near their island. A spare that ECO 1 uses keeps all of that and only takes the register's name. The specification states it (ECO 1, Spare cells).
     - Scan shift simulation through all eight chains on the spare-cell database and on the ECO database (own checks), and the floorplan check's chain trace.
   * - E4
     - Adding spares to both revisions' flows after global placement would re-place every cell of released layouts, so make would no longer rebuild release 1.0, and the ECO would be metal-only against base layers that were never released.
     - serious
     - Spares are added by a scripted stage on the final revision's routed database, with every 1.0 cell fixed, under a configuration of their own with frozen placement, ports, pins, pin order and outline. The base revision has no spares, and both 1.0 revisions are built as before.
     - Frozen check on the spare-cell database (954 cells added, none moved or removed, run e02); base and final signed off by the same ``make signoff``.
   * - E5
     - The planned spares did not fit under the floorplan check's 60% ceiling: the final revision is at 58.44%, with about 28,300 um2 to spare, and 100 islands of the planned mix are about 27,000 um2 before ties and clock buffers.
     - serious
     - 49 islands of 288 um2, 32 of them in the requantizer region, with 23 clock buffers: 14,500 um2, to 59.24%. The specification derives count, pitch and mix.
     - Floorplan check on the spare-cell database (run e02).
   * - E6
     - At a 150 to 200 um pitch one inserted gate can add 300 to 400 um of wire (about 60 fF), comparable to the final revision's worst setup slack of +0.59 ns, and no run reported the slack through the zero decision.
     - moderate
     - The region's pitch of 118 x 106 um bounds the wire to about 225 um (39 fF). The slack through the decision and the register block was read before the spares were chosen and after the ECO (``make eco-slack``).
     - Run records e02 and e03: slack of the changed paths before and after.
   * - E7
     - A CTRL write while running cannot have one outcome, and release 1.0's testbench writes 0xFFFF_FFFE to CTRL, so switches there would turn the rule off for software that writes ones to unused bits.
     - moderate
     - KEEP_ISOLATED is a register of its own at 0x030, which release 1.0 answers with ERROR. A block that meets a write takes the old or the new setting whole.
     - ECO 1 bench runs ``zeroing,keep`` (a write while running) and the final revision's runs, which pass on ECO 1 with both bits 0.
   * - E8
     - Rerouting the changed nets in place also moves neighbouring wires and clock trunks, so held layers fail the frozen check; rerunning filler removal, fill or detailed placement changes the base layers.
     - moderate
     - The ECO stage leaves fill and placement untouched, routes anew only the nets that lost a pin, keeps the wire of nets that only gained one, and keeps the changed nets on Metal2 to Metal4. The masks that change are measured against the spare-cell DEF, and the frozen check holds the rest. Two ways of holding other wires as special wiring were tried and dropped: with every other net held, the router found no access to a spare's output under the held metal (DRT-0073), and with only the nets on Metal5 and above held, four nets touched others at extraction.
     - Frozen check on the ECO database: base layers, ports, pins, pin order, outline and the layers that ECO 1 does not change (run e03).

Low-power revision
------------------

The plan for the low-power revision was reviewed before its work began (L1 to L4). The review of release 1.1 added four findings on the released databases, which the low-power revision acts on (L5 to L8).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The power goal averaged the whole workload run, whose first 150 us or so are reset and the matrix store's load with the engine idle. Gating cuts that idle phase by two thirds, so a revision that saved only about 22% while streaming would have met a whole-run 25%.
     - serious
     - Power is counted from 200 us to 1,300 us of the workload run, where the engine streams, and bounded at 66.2 mW, 75% of ECO 1's 88.32 mW over the same window. Window and bound are the revision's limits.
     - Sign-off's power check on the low-power revision with the window (run l02), and ECO 1's windowed figure from the same check (run l02's table).
   * - L2
     - A gate for a 32-bit table word or a 64-bit payload needs a buffer level under it at the fanout limit of 8, so its flip-flops sit deeper than those on free leaves, while ECO 1 used 0.39 ns of the 0.6 ns skew limit and the worst hold path launched from fetch's fill entries into a reference bank.
     - serious
     - ``gated_reg`` gives each gate at most four flip-flops, and the layout deals each register's flip-flops to its gates by place, copies a gate whose flip-flops still spread, and holds the gate nets from buffering, so no buffer sits under a gate. The tree builder balances the gates' delay against the free leaves, and SRAM clock pins take the leaf whose arrival lies nearest the registers'. The specification states it (Low-power revision, Clock gating and Gates in the layout).
     - The first clock-tree runs judged on skew over all sinks, the hold of SRAM inputs from gated registers and the enables' setup (run l01); the own clock-tree check and sign-off's timing in both modes at every corner (run l02).
   * - L3
     - Power recovery by resizing would take slack from paths through the requantizer region and the register block, where 32 of ECO 1's 49 spare islands sit, and the next metal-only change would fail setup.
     - serious
     - No resizing for power is done: the flow repairs timing as for the other revisions, and gating is the only lever. Every path from or to a register of ``requant`` or ``regs`` must keep 0.6 ns of setup slack, an own check of the revision.
     - ``make REVISION=final_lp region-slack`` on the signed-off database (run l02), with its self-test.
   * - L4
     - The include list planned for the new configuration left out the supply feed points, so the static IR drop would be fed over the whole TopMetal1 pins and could not be compared with ECO 1's.
     - moderate
     - The configuration includes signoff/humpback_tr.power.toml, and the supply feed point check stays among its own checks.
     - Sign-off's ir check and the own power-sources-check on the low-power database (run l02).
   * - L5
     - The static IR drop rose from 0.074% to 0.125% when the spare and decoupling cells came in, and no record said where or why.
     - moderate
     - Read from sign-off's voltage files: the worst VDD point moved to an ``hclk`` tree buffer at (815.3, 348.3) um, in a row stretch beside the matrix store's halo that is fed from one end and that the spare stage filled with decoupling cells in place of fill. The currents did not rise there (the buffer draws 28 uW in both databases, and the decoupling cells leak 0.04 mW in all), and sign-off's drop on ECO 1's DEF with the 56,126 decoupling cells left out is 0.074%, the final revision's figure. The rise comes from the decoupling cells' supply pin shapes in the drop analysis's grid, not from more current or a weaker grid. Both figures stay far inside the 2% limit, and the decoupling cells stay.
     - Runs ``final_drop`` (final revision, 0.0737%), ECO 1 over the power window (0.1252%) and ECO 1 without decoupling cells (0.0742%), recorded in run l02.
   * - L6
     - The spare stage's chain links get no hold repair: the worst hold in any mode on the spare-cell database is the link from spare_30_1 into ``u_requant.s11_scaled[5]``, +0.019 ns at fast.
     - moderate
     - In the low-power revision the spare stage times each link at both corners and puts delay cells in front of a link's scan input where hold is under the flow's margin of 0.1 ns. The released spare-cell database is built as before.
     - Spare stage of run l02 (13 of 138 links repaired with 17 delay cells), and sign-off's hold in both modes at every corner on the low-power database.
   * - L7
     - The final revision's worst setup path enters at ``dram_rd_rsp_data[44]`` and reaches ``u_fetch.fill_entries`` through an ``a21oi_1`` that drives about 117 fF at 1.5 ns of slew: repair left a weak gate on a long net, because the fill entries sit by the reference banks, 500 um from the pins.
     - moderate
     - The fill entries are placed at the gates that drive their data, under the DRAM pins, so the long wire runs from their outputs with a whole cycle. The gating also drops their hold multiplexer from the input path.
     - ``make REVISION=final_lp path-report`` on the signed-off database (run l02).
   * - L8
     - The views of the spare-cell and ECO 1 databases were built and checked in the work checkout, not in the release clone.
     - minor
     - The release run builds and checks the views of every database in its own clone.
     - Release run release-3: in the clone of 6919299 that ``make signoff`` signed off, ``make views`` and ``make views-check`` passed for all five databases (timing models within 15 ps, every abstract routed with an empty violation report, the later abstracts equal to the final revision's), and the views self-tests failed every faulty copy.

Speed grade
-----------

The plan for the 135 MHz speed grade was reviewed in the same way before any of its work (S1 to S4 of that review, listed here under the same names). The review of release 1.2 then gave five findings that the speed grade acts on (R1 to R5).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A register stage in the 16 multipliers, about 700 flip-flops clocked in every cycle of an inter block, costs about 5.8 mW at 135 MHz with its share of the clock tree, more than the 3.55 mW that a goal of 76.0 mW left above equal energy per cycle.
     - serious
     - The multiplier path is shortened inside its stage first, and split only if the placed path still misses. The goal is 78.0 mW. No RTL change was needed: the placed multiplier path missed by 0.543 ns before timing repair and met after it, and repair with margin kept it met after routing, so no flip-flop was added.
     - Runs t01 to t06 (the multiplier's path and depth at each stage), and sign-off's power check over the window (run t05: 74.38 mW; run t06: 73.72 mW).
   * - S2
     - The matrix store's read has about 0 ns with a balanced tree: 7.407 - 0.25 - 6.80 - 0.29 = +0.07 ns, less the derate on the unshared clock branches.
     - serious
     - The store's clock pin is aimed ahead of its earliest capture register from the first clock-tree run, from any buffer of the ungated tree, with the offset inside the skew limit over every sink. Where sign-off's extraction of the spare-cell database still shows a capture register under 0.1 ns of setup, the last hold repair gives it a later clock on a buffer of its own. The setup of the store's address, data and enables is timed against the earlier clock like any path.
     - Run t01 (the miss with a balanced tree, -0.053 ns), runs t02 to t05 (the pin's and the registers' arrivals), sign-off's setup at slow and the own clock-tree check (run t05; in run t06 the read keeps +0.158 ns without late capture clocks, and the clock-tree check failed through a spare island's clock copy, 0.911 ns of skew; with the copies beside their leaves, run t07, the check passes at 0.541 ns on sign-off's extraction, and so it did in release run 4 and run t08, where the read keeps +0.167 ns).
   * - S3
     - An exact latency assertion of 10 after a multiplier stage could be wrong on every inter block, depending on where the count starts.
     - minor
     - No stage was added, so the latency stays 9 cycles and the requantizer's assertion (13 cycles after ``pred_ready``) is unchanged.
     - The requantizer's assertion on every inter block in every bench run at 7.407 ns (sign-off's bench, gate-level and mutant runs of run t05; the gate-level resets run from the all-ones start fails for another reason, signoff/pending).
   * - S4
     - The 0.6 ns reserve through the requantizer and the register block is barely larger than ECO 1's worst loss of 0.61 ns.
     - minor
     - Kept at 0.6 ns. The flow's constraints make the repairs aim 0.7 ns past the period on the paths into those units and bound the register crossing 0.6 ns under its limit, since repair alone left the crossing at 0.538 ns (run t03). That margin sits on the units' own clock pins, so it did not cover the paths out of them; the last layout stage now repairs setup on sign-off's extraction with the same margin on the registers that those paths end at (run t08).
     - ``make REVISION=final_fast region-slack`` on the signed-off database (run t05: 0.638 ns; run t06: 0.623 ns; release run 4 on t07's database: 0.552 ns, FAIL, on the path from ``u_requant.level_read_ptr[0]`` to ``u_vlc_out``; run t08: 0.776 ns on the same path).
   * - R1
     - Five sign-off runs side by side left 575 MB of 47 GB, an earlier release attempt lost a run to the kernel's memory limit, and six would not fit.
     - serious
     - Each sign-off run's peak memory is measured (the summed proportional set size of its process tree, sampled every 2 s), kept in runs/signoff_memory.csv with the run that measured it, and so is the layouts' peak. ``make signoff`` builds the layouts in three phases and starts each sign-off run as soon as its layout's phase has ended and its peak fits beside what is running, longest runs first, so that all that runs holds at most 85% of the machine's memory (scripts/signoff_schedule.py). A configuration without a measured peak stops it before anything starts.
     - The measured peaks in runs/signoff_memory.csv: base, final, the spare-cell database and final_lp at 3 threads (run memory-1), ECO 1 and final_fast at 3 threads and the layouts at 8 (run memory-2), so no configuration is estimated. The schedule's self-test in CI (run ci-2), which fails on a faulty copy that ignores the memory bound and on one that starts runs before their layouts; a trial of ``make signoff`` with a quick target in place of each run, in which the held memory stayed at or under 31,498 MB of 41,080 MB (run memory-2). Release run 4 ran all six configurations by the schedule in 3 h 47 min; the machine's available memory, sampled every 20 s, never fell below 16.8 GB, with a partial sign-off run of 8.4 GB beside it for 38 minutes. The spare-cell database peaked there at 13,965 MB against the 11,786 MB measured before, and the table now keeps the higher figure.
   * - R2
     - CI took about 28 minutes against the aim of 20, every step in series.
     - moderate
     - Independent CI steps run side by side, each with its own log, output folder and thread count, and the chain from synthesis to the early sign-off keeps its order.
     - ``bash .ci/run`` in a fresh clone of commit 840d271 with an empty HOME: 12 passed and 0 failed in 1,030 s, on a machine shared with a sign-off run (run ci-1 took 825 s); in a fresh clone of commit b7e71c8 with an empty HOME, 13 passed and 0 failed in 923 s (run ci-2), beside two whole sign-off runs at 3 threads each.
   * - R3
     - The low-power revision's run record gave its worst setup and hold figures but not their paths.
     - minor
     - ``make layout-classes`` gives the worst setup path of each class at any saved stage, on estimates or on an extraction, and each speed-grade run record tables it before and after.
     - Runs t01 to t05.
   * - R4
     - After detailed routing, up to ten paths into the intermediate store missed hold by up to 0.11 ns, although hold was repaired on global routes with a margin of 0.1 ns.
     - moderate
     - Cause: the global-route estimate charges Metal3 at 0.183 fF/um, while the long data wires in the channel between the store's two SRAMs, with few neighbours, extract at about 0.096 fF/um, so the estimate overstates their delay by 0.04 ns to 0.12 ns at fast and hold looks better than it is. The launch and SRAM clock estimates are off by a few tens of picoseconds in the same direction and mostly cancel, and the corners did not mix (the session with both corners matched one with the fast corner alone on every clock pin). The hold repair on sign-off's extraction of the spare-cell database stays the last layout step, in the speed grade too.
     - Comparison of the ten paths at global route, after routing with the flow's extraction and with sign-off's (the worst, ``u_tile.hold[0][1][15]`` into ``u_inter0`` A_DIN[31]: +0.187, +0.124 and +0.073 ns); sign-off's hold in both modes at every corner (run t05).
   * - R5
     - The low-power revision's timing model put the early clock-to-output of ``dram_wr_data_last`` 230 ps ahead of its layout, against 118 ps on the earlier databases.
     - minor
     - Cause: the layout tool's timing session times a gate's inputs as switching together by default, which on the last gate before ``dram_wr_data_last`` (a ``nor2b_1`` whose inputs are bits of one counter) gives an early arc 230 ps ahead of the layout's own timing, while sign-off's timer and the session that times the layout for the check did not. Both views sessions now time the inputs apart, as sign-off does (tools/views_timer.tcl). The early arc then agreed within 1 ps at every corner on the low-power database. The arc is on the safe side for the chip either way, since an early arc enters only hold checks.
     - The low-power revision's models rebuilt with the setting (every clock-to-output arc within 2.4 ps of the layout at each corner). On the speed grade of run t05 the same check failed two or three AHB-Lite setup arcs at each corner, up to 20.8 ps optimistic: those inputs' pins carried about a millimetre of wire to port buffers that placement had put beside their logic, which a lumped pin capacitance does not model. The speed grade now moves such buffers to their pins (run t06), and its models then agree within 11 ps at every corner. The views of base, final, the spare-cell database and ECO 1, rebuilt with the setting, pass, with clock-to-output arcs within 32 ps on the safe side (run views-2).
