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
     - Position and neighbours are counted in each block's own transmission order, so three levels of look-ahead serve both scans.
     - Final revision's bench and model (not built yet).
   * - S5
     - After ``rst_n`` in mid-block, the VLD and VLC ends of the streams stay out of step with the engine, because the stream has no start marker.
     - serious
     - The chip resets the VLD and VLC ends of both streams together with ``rst_n``; each restarts at an item boundary (Integration notes, Resets).
     - Bench run ``resets``: ``rst_n`` in mid-traffic, then the streams restart.
