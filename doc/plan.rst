Humpback-tr specification
=========================

Humpback-tr is one transrater engine of the headend rate-shaper ASIC. It requantizes the DCT levels of two interleaved SD MPEG-2 programs (720x480, 4:2:0, 30 frames/s) to the quantiser scales that the chip's rate controller puts into each macroblock header, and it compensates the drift that requantization causes without leaving the coefficient domain. For every block of every reference picture it keeps a 10-bit error block in DRAM, and for every inter block it predicts the error that the decoder will see from the up to four reference error blocks that the motion vector's window overlaps. It is a flat hard block in IHP SG13G2 at 118 MHz.

The ports, beat formats and registers are in the Humpback-tr interface document. This document gives the function, number formats, schedules, clocks, floorplan and the main sizes and margins.

Throughput
----------

Two programs give 2 x 1,350 macroblocks x 6 blocks x 30 frames = 486,000 blocks/s. At 118 MHz (8.474 ns) that is 242.8 cycles per block. The tile forms 3,072 products for an inter block whose window overlaps four reference blocks. With 16 multipliers that is 192 cycles, which leaves 50 cycles per block for stalls. With DRAM always ready, a stream of one kind of block runs at these rates, each within 242.8 cycles:

.. list-table::
   :header-rows: 1

   * - block
     - cycles per block
   * - inter
     - about 194
   * - intra, I and P pictures
     - 95 to 101
   * - intra, B pictures
     - about 64
   * - copied
     - about 38

The error blocks of intra blocks in I and P pictures are written to DRAM in pairs, with about 130 idle cycles between pairs.

The testbench measures the sustained rate on a stream of inter blocks whose vectors have a half-pel part in both axes, as cycles from the first accepted input beat to the last output beat, divided by the number of blocks (``FIGURE block_cycles``). The limit is 242.8.

The tile takes exactly 16 multipliers (``MULTIPLIERS`` = 16). Its operands are one 64-bit word of four data values and one 64-bit word of four coefficients, whose outer product is 4 x 4. Any other count in the range 14 to 20 would need extra operand registers and a second word per cycle, and gives 3,072/N cycles per block. Elaboration stops on any other value.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``vld_in``
     - parses the input stream, allocates block slots, writes levels into the hold buffer, queues headers for the output, passes each macroblock to ``fetch`` and ``dequant``, loads the weighting tables
   * - ``fetch``
     - reads the reference error blocks of each inter block into the reference banks, copies the co-located error blocks of skipped macroblocks, drains new error blocks to DRAM, keeps the picture fence
   * - ``tile_seq``, ``tile``
     - form the predicted error block of each inter block in two passes
   * - ``ref_banks``, ``matrix_store``, ``inter_store``
     - the reference banks, the shift-matrix store, and the intermediate and predicted-error store
   * - ``dequant``
     - reconstructs each input level
   * - ``requant``
     - adds the predicted error, requantizes, writes the error block
   * - ``err_writeback``
     - the error write-back buffer
   * - ``vlc_out``
     - the output stream
   * - ``regs``, ``ahb_slave``
     - registers and the two halves of the register crossing
   * - ``quant_tables``
     - the four weighting tables
   * - ``reset_sync``, ``sync_bits``, ``clock_gate``, ``sram_*``
     - wrappers of the reset synchronizer, synchronizers, clock gate and the kit's SRAMs

Every block moves through the units in stream order. A block gets a sequence number when ``vld_in`` allocates it, modulo 32, and uses slot (sequence mod 16) in the hold buffer, in each reference bank and in the write-back buffer. A slot is allocated when the block's first level beat arrives (all six at once for a copied macroblock) and freed when ``fetch`` retires the block, after its error block has been read out of the write-back buffer or, for a picture that writes no errors, after it has been requantized. At most 16 blocks are in flight.

``fetch`` starts an inter block's window once all 16 of the block's level beats are in the hold buffer, so a block whose beats have not all arrived holds only its slot and the levels taken so far. STATUS idle is the AND of the units' idle flags, and each flag counts only work that can go on without further input: beats in the input buffer and the hold-buffer write, blocks whose levels are all taken, DRAM requests, fills, tile blocks, drains and unacknowledged writes, and levels in the output packer. A macroblock whose remaining beats have not arrived therefore leaves STATUS idle at 1 once its completed blocks have left, whether run was cleared or the input paused.

The bench's stop run (``+test=stop``) clears run at twelve points of the gop case that its seed chooses, inside blocks, on block boundaries and after 0 to 5 whole blocks with the input paused, and checks that STATUS idle comes within 5,000 cycles with exactly the completed blocks' output and writes, that the store, ERRBASE and the offsets can be rewritten, and that the case then ends as its files say. A check in every run holds each ready and valid output low from the time reset acts until the second ``clk`` edge after ``rst_n`` rises. Every revision runs resets, stalls and stop in one entry at two phases of ``hclk`` (``+test=resets,stalls,stop``, and again with ``+seed=2``).

A coded macroblock gives six coded blocks. A skipped macroblock in a P picture gives six copied blocks, which ``fetch`` alone handles: each co-located error block is read from the read frame into the write-back buffer, saturated as a bank fill is, and drained to the write frame. A skipped macroblock in a B picture gives no block.

Intra blocks bypass the tile and take a predicted error of zero. The tile's clock is gated off while it has no inter block. Only I and P pictures write error blocks.

An interpolated macroblock of a B picture takes the predicted error of the one reference that its header names (read frame and vector), at full weight, because both would need 6,144 products. B pictures are not references, so the error that this leaves stays inside the picture. On the reference model's synthetic streams (model/drift_report.py, scale changes of 4 to 8, 4 to 12 and 8 to 14) the rule raises the RMS drift of B pictures by 2 to 4% over averaging both references, and the fixed-point loop stays within 3% of a floating-point loop over 14 P pictures.

Reference windows
-----------------

Luma block b of macroblock (x, y) starts at pixel (16x + 8 (b mod 2), 16y + 8 (b div 2)), with the macroblock's vector (vx, vy) in half-pels. Chroma blocks start at (8x, 8y), with the vector (vx / 2, vy / 2) truncated toward zero. The window's start in half-pels is X = 2 px + vx, Y = 2 py + vy. Its top-left reference block is (X >> 4, Y >> 4) (arithmetic shift) and the half-pel offsets are dx = X mod 16, dy = Y mod 16. The four reference blocks are (bx + j, by + i) for i, j in 0 and 1, block (i, j) in bank 2 ((by + i) mod 2) + ((bx + j) mod 2), so the four lie in four different banks. A block beyond the picture's edge is read from the frame layout as its index gives; its weight is zero whenever the vector lies inside the picture, as ISO/IEC 13818-2 requires. Fetch reads all four blocks of every inter block's window, those of weight zero included.

Each error value is saturated to the 10-bit range [-512, 511] as a bank is filled, so that a frame that was never written cannot overflow the tile.

Prediction in the DCT domain
----------------------------

Let C be the orthonormal 8-point DCT-II matrix. For a half-pel offset d (0 to 15), let n = d >> 1 and h = d mod 2, and let the window sample k (0 to 7) be x[n + k] when h is 0 and (x[n + k] + x[n + k + 1])/2 when h is 1, over the 16 samples x of two adjacent blocks. Shift(d, part) is the 8 x 8 matrix that takes the part's 8 samples (part 0 the first block, part 1 the second) to the window, and S(d, part) = C Shift(d, part) C^T. MPEG-2's rounding of half-pel averages is left out, since it is not linear. The predicted error is

    P = sum over i, j of S(dy, i) B(i, j) S(dx, j)^T

where B(i, j) is reference error block (i, j) with rows as vertical frequency. The shift-matrix store holds A(d, part) = S(d, part)^T as matrix 2d + part, 16 words a matrix: word 2k + g holds A[k][4g + n] as lane n (bits 16n + 15 to 16n). Coefficients are two's complement with 14 fraction bits (0x4000 is 1.0). model/shift_matrices.py writes the 512 words.

The horizontal pass forms T(i) = sum over j of B(i, j) A(dx, j) for i = 0 and 1. The vertical pass forms P = sum over i of A(dy, i)^T T(i). The tile's 16 accumulators hold a 4 x 4 sub-tile, acc[a][b] += data[a] x coef[b], for 16 cycles, one for each (part, k) in that order, so each pass uses the same stored words:

.. list-table::
   :header-rows: 1

   * - pass
     - sub-tiles, in order
     - data word
     - coefficient word
     - acc[a][b] is
   * - horizontal
     - T(0) then T(1), each (r0, c0) = (0, 0), (0, 4), (4, 0), (4, 4)
     - bank (i, j), column k, rows r0 to r0 + 3
     - A(dx, j) word 2k + c0/4
     - T(i)[r0 + a][c0 + b]
   * - vertical
     - (r0, c0) = (0, 0), (0, 4), (4, 0), (4, 4)
     - T(i) row k, columns c0 to c0 + 3
     - A(dy, i) word 2k + r0/4
     - P[r0 + b][c0 + a]

The vertical pass ends at the bottom-right sub-tile, which neither scan reaches before index 39 (zigzag 39, alternate 42).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bound that fixes it
   * - error value in a bank
     - 10-bit range in a 12-bit lane, integer
     - saturated at fill
   * - coefficient
     - 16 bits, 14 fraction bits
     - entries of S lie within [-1, 1]
   * - horizontal product into the accumulator
     - product >>> 5 (floor), 22 bits, 9 fraction bits
     - 512 x 3.67 x 2^9 < 2^21
   * - intermediate T
     - 16 bits, 3 fraction bits: (acc + 32) >>> 6, saturated
     - 512 x 3.67 x 2^3 < 2^15
   * - vertical product into the accumulator
     - product >>> 10 (floor), 22 bits, 7 fraction bits
     - 1,879 x 3.67 x 2^7 < 2^21
   * - predicted error P
     - 16 bits, 1 fraction bit: (acc + 32) >>> 6, saturated
     - 6,897 x 2 < 2^15
   * - predicted error added to a coefficient
     - (P + 1) >>> 1, integer
     -
   * - sum G
     - 13 bits, saturated to [-4096, 4095]
     -
   * - error written back
     - G - F', saturated to [-512, 511]
     -

3.67 is the largest sum of coefficient magnitudes into one output over both parts, over all 16 offsets, and 1,879 = 512 x 3.67. The model checks that no accumulator and no intermediate leaves its range over all 32 matrices with every error at +511 or -512 in the worst sign pattern.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - ``tile_seq`` issues bank, store and matrix addresses
   * - t + 1
     - SRAMs read
   * - t + 2
     - capture registers take the read data at the SRAM pins
   * - t + 3
     - 4:1 bank mux (or store word) and coefficient into the operand registers
   * - t + 4
     - 16 multipliers into the product registers, shifted by pass
   * - t + 5
     - accumulate, or load on the sub-tile's first product
   * - t + 6
     - a finished sub-tile moves into the 16-value holding register, rounded and saturated
   * - t + 7 to t + 10
     - the holding register writes four words into the store, one a cycle

The holding register frees the accumulators at once, so the tile never waits for the write port. A block takes 128 + 64 cycles of issue, and the next block's horizontal pass follows without a gap. The vertical pass of a block waits until the requantizer has released the predicted-error buffer of the block two earlier. Each sub-tile of P has a written flag, set with its last word.

The store holds T(0) and T(1) of two blocks at words 64q + 16i + 2r + c/4 and the predicted error of two blocks at 128 + 16q + 2r + c/4, where q is the parity of the block's inter-block count.

Dequantization
--------------

``dequant`` reads the hold buffer in scan order and reconstructs each level QF at raster position (v, u) as ISO/IEC 13818-2 does, with the weighting table of the block's program and type:

* intra DC: F = QF x (8 >> intra DC precision)
* intra AC: F = (2 QF W s) / 32
* non-intra: F = ((2 QF + sign(QF)) W s) / 32

where s is the quantiser scale, W the weight and / truncates toward zero. F is saturated to [-2048, 2047]. Mismatch control toggles the least significant bit of F[7][7] when the sum of all 64 values is even, except in a non-intra block whose 64 levels are all zero, which reconstructs to zero. Position (7, 7) is the last in both scans, so the rule is applied in order. Zigzag and alternate scans are ISO/IEC 13818-2's.

Requantization
--------------

For each coefficient in scan order ``requant`` forms G = F + ((P + 1) >>> 1) (P = 0 in intra blocks), saturated to 13 bits. With the new step's divisor D = W s' (s' the new scale) and the offset o (0 to 15, in sixteenths of the step, intra or inter from OFFSET), the new level is

    |L| = floor((256 |G| + c D) / (16 D)), with c = o in intra blocks and c = o - 8 in non-intra blocks

taken as 0 when the numerator is negative and limited to 2,047, with the sign of G. With o = 8 an intra level rounds to the nearest reconstruction level, and a non-intra level is truncated (c = 0), which keeps MPEG-2's dead zone below the first level. The division is exact: a restoring divider of 12 steps, three a cycle. An intra block's DC level passes unchanged and its error is 0.

The new reconstruction F' follows the dequantization rules with s' and L, including saturation and mismatch control (a non-intra block whose 64 new levels are all zero reconstructs to zero). The error G - F', saturated to 10 bits, goes to the write-back buffer at the column-segment position of (v, u) when the picture writes errors.

Requantizer pipeline for the first level of an inter block, counted from cycle t in which the vertical pass makes its last read of the shared store port:

.. list-table::
   :header-rows: 1

   * - cycle
     - requantizer
     - tile
   * - t
     -
     - last vertical read
   * - t + 1
     - reads P at scan index 0
     - SRAM read
   * - t + 2
     - SRAM read
     - capture
   * - t + 3
     - capture register at the pins
     - operand registers
   * - t + 4
     - lane select, G, numerator
     - last product
   * - t + 5 to t + 8
     - divider, three steps a cycle
     - accumulate, holding register
   * - t + 9
     - level register, sign and limit
     - store writes
   * - t + 10
     - first level leaves the requantizer
     -

The first requantized level therefore leaves 6 cycles after the last product, against the limit of 8. The final revision's look-ahead of three levels adds 3 cycles (9, against 11). A position of the bottom-right sub-tile is first read at t + 40, long after its written flag is set at t + 10. The requantizer asserts the latency on every inter block that it waits for (Final revision, Pipeline and latency, gives the rule).

Shared memory ports
-------------------

.. list-table::
   :header-rows: 1

   * - memory
     - first
     - waits
   * - reference bank
     - tile reads
     - fetch fills (DRAM read data is held back)
   * - shift-matrix store
     - tile reads
     - AHB-Lite accesses, refused unless the engine is stopped
   * - intermediate store, write port
     - holding register
     - none
   * - intermediate store, read port
     - vertical pass
     - requantizer
   * - hold buffer
     - dequantizer reads
     - ``vld_in`` writes (``vld_ready`` falls)
   * - write-back buffer
     - requantizer writes
     - fetch drains and copies

A request that waits loses no data and is served in the first free cycle.

Picture fence
-------------

A header with picture start set opens a fence. The first inter or copied block from there on (the first macroblock of a picture can be intra) waits, before its first DRAM read, until every earlier block has been retired and every DRAM write has been acknowledged, and the fence then closes. That covers the previous reference picture of the same program, which the rule names, and costs one pipeline drain a picture.

Clocks, resets and the register crossing
----------------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - contents
   * - ``clk``
     - 8.474 ns
     - 40 ns
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 13.333 ns, asynchronous to clk
     - 40 ns
     - ``ahb_slave`` and its half of the crossing

``rst_n`` is asserted asynchronously and released through ``reset_sync`` (two flip-flops). ``hresetn`` resets the ``hclk`` domain directly; it is released on an ``hclk`` edge and timed as a recovery check with the AHB-Lite budget. Every register that the core reads lives in the ``clk`` domain.

A transfer crosses as a request toggle with its address, direction and write data held in the ``hclk`` half, and returns as an acknowledge toggle with read data and an error flag held in the ``clk`` half. Each half learns whether the other is out of reset as a level (``hclk_alive``, ``clk_alive``) through two flip-flops, and each toggle crosses through three, one more than the level, so that a toggle changed by the other side's reset is never seen before that reset.

* The ``hclk`` half answers ERROR to an open or new transfer while its copy of ``clk_alive`` is 0, and then holds its request toggle at 0. After ``hresetn`` ends it keeps a transfer in its data phase for 3 cycles, until its synchronizers have refilled, before it decides.
* The ``clk`` half performs a request only while its copy of ``hclk_alive`` is 1 and the synchronized request toggle differs from its acknowledge toggle. While the copy is 0 it holds its acknowledge toggle at 0 and drops an unperformed request; an access already performed stays.
* Neither reset changes a register or SRAM pin of the other domain.

``rst_n`` must stay low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles (135.6 ns at the functional periods), so that the ``hclk`` half sees the reset and clears its toggle before the ``clk`` half leaves reset. ``hresetn`` must stay low for at least 8 ``hclk`` cycles. While ``hresetn`` is low the ``clk`` domain runs on. ``rst_n`` resets the whole ``clk`` domain: every queue, slot, table, register and outstanding DRAM request is dropped, and the chip resets the memory controller's port and the VLD and VLC ends of both streams with it (Integration notes, Resets).

The wait states of a transfer follow from the crossing, in the worst phase of the two clocks (periods Tclk and Thclk). Counting ``hclk`` edges from the one that samples the address phase (edge 0):

* The ``hclk`` half flips the request toggle at edge 1, or as late as edge 3 in the first transfer after ``hresetn`` ends, while its synchronizers refill.
* The toggle reaches the ``clk`` half within the crossing bound B (8.0 ns, 7.0 ns in the speed grade) and is taken by a ``clk`` edge within one period. It leaves the synchronizer two edges later, the request is taken at the next edge, and the acknowledge toggle flips at the one after. That is 5 ``clk`` periods from the toggle's arrival for a register access or a store write, and 8 for a store read, which waits three more edges for the SRAM and its capture register.
* The acknowledge reaches the ``hclk`` half within B, is taken by the next ``hclk`` edge and leaves the synchronizer two edges later. ``ahb_readyout`` rises at the next edge, and the transfer ends at the edge after, 4 edges after the one that took the acknowledge.

.. list-table::
   :header-rows: 1

   * - access
     - acknowledge at the ``hclk`` half by, in Thclk after edge 0, 118 MHz / 135 MHz
     - transfer ends by edge, 118 MHz / 135 MHz
   * - register, store write
     - 1 + (2B + 5 Tclk) / Thclk = 5.38 / 4.83
     - 10 / 9
   * - store read
     - 1 + (2B + 8 Tclk) / Thclk = 7.28 / 6.49
     - 12 / 11
   * - store read, first transfer after ``hresetn``
     - 3 + (2B + 8 Tclk) / Thclk = 9.28 / 8.49
     - 14 / 13

An access that the ``clk`` half refuses (an address not listed, a store or table access while the engine runs) ends one edge after the register row, for the first cycle of its ERROR response. With no delay on the crossing, as in RTL simulation, the three rows end at edges 9, 11 and 13 at 118 MHz and 8, 10 and 12 at 135 MHz. A transfer therefore ends within 14 ``hclk`` cycles of edge 0, 13 of them wait states. A fall of ``rst_n`` in the data phase can end it with ERROR one edge later.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - clk 8.474 ns, hclk 13.333 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - clk and hclk 40 ns, timed together

Full scan with eight chains, balanced within 2%, inserted after the floorplan and stitched by placement. The ``hclk`` flip-flops head chain 7 and reach its ``clk`` flip-flops through a lockup latch. No chain ends on a synchronizer's first stage. ``test_mode`` selects the reset pin at every reset synchronizer's output, and ``scan_en`` drives the clock gates' test enable.

Floorplan
---------

The outline is a 3:2 rectangle, fixed at RTL freeze for 50% utilization of the base netlist. Utilization is standard-cell area (fill and decap excluded) over the core area left free by the macros and their 20 um halos. The SRAMs block Metal1 to Metal4, have their signal pins on Metal2 along one long edge, and are placed in R0 (pins south) or MX (pins north) only, so that Metal5 straps cross their Metal4 supply pins. Each SRAM's capture registers sit in the channel that its pins face.

.. list-table::
   :header-rows: 1

   * - column
     - north to south
   * - west
     - ``u_ref_bank0`` (R0) over ``u_ref_bank2`` (MX), channel W1; ``u_matrix`` (R0) over ``u_coef_hold`` (MX), channel W2
   * - east
     - ``u_ref_bank1`` (R0) over ``u_ref_bank3`` (MX), channel E1; ``u_inter0`` (R0) over ``u_inter1`` (MX), channel E2; ``u_err_wb`` (MX) at the south-east corner

The spine between the columns holds the tile at mid height beside E2, the fetch scheduler at its north end under the DRAM pins, and the clock and scan pins at its south end. The requantizer region between ``u_inter1`` and ``u_err_wb`` holds ``dequant``, ``requant``, ``regs`` and the weighting tables, with the VLC pins beside it; in the base revision a partial placement blockage holds it near 45%, and the final revision widens it (Final revision, Floorplan).

The first synthesis fixes the outline (flow/outline.py). Its 54,032 cells are 1.9 times the requirements' estimate of about 29,000, because the kit has no adder cells and the 16 multipliers alone map to about 21,700 gates. The 54,032 cells take 795,978 um2, and scan flip-flops add 109,256 um2, so 905,234 um2 of cells need 1,810,468 um2 of free core at 50%. The nine SRAMs take 767,735 um2, or 979,937 um2 with their halos. A 3:2 die of 2058.3 x 1372.2 um with the core 4.8 um and 3.78 um inside it, snapped to 4,268 sites of 0.48 um and 361 rows of 3.78 um (2048.64 x 1364.58 um), gives 2,795,533 um2 of core, 1,815,597 um2 of it free, and 49.86% utilization. The channels between facing SRAMs are 135 um, and the matrix store and the intermediate pair share no height, so the spine is 521 um beside the matrix store.

The requantizer region (848 x 424 um) holds ``requant`` and ``regs``, the two units that grow in the final revision, at 45% of its rows. All four units of the plan's region would need 432,571 um2 with scan, about 90% of the band between ``u_inter1`` and ``u_err_wb``, so ``dequant`` and the weighting tables are placed freely. The region and its blockage steer global placement and are released before legalization.

Pins: VLD stream and AHB-Lite on the west, VLC stream on the east, DRAM links on the north, clocks, resets, test and scan on the south. Signals route on Metal2 to Metal5. Metal1 carries only cell pins and followpins, because the router ran wires of up to 1.1 mm on Metal1 through the halos, whose slew broke the limit. The grid uses Metal1 followpins, 1.0 um Metal5 horizontal straps in the core and 1.8 um straps every 20 um over every SRAM, and 5 um TopMetal1 vertical straps, 100 um apart for each net, which carry the block's supply pins over the full height. TopMetal2 belongs to the chip. The static IR drop is computed with the block fed only where the chip's TopMetal2 straps, assumed horizontal and 100 um apart, cross the TopMetal1 pins. The clock root is at the south edge; insertion delay is at most 2.7 ns and skew at most 0.6 ns over every ``clk`` sink, SRAM clock pins included.

Final revision
--------------

The final revision changes only the requantizer and the registers. It lands in the base revision's outline, with the same pin positions and SRAM places, and it meets every target of the base revision, with a latency limit of 11 cycles in place of 8.

Offset tables
~~~~~~~~~~~~~

Two tables of 64 4-bit offsets, one for intra and one for non-intra blocks, replace the two offsets of OFFSET. The requantizer takes the offset o of each coefficient from the table of the block's kind at the coefficient's raster position (v, u), whatever the scan, and uses it in the rounding of the base revision unchanged. The tables lie in the ``clk`` domain, reset to 8 in every entry with ``rst_n`` (the base revision's OFFSET reset), and are not touched by ``hresetn``.

A table is 256 bits, so software rewrites it in eight AHB-Lite writes through the crossing. A block requantized between two of them would take old entries at some positions and new ones at others, and an ``hresetn`` between them would leave a half-new table. Table writes are therefore performed only while the engine is stopped, as the shift-matrix store's are, and any other write gets an ERROR response and leaves the table unchanged. Reads are served at any time. The register map is in the Humpback-tr interface document.

Isolated levels
~~~~~~~~~~~~~~~

After rounding and the 2,047 limit, a level L of magnitude 1 is zeroed when the coefficient's zigzag position is 16 or later and the three levels before it and the three after it in the block's transmission order all requantize to zero. The rule reads:

* The position test uses the zigzag position of the coefficient's raster position (v, u) in both scans. In an alternate-scan block, indices 20, 21 and 22 are raster (0, 3), (1, 3) and (0, 4), zigzag positions 6, 13 and 14, so a lone level there is kept, while indices 13 and 14 are raster (7, 0) and (7, 1), zigzag positions 35 and 36, and can be zeroed. The first alternate index that can be zeroed is 11, raster (5, 0), zigzag position 20.
* The neighbours are the levels at scan indices i - 3 to i - 1 and i + 1 to i + 3 in the order in which the block's levels arrive, which is zigzag order only in a zigzag-scanned block. The requirement budgets three extra cycles for a three-level look-ahead, and neighbours in zigzag order would arrive up to 28 levels apart in an alternate-scan block.
* A neighbour counts as zero when its own level, after rounding and the limit, is zero. A neighbour that the rule itself zeroes still counts with its level before the rule, so two magnitude-1 levels two apart are both kept.
* Neighbours past index 63 count as zero. The block's last level flushes the look-ahead: index 63 leaves without waiting for the next block, a weighting-matrix beat or a picture fence.
* An intra block's DC level (index 0) is never zeroed. No position of 16 or later lies within three indices of it in either scan, so it is never a neighbour either.

The zeroed level leaves as 0, and everything after the rule sees it as 0: the new reconstruction F', its mismatch control (the sum runs over the values F' reconstructed from the levels after zeroing), the exception for a non-intra block whose 64 new levels are all zero, and the error G - F'. The discarded value therefore enters the error block, saturated to 10 bits as every error is. A zeroed level has 16 |G| < (32 - c) D / 256 x 16, so the saturation can lose part of it only when D > 131,072 / (32 - c): above 5,461 for an intra block at o = 8, above 4,096 for a non-intra block at o = 8, and above 3,276 for a non-intra block at o = 0. For example, in an intra block at new scale 112, weight 83 at (7, 7) and o = 8, D = 9,296, and G = 800 there rounds to L = 1, whose reconstruction is 581 and whose error 219 is in range. Zeroed, the level leaves F' at 0, or 1 after mismatch control, so the error 800 - F' saturates to 511 and 288 or 289 of it is lost.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The levels pass through a three-level look-ahead after the level register, which moves one level a cycle like the rest of the requantizer. A level leaves once the three after it have been rounded; at the block's last level the look-ahead drains its levels one a cycle without waiting for the next block. The first level of an inter block therefore leaves 9 cycles after the last product, against the limit of 11, and throughput is unchanged.

The latency is measured as in the base revision: from the tile's last product of the block, which ``tile_seq`` asserts to come 4 cycles after the vertical pass's last read of the shared store port (``pred_ready``), to the first cycle in which the block's first level is valid at the requantizer's output (``level_valid``). The requantizer asserts the limit on every inter block that it waits for, that is, whose first coefficient is waiting with nothing older in the requantizer when ``pred_ready`` arrives: its first level must be valid 13 cycles after ``pred_ready`` (10 in the base revision). An inter block behind earlier blocks that the requantizer is still working on, for example behind an intra macroblock, leaves later, and that is not a fault.

A block is requantized once its last level and its last error value have left the look-ahead. That one event frees its slot in a picture that writes no errors, counts it in BLOCKS, ends its part of STATUS idle, and releases a weighting-matrix beat held behind it.

Floorplan
~~~~~~~~~

Die, core, rows, pins, power grid and SRAM places are those of the base revision, fixed at RTL freeze. The outline derivation printed at freeze is kept with the layout scripts as generated data, and both revisions read it, so that the final netlist's larger area does not move the die, an SRAM or a pin. The final layout starts from the base revision's routed database: its outline, rows, pins, grid and SRAM places are taken from it, its standard cells are removed, and the final netlist is placed and routed in it.

Only the requantizer region follows the netlist. The base region is the box from (1205.28, 122.56) to (2053.44, 546.86), 848.16 x 424.30 um between ``u_err_wb`` and ``u_inter1``, whose rows span 384.30 um of that height because the halos take 20 um at each end. At 45% of its rows it holds 146,500 um2 of cells, and the final revision's growth of about 72,000 um2 would fill it to 67%, above the placement density of 60%. The final region keeps its east edge, south and north edges and grows westward until its cells fill 60% of its rows (about 950 um wide; the exact box is printed by the outline step of the final layout, runs/ gives it). No blockage holds its density down, since nothing is left to reserve room for.


ECO 1
-----

ECO 1 lets software switch the final revision's isolated-level rule off for each program. It adds the register KEEP_ISOLATED to ``regs`` and two flip-flops to ``requant``, and is made in metal on the spare cells of the final layout. With both bits of KEEP_ISOLATED at 0, its reset value, ECO 1 behaves exactly as the final revision.

Keep switch
~~~~~~~~~~~

Bit p of KEEP_ISOLATED keeps the isolated levels of program p, the program bit of the macroblock header. While the bit is set, no level of that program's blocks is zeroed by the rule (Final revision, Isolated levels), and the block is requantized as the final revision would requantize it without the rule. Offsets, rounding, the limit, reconstruction and the error are unchanged, and so is every block of the other program.

Both bits are reset to 0 by ``rst_n`` and are not touched by ``hresetn``. They read back as written, and bits 31:2 read 0 and ignore writes. The register map is in the Humpback-tr interface document.

Taking the setting for a block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block takes one setting, whole. The requantizer samples the bit of the block's program in the cycle after it issues the block's first coefficient, while that coefficient is in its first stage. The program comes from the first stage of ``dequant``, which still holds the block's program then, because the dequantizer runs at most 8 coefficients ahead of the requantizer and a block has 64.

The sample is copied as the block's first level leaves the look-ahead, and the zero decision of every level of the block reads the copy. The copy is needed because the next block samples its own setting while the last 10 levels of the block are still between the first stage and the look-ahead's exit. The first level itself is judged before the copy is taken, which is harmless, since index 0 is raster (0, 0) in both scans and never late. The requantizer asserts both facts: a block never samples while an earlier block's first level is still in the pipeline, and no first level is late.

Writes while the engine runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

KEEP_ISOLATED can be written at any time, unlike the offset tables, because each block takes its bit at one instant. A write is performed in the ``clk`` domain at a time that depends on the phase of the two clocks, within the transfer's data phase. A block whose setting is sampled before that cycle takes the old setting, and one sampled after it takes the new one. The samples of two blocks are at least 64 cycles apart, since the requantizer issues one coefficient a cycle, while a transfer lasts at most 14 ``hclk`` cycles (Clocks, resets and the register crossing), 187 ns or fewer than 26 ``clk`` cycles. At most one block therefore meets a write: it takes the old or the new setting whole, and every later block takes the new one. Software that needs a change to apply from a known block writes it while the engine is stopped.

Verification
~~~~~~~~~~~~

The reference model holds a keep bit for each program and takes it per block. The cases ``keep`` and ``keep_swapped`` have the same input, macroblocks of both programs with lone levels at late positions, and are generated with KEEP_ISOLATED at 1 and at 2. No block of them reads an error block that a block with a lone level writes, so each block's result depends only on its own program's bit. The final revision's twelve bench runs pass on ECO 1 unchanged, apart from 0x030, which the registers run now expects to answer OKAY. ECO 1 has the same twelve runs, with the keep run joined to the zeroing run (``+test=zeroing,keep``) to stay within the bench's limit of 12.

.. list-table::
   :header-rows: 1

   * - outcome
     - bench run
   * - both bits 0: the final revision's results, every case
     - all twelve, with the final revision's cases
   * - reset value 0, read-back, bits 31:2 read 0 and ignore writes, other sizes and unaligned addresses refused, writes served while the engine runs
     - ``registers``
   * - ``rst_n`` clears both bits, ``hresetn`` leaves them
     - ``resets``
   * - access in the first cycle after ``rst_n`` ends: ERROR, nothing written; access in the first cycle after ``hresetn`` ends: completed
     - ``resets``
   * - programs 0 and 1 interleaved with opposite settings, both ways, level by level against the model, including a lone +1 at index 55 of a program 0 Cr block directly ahead of a program 1 macroblock with the same pattern
     - ``zeroing,keep``
   * - a write while the engine runs: the block that meets it takes the old or the new setting whole, every other block exactly the model's
     - ``zeroing,keep``

In the write test the input is held before a chosen intra block until every earlier block has left, and the write is started 4 to 28 cycles after the input is released, so that it lands on either side of the block's sample. The block's 16 level beats and its error block must all come from one of the two cases, every earlier block from the old one and every later block from the new one. The testbench checks that the write ended less than 64 cycles after the block's first level beat was taken, which places the next block's sample after the write, and that both outcomes were seen over the sweep.

Spare cells
~~~~~~~~~~~

Spare cells are added to the final revision's routed layout, so that a late functional change can be made in metal alone. The base revision has none. The spare-cell database is made by a scripted stage on the final revision's routed database (flow/spares.tcl): every cell of that database keeps its place, the fill is removed, the spare islands go into free row space, fill is placed again with decoupling cells first, and only the nets whose pins changed are routed again. Its outline, pins, pin order and cell places are those of the final revision, which sign-off's frozen check compares.

An island holds two scan flip-flops with reset (``sg13g2_sdfrbpq_1``), two ``mux2``, two ``nand2``, two ``nor2``, two inverters, an ``a21oi``, an ``o21ai``, an ``xor2``, an ``and2`` and a ``buf_4`` for long nets, 15 cells whose 29 inputs are tied low by four tie cells of at most eight loads each (the library's fanout limit). An island takes 288 um2.

Islands lie on two grids. The requantizer region, which holds ``requant`` and ``regs``, gets a grid of 8 x 4 islands at 118.08 x 106.07 um, because late changes are likeliest there. The rest of the core gets a grid of 256.08 x 227.43 um, without the points inside the region or within 50 um of an SRAM, which keeps the islands out of the halos and of the channels in front of the SRAM pins that the routing needs. That gives 49 islands, 32 of them in the region. The floorplan check's ceiling of 60% on the final DEF bounds the count: the final revision is at 58.44%, and 1.56 points of the 1,815,597 um2 of free core are 28,300 um2. The 49 islands with 23 clock buffers (below) take 14,500 um2, 0.80 points, to 59.24%, and leave about half the margin for the change itself and for later repairs.

The pitch bounds the wire that a change adds. A gate taken from the nearest island lies at most half a pitch in each direction from the point where it is needed, 112 um in the region and 242 um elsewhere, and the change's net runs there and back: about 225 um in the region and 480 um elsewhere. At the platform's 0.17 fF and 2.1 ohm per um that is 39 fF and 83 fF, about 0.15 ns and 0.3 ns more on a gate of unit drive at the slow corner, against the final revision's worst setup slack of 0.59 ns. A net that would take more uses the island's ``buf_4``.

The spare flip-flops are clocked, reset and scanned like their neighbours, so that the scan shift check passes with the spares unused and after a change uses them:

- clock: a leaf of the ``clk`` tree without a clock gate, with room for two more loads under the fanout limit of 8, among the 40 nearest flip-flops; where no leaf nearby has room, a copy of a leaf's buffer on the same parent net drives the island (23 islands).
- reset and scan enable: the nets of the same kind of one of those flip-flops, never a tie cell's net, so that a spare that becomes a register resets with ``rst_n`` like the rest of the ``clk`` domain.
- chain: the two flip-flops go ahead of one flip-flop of a chain near the island, the chain that has taken the fewest spares among the 300 nearest chain flip-flops, so that the chains stay within 2%.
- data input: tied low until a change uses the flip-flop.

A spare flip-flop that a change uses keeps its clock, reset, scan enable and chain place and takes the register's name, so the chain report only renames it.

The decoupling cells take the free row space ahead of fill, the widest first: 46,249 ``sg13g2_decap_8`` and 9,877 ``sg13g2_decap_4``, which add 1.82 nF between the supplies at the typical corner (scripts/decap_capacitance.py, an AC simulation of each cell with the kit's models). The final revision has none. They are placed before the changed nets are routed.

Layout of ECO 1
~~~~~~~~~~~~~~~

A scripted stage on the spare-cell database (flow/eco1.tcl) maps ECO 1 onto 25 spare cells, four flip-flops and 21 gates, and writes the ECO's database, GDS and netlist. No cell moves, and fill stays as it is. The change reads seven existing terms. The register outputs are taken from their own nets or from the nearest buffered copy, and the address decode and the request from nets of the final netlist that already carry them, which scripts/eco_nets.py finds by simulating the netlist on every combination of the address, state and synchronizer registers. Sign-off's equivalence check then proves the ECO's netlist equal to the synthesized ECO 1 RTL.

.. list-table::
   :header-rows: 1

   * - term
     - spares
   * - KEEP_ISOLATED hit: the two address terms NANDed, joined by a NOR, and with the request, the access and its complement
     - 3 ``nand2``, 1 ``nor2``, 1 inverter
   * - write enable, read enable
     - 1 ``and2``, 1 ``nor2``
   * - KEEP_ISOLATED bits: hold or take write data
     - 2 ``mux2``, 2 flip-flops
   * - read-back into ``ack_rdata[1:0]``: the old next state OR the bit when read
     - 2 ``a21oi``, 2 inverters
   * - ERROR cleared for the register
     - 1 ``and2``
   * - program's bit, sample in stage 1, copy at the look-ahead's exit
     - 3 ``mux2``, 2 ``and2``, 2 flip-flops
   * - the rule reads ``ahead3.one`` only while the copy is 0
     - 1 inverter, 1 ``and2``

Where an island's ``and2`` is taken, a ``mux2`` serves as one, with its tied A0 left in place.

A net that loses a pin loses its wires and is routed anew. A net that only gains a pin keeps its wire, and the router adds the branch. The changed nets are asked to stay on Metal2 to Metal4. The router may move neighbouring wires aside on the lower layers, so the masks that ECO 1 changes are found by comparing the two DEFs (scripts/layer_changes.py), and sign-off's frozen check holds the layers that it does not change. In run e03 nine masks changed, Metal1 to Metal5 and Via1 to Via4, and TopVia1, TopMetal1, TopVia2 and TopMetal2 are held with the base layers.


Low-power revision
------------------

The low-power revision (final_lp) is ECO 1 with register clock gating, for the rate-shaper ASIC's next version. It is laid out anew in the base revision's floorplan as a drop-in for ECO 1's slot, with spare islands, and must draw at most 66.2 mW while the engine streams, 75% of ECO 1's 88.32 mW over the same window. Its function, registers and ports are ECO 1's, cycle for cycle, and ECO 1's bench runs on it unchanged. The RTL change is eco/final_lp.patch, applied after eco/final.patch and eco/final_eco1.patch, and it touches rtl/ only.

Power window
~~~~~~~~~~~~

Power is counted over the bench's workload run from 200 us to 1,300 us, in which the engine streams. The run spends its first 150 us or so in reset and in loading the matrix store over AHB-Lite with the engine idle, and the stream ends after 1,320 us, so a whole-run figure is not the streaming power. The window is sign-off's, set in the revision's limits. Activity comes from the workload on the final netlist.

Clock gating
~~~~~~~~~~~~

In ECO 1 only the tile is gated. About 2,900 flip-flops hold configuration for whole pictures, and the pipeline payloads and queue entries load in a third of the cycles or fewer, yet every flip-flop takes a clock edge every cycle at about 5 uW. The low-power revision gates the registers of eight bits or more that load together on one enable: a table word written by one transfer, a pipeline stage's payload, a queue entry. Valid flags, pointers, counters, state, synchronizers, the ``hclk`` half and the held read data of the register crossing stay ungated, as do registers that load every cycle.

The gates are written in RTL, in the module ``gated_reg``, behind the ``clock_gate`` wrapper as the tile's gate is. Synthesis's own gate inference, tried on ECO 1's RTL, put gates on 201 of the 8,214 register bits, so the groups and their enables are written out where they can be read and tested. ``gated_reg`` splits a register into groups of at most four flip-flops, each behind its own ``sg13g2_slgcp_1``, and drops the hold multiplexer: a gated flip-flop loads on every edge that its gate passes. The gate's test enable is ``scan_en``, so that scan shift clocks every flip-flop. The gates are also open while ``rst_n`` is low, so that the flip-flops see clock edges in reset as the others do. The reset is asynchronous and holds them in any case, but a simulation that starts with ``rst_n`` already low sees no falling edge of it and would leave them unset.

.. list-table::
   :header-rows: 1

   * - registers
     - flip-flops
     - gates
     - enable
     - open in the window
   * - weighting matrices, a word of 4 weights for each transfer
     - 2,048
     - 512
     - the matrix store writes that word of that table
     - 0%
   * - offset tables, a row of 8 offsets
     - 512
     - 128
     - the row's table strobe
     - 0%
   * - error bases
     - 200
     - 56
     - the entry's write strobe
     - 0%
   * - requantizer stages 1 to 12, its error write and look-ahead
     - 1,072
     - 274
     - the previous stage's valid flag, or the look-ahead's move
     - 33.3%
   * - dequantizer stages 1 to 5 and its word store
     - 340
     - 87
     - the previous stage's valid flag
     - 33.3% (word store 8.3%)
   * - queue entries of ``fetch``, ``vld_in``, ``vlc_out``, ``dequant`` and ``requant``
     - 1,600
     - 414
     - push while the write pointer holds the entry
     - 0.02% to 16.7%
   * - total
     - 5,772 of 8,214 (70.3%)
     - 1,471 (1,463 after synthesis)
     - 
     - 8.9%, weighted by flip-flops

Open shares are the cycles in which a gate's enable is high between 200 us and 1,300 us of the workload run, from probes bound into every ``gated_reg`` (``make final_lp-activity``). Synthesis removes eight gates whose flip-flops are constant.

The limit of four flip-flops a gate comes from the clock-pin slew limit of 150 ps at the typical corner, with no buffer under a gate. ``sg13g2_slgcp_1`` reaches 105 ps at 23 fF and 167 ps at 39 fF at the typical corner. Eight flip-flop clock pins are 23.5 fF before any wire, and placement spreads a gate's flip-flops along the data path, so in the first layout eight flip-flops a gate gave 0.15 ns to 0.2 ns at most gated pins in the placement estimate. Four give 11.8 fF of pins, and the layout keeps each gate's wire short (below).

Gates in the layout
~~~~~~~~~~~~~~~~~~~

The gates of one ``gated_reg`` share their clock and enable, so any of them can clock any of its flip-flops. Before the clock tree is built (flow/cts_gates.tcl), each register's flip-flops are dealt out to its gates by place, halving the set along its wider spread, at most four to a gate, and each gate moves to the middle of its own. A gate whose flip-flops still span more than 80 um, as when a small register spans the data path, gets a copy on the same clock, enable and test enable that takes the far half. In the low-power layout that gave 72 copies, and the longest gate net fell from 750 um to 80 um (run l01). Sign-off's equivalence check proves the copies and the new grouping with each register's clock gate as its enable.

The gate nets are held from buffering, so each gate drives its flip-flops directly, and the gates are the leaves of the gated branches. The tree builder treats each gate's clock pin as a sink and balances the gate's delay against the free leaves, so a gate's clock pin is reached earlier than a free flip-flop's by about the gate's delay. The SRAM clock pins are held out of the tree, as in the other revisions, and each then gets a copy of a leaf buffer of its own, placed at the pin and fed from that leaf's parent net. Of the twelve nearest leaves whose parent has room, the one is taken whose arrival at the pin lies nearest the registers' median at both the slow and the fast corner, counting what the copy adds to the parent's other flip-flops. The nearest leaf, as in the other revisions, no longer serves: a leaf of gates put an SRAM 0.14 ns ahead of every register, the nearest leaf of flip-flops lay up to 616 um away, and an SRAM pin on a leaf slowed that leaf's flip-flops to 0.24 ns of slew at the typical corner (run l01).

Layout of the low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision is laid out anew in the base revision's routed database, stripped of its cells and signal wires, as the final revision was (Final revision, Floorplan): outline, rows, pins, pin order, grid, SRAM places and clock root are the base's. Its requantizer region grows westward from the final revision's east edge until its cells fill 60% of its rows, which gives 852.00 x 424.30 um for the smaller netlist. The fill entries of ``fetch`` are placed at the gates that drive their data, under the DRAM pins, so that the read data cross no long wire on the input budget (about 3.3 ns at the slow corner after the 4.6 ns input delay), and the long wire runs from the entries' outputs to the reference banks instead, with a whole cycle.

Spare islands are added by the spare-cell stage on the routed database (Spare cells), with decoupling cells ahead of fill. The narrower region holds 7 x 4 islands, and the rest of the core 18, 46 in all. With 1,323 flip-flops left on the free clock tree, a spare's clock leaf must lie within 60 um of its island, and where no leaf nearby has room, a copy of the nearest free leaf's buffer whose parent has room is placed at the island and drives the spares alone. Reset and scan enable come from a gated flip-flop of the ``clk`` domain nearby where the free ones' nets are full. The chain links of the spares get the flow's hold repair: each spare's scan input and its successor's is timed at both corners on global routes, and where hold is under the flow's margin of 0.1 ns, delay cells go in front of that scan input alone.

Hold is repaired last by a scripted stage on the spare-cell database (flow/hold_eco.tcl), timed with sign-off's extracted parasitics of that database at the slow and fast corners. The flow repairs hold on global routes with a margin of 0.1 ns, and after detailed routing ten paths from the tile into the intermediate store still missed by up to 0.11 ns at the fast corner. The stage takes out decoupling and fill cells, adds delay cells to a hold margin of 0.05 ns with every other cell fixed, places the decoupling and fill cells again, and routes only the nets whose pins changed.

Power recovery by resizing is not used: timing is repaired as in the other revisions, and gating is the only lever. Every path from or to a register of ``requant`` or ``regs``, where 28 of the islands sit and later changes are likeliest, must keep 0.6 ns of setup slack (``make REVISION=final_lp region-slack``), since ECO 1's worst changed path lost 0.61 ns.

Verification
~~~~~~~~~~~~

The revision's bench and cases are ECO 1's, byte for byte, which ``make final_lp-bench-same`` checks on the built copies, and its twelve bench runs pass unchanged. Sign-off's equivalence check proves the routed netlist equal to the synthesized one, each clock gate taken as its registers' enable, so the dealt-out flip-flops and the copied gates are covered by proof. Its comparison with the RTL rests on proof for all but 459 of 27,048 points, which, as in the other revisions, rest on 20,000 random cycles; most of them lie in the dequantizer's step products. Scan shift is simulated through all eight chains on the routed netlist with every gate opened by ``scan_en``.

Power
~~~~~

Sign-off's power check with the window gives 63.33 mW, against 88.32 mW for ECO 1 over the same window and a goal of 66.2 mW. The flip-flops fall from 43.88 to 19.53 mW, the clock tree with its gates from 15.66 to 15.22 mW, logic from 13.81 to 13.61 mW, and the SRAMs stay at 14.97 mW. Over the whole workload run the revision draws 56.90 mW. Run l02 gives the figures by unit and the clock tree's buffers and levels.

Speed grade
-----------

The speed grade (final_fast) is the low-power revision closed at a core clock of 7.407 ns (135 MHz), for the rate-shaper ASIC's next version, as a drop-in for the same slot. Its function, registers and ports are the low-power revision's, cycle for cycle, and ECO 1's bench and cases run on it unchanged, at the new period. Every target of the block holds at 7.407 ns. The port budgets stay in nanoseconds, since they come from the chip's wiring and the neighbours (VLD 3.4 ns, VLC 3.8 ns, DRAM 4.6 ns each way, AHB-Lite 5.3 ns of its 13.333 ns), and the resets and the register crossing are bounded at 7.0 ns, under one core period. Its constraints are the revision's own files (constraints/humpback_tr_final_fast.*), by mode as in the other revisions.

The speed grade changes no RTL. The plan's steps for the tile's multipliers (a sized operand fan-out, a faster final adder, a recoded matrix operand, and a second stage only if those fail) and for the requantizer's divider were held back until the placed paths showed a need. The multiplier path missed by 0.543 ns after placement, 37 cells deep, with each operand bit driving its partial products through a ``buf_2`` and an ``inv_1`` into 119 fF, and timing repair sized that fan-out and closed it. The layout kept it closed with repair margins alone (runs t01 to t05), so eco/final_fast.patch does not exist and the revision's sources are the low-power revision's. The bench's block_cycles stays 192.57, and the latency from a block's last product to its first requantized level stays 9 cycles, against the limit of 11.

Timing at 7.407 ns
~~~~~~~~~~~~~~~~~~

The matrix store sets how fast this floorplan goes. Its clock-to-output is 6.42 ns at the slow corner at the lightest load, 6.77 ns with the 5% derate, and with 0.25 ns of uncertainty and the capture flip-flop's setup of about 0.32 ns it leaves nothing for the wire with a balanced tree. At the first clock tree at 7.407 ns it missed by 0.053 ns on 35 of its 64 capture registers (run t01). Its clock pin is therefore reached ahead of its capture registers. As for every SRAM (Low-power revision, Gates in the layout), the pin gets a copy of a tree buffer that drives it alone, but here the copy may come from any buffer of the ungated tree, and it is aimed 0.2 ns ahead of the earliest capture register (``LAYOUT_SRAM_ADVANCE``). The tree spreads the capture registers over 17 leaves, so the offset must hold against the earliest of them, not their median. The pin cannot come much earlier than the nearest tree buffers allow, and routing can take the offset back: in the signed-off layout an upper net of the tree extracted at twice its estimate. The last hold repair, timed with sign-off's extraction of the spare-cell database, therefore gives each capture register with less than 0.1 ns of setup a later clock, on a ``buf_1`` of its own under its clock net. Those registers are among the earliest sinks, so the skew over every sink does not grow. The earlier store clock takes time from the store's address, data and enables, whose setup is timed like any other path, and gives its hold as much.

The other paths closed by repair with margin. The repairs after placement, after the tree and at global routing aim past the period by a clock uncertainty on the capture flip-flops' clock pins in the flow's constraints alone: 0.1 ns on every path, 0.7 ns on paths into the requantizer and the register block, which must keep 0.6 ns for later changes on the spare islands, and 0.6 ns on paths into the tile's products and sums, which lost 0.34 ns to 0.6 ns from the tree to the routed layout (runs t01 and t03). The register crossing is bounded at 6.4 ns in the flow's constraints, 0.6 ns under sign-off's bound, since a clock uncertainty does not reach a path bounded by set_max_delay. The buffers that the flow puts at the ports are held from timing repair, which at this period had removed three of them. Sign-off's constraints carry none of these margins.

After global placement, each input's port buffer that stands more than 100 um from its pin moves to the pin and becomes a ``buf_4``, which drives the wire to the logic; placement had put 90 of the 200 inputs' buffers up to 1.2 mm from their pins, whose lumped wire made the timing models up to 20.8 ps optimistic (runs t05 and t06). Spare islands are added as in the low-power revision, except that a copy of a leaf buffer that clocks an island stands beside that leaf, fed by the leaf's parent, and drives the wire to its island (run t07). A copy standing at its island, fed by a parent 330 um away, put a spare flip-flop 0.3 ns after every register (run t05), and one fed by a loaded leaf 0.44 ns after (run t06).

Hold is repaired as in the low-power revision, last on sign-off's extraction of the spare-cell database. The flow's hold repair on global routes misses a few SRAM inputs because its wire estimate charges Metal3 at 0.183 fF/um, while the long data wires in the channel between the intermediate store's two SRAMs, with few neighbours, extract at about 0.096 fF/um. Their data delay is overstated by 0.04 ns to 0.12 ns at the fast corner, so hold there looks better on global routes than after routing, by about the 0.11 ns that the low-power revision missed by before its last repair.
