Humpback-tr interface
=====================

This document gives what is seen at the ports and registers of ``humpback_tr``. The design and its number formats are in the Humpback-tr specification.

Ports
-----

Every port is timed against ``clk`` unless the table says otherwise. A stream beat moves in a cycle in which both valid and ready are high. A valid, once raised, stays high with its data unchanged until the beat moves.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - south
     - AHB-Lite clock, 75 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - south
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in scan test: bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - south
     - scan chains 0 to 7
   * - ``vld_valid``, ``vld_ready``, ``vld_data[63:0]``
     - in, out, in
     - 1, 1, 64
     - west
     - input stream from the VLD
   * - ``vlc_valid``, ``vlc_ready``, ``vlc_data[63:0]``
     - out, in, out
     - 1, 1, 64
     - east
     - output stream to the VLC encoder
   * - ``dram_rd_req_valid``, ``dram_rd_req_ready``, ``dram_rd_req_addr[31:0]``, ``dram_rd_req_beats[4:0]``
     - out, in, out, out
     - 1, 1, 32, 5
     - north
     - DRAM read requests
   * - ``dram_rd_rsp_valid``, ``dram_rd_rsp_ready``, ``dram_rd_rsp_data[63:0]``, ``dram_rd_rsp_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - north
     - DRAM read data
   * - ``dram_wr_req_valid``, ``dram_wr_req_ready``, ``dram_wr_req_addr[31:0]``, ``dram_wr_req_beats[4:0]``
     - out, in, out, out
     - 1, 1, 32, 5
     - north
     - DRAM write requests
   * - ``dram_wr_data_valid``, ``dram_wr_data_ready``, ``dram_wr_data_data[63:0]``, ``dram_wr_data_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - north
     - DRAM write data
   * - ``dram_wr_ack``
     - in
     - 1
     - north
     - one pulse for each completed write request, in request order
   * - ``ahb_sel``, ``ahb_addr[12:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     - 1, 13, 2, 1, 3, 32, 1
     - west
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY), timed against ``hclk``
   * - ``ahb_rdata[31:0]``, ``ahb_readyout``, ``ahb_resp``
     - out
     - 32, 1, 1
     - west
     - AHB-Lite slave outputs (HRDATA, HREADYOUT, HRESP), timed against ``hclk``

Input stream
------------

The input stream carries items, each one or more 64-bit beats. Bits 63:62 of the first beat give its kind.

.. list-table::
   :header-rows: 1

   * - kind
     - item
     - beats
   * - 00
     - level beat (only inside a macroblock)
     - 1
   * - 01
     - macroblock header, followed by 96 level beats unless skipped
     - 1 or 97
   * - 10
     - weighting-matrix beat
     - 1
   * - 11
     - other: passed to the output unchanged
     - 1

After a header that is not skipped, the next 96 beats are the levels of blocks 0 to 5 (four luma blocks in raster order, then Cb and Cr), 16 beats a block, whatever their bits 63:62 hold. A level beat holds four 12-bit two's-complement levels, scan index 4k + n in bits 12n + 11 to 12n for beat k of the block. Bits 61:48 are ignored. Zero levels are sent, so every coded block has all 64.

.. list-table:: Macroblock header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 01
   * - 61
     - program
     - 0 or 1
   * - 60:59
     - picture type
     - 1 I, 2 P, 3 B (0 is read as B)
   * - 58
     - picture start
     - 1 on the first macroblock of a picture
   * - 57
     - alternate scan
     - 1 alternate scan, 0 zigzag
   * - 56:55
     - intra DC precision
     - 0 to 3 (8 to 11 bits)
   * - 54
     - intra
     - 1 for an intra macroblock
   * - 53
     - skipped
     - 1 for a skipped macroblock, which has no level beats
   * - 52:46
     - quantiser scale
     - 1 to 112, the scale of the input levels
   * - 45:39
     - new quantiser scale
     - 1 to 112, the scale of the output levels
   * - 38:33
     - macroblock column
     - 0 to 44
   * - 32:28
     - macroblock row
     - 0 to 29
   * - 27:26
     - read frame
     - error frame that the prediction reads
   * - 25:24
     - write frame
     - error frame that this picture writes (I and P pictures)
   * - 23:12
     - horizontal vector
     - two's complement, half-pel units, luma
   * - 11:0
     - vertical vector
     - two's complement, half-pel units, luma

A picture may hold any of its 1,350 macroblock positions, each at most once, in any order. A scale field of 0 is read as 1. The motion vector and the read frame are ignored in intra macroblocks. In a skipped macroblock of a P picture the read frame names the error frame whose co-located blocks are copied (the vector is ignored and taken as zero). A skipped macroblock of a B picture has no effect beyond its header.

.. list-table:: Weighting-matrix beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 10
   * - 61
     - program
     - table's program
   * - 60
     - table
     - 0 intra, 1 non-intra
   * - 59:56
     - index
     - 0 to 15
   * - 31:0
     - weights
     - four 8-bit weights, raster position 4 x index + n in bits 8n + 7 to 8n

A weight of 0 is stored as 1. A weighting-matrix beat is held at the input (``vld_ready`` low) until every coded block received before it has been requantized, so that it applies from the next block onward, and is then written into its table and passed to the output. The tables reset to the ISO/IEC 13818-2 default matrices.

Output stream
-------------

Every item leaves in the order in which it arrived. A header leaves with bits 52:46 replaced by its new quantiser scale and all other bits unchanged, followed (unless skipped) by 96 level beats in the input's format with bits 63:48 zero. Weighting-matrix beats and other beats leave unchanged.

DRAM links
----------

Addresses are byte addresses. Every request is for 16 beats (``beats`` = 16) at a 128-byte-aligned address. Read data returns in request order, 16 beats per request, with ``last`` on the 16th; at most eight read requests are outstanding. A read request is outstanding from the cycle in which it is accepted through the cycle in which its last beat moves. Write requests and write data are independent channels; the data of each request is 16 beats with ``last`` on the 16th, and the data of request n is never sent before request n. ``dram_wr_ack`` pulses once for each write request once its data is in DRAM, in request order. The memory controller's port is reset together with ``rst_n``, so no response of a request issued before a reset arrives after it.

The memory controller may make one channel wait for another, one such coupling at a time: read data for the acknowledges of earlier writes, acknowledges for outstanding reads, write requests for outstanding reads, or read requests for unacknowledged writes.

An error block in DRAM is 16 beats. Beat j holds column j/2 (integer division), rows 4(j mod 2) to 4(j mod 2) + 3 of the block in the DCT domain, one 16-bit two's-complement value per row, row 4(j mod 2) + n in bits 16n + 15 to 16n.

An error frame holds 8,100 blocks: luma at index 90 y + x (x 0 to 89, y 0 to 59), Cb at 5,400 + 45 y + x and Cr at 6,750 + 45 y + x (x 0 to 44, y 0 to 29). Block index i lies at base + 128 i. Each frame must have 1 MiB (8,192 blocks) allocated, since a window at the right or bottom edge can read up to 46 blocks past the last one.

Registers
---------

Registers are 32 bits wide and read as written; bits not listed read 0 and ignore writes. Only 32-bit transfers (``ahb_size`` = 2) to word-aligned addresses are served: any other size, and any address not listed, gets an ERROR response, and a write then changes nothing. Idle and busy transfers get an OKAY response with no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - rw
     - 0
     - bit 0 run: 1 lets the input stream take beats
   * - 0x004
     - STATUS
     - ro
     - 1
     - bit 0 idle: no beat, block or DRAM transfer in flight
   * - 0x008
     - OFFSET
     - rw
     - 0x0000_0808
     - bits 3:0 intra offset, bits 11:8 inter offset, in sixteenths of the new step
   * - 0x00C
     - BLOCKS
     - ro
     - 0
     - bits 15:0 coded blocks requantized since reset, modulo 65,536
   * - 0x010 to 0x02C
     - ERRBASE
     - rw
     - 0
     - error frame base for program p, frame f at 0x010 + 16 p + 4 f; bits 31:7
   * - 0x1000 to 0x1FFC
     - MATRIX
     - rw
     - none
     - shift-matrix store: word w, half h at 0x1000 + 8 w + 4 h; h = 0 is bits 31:0

A write to STATUS or BLOCKS gets an OKAY response and changes nothing.
Clearing run stops the input stream after the beat in flight. Every block whose 16 level beats have been taken is completed: its levels leave and, in an I or P picture, its error block is written and acknowledged. A block whose level beats have not all been taken, and the rest of its macroblock, wait at the input. They read no DRAM, use neither the tile nor the shift-matrix store, send nothing, and are not counted by STATUS idle. The engine is stopped when run is 0 and STATUS idle is 1, which follows without further input once the completed blocks have left. When run is set again, the waiting blocks take their remaining beats and go on as blocks that arrive after the stop. A write to the shift-matrix store, ERRBASE, OFFSET or the offset tables made while they wait therefore applies to them, as it does to every later block, while the macroblock keeps the header fields that it was taken with. The shift-matrix store can be read and written only while the engine is stopped; an access at any other time gets an ERROR response and leaves the store unchanged. The store is not reset.

AHB-Lite transfers
------------------

``ahb_readyout`` is high while the slave is idle. A transfer to a register or the store holds ``ahb_readyout`` low in its data phase until it is performed in the ``clk`` domain, and ends with an OKAY response and, for a read, its data. Unless a reset is asserted in its data phase, such a transfer ends within 14 ``hclk`` cycles of the edge that samples its address phase, whatever its response, so it has at most 13 wait states (Humpback-tr specification, Clocks, resets and the register crossing). An ERROR response takes two cycles, the first with ``ahb_readyout`` low. Transfers are performed one at a time in their bus order.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB-Lite write and read of the same register
     - performed in bus order, one at a time
   * - shift-matrix store access while the engine runs
     - ERROR, store unchanged
   * - weighting-matrix beat behind blocks of either program
     - held until those blocks are requantized, then applied
   * - AHB-Lite write to OFFSET while blocks are in flight
     - a block takes its offsets as its first coefficient is requantized, after the block's last level beat is taken and before its first level beat leaves; the order of the write and a block is otherwise free
   * - AHB-Lite write to ERRBASE while blocks are in flight
     - a block's addresses use the base as fetch reaches the block; software changes a base only while the engine is stopped
   * - AHB-Lite transfer while ``rst_n`` is asserted
     - ERROR, nothing written
   * - AHB-Lite transfer in its data phase when ``rst_n`` falls
     - ERROR, or OKAY if the transfer was performed before the reset, a read then returning the value from before the reset. A register that it wrote holds its reset value afterwards, and the store keeps a word that it wrote.
   * - ``hresetn`` asserted during a transfer
     - the transfer is dropped if it has not been performed; a write already performed stays
   * - AHB-Lite transfer in the first cycle after ``hresetn`` ends
     - completed normally, after wait states, once ``rst_n`` has been high for 8 ``hclk`` cycles. Before that, the rows for ``rst_n`` apply.
   * - AHB-Lite transfer in the first cycle after ``rst_n`` ends
     - ERROR, nothing written, because the slave learns of the release only after the synchronizers; transfers that start 8 or more ``hclk`` cycles after ``rst_n`` rises complete normally. If ``hresetn`` ended in one of the two ``hclk`` cycles before the address phase, the transfer gets ERROR with nothing written or completes normally.
   * - AHB-Lite transfer that starts 2 to 7 ``hclk`` cycles after ``rst_n`` ends
     - either ERROR with nothing written or normal completion, depending on the phase of the two clocks
   * - read of the first picture's blocks and the previous reference picture's writes
     - the first inter or copied block of each picture reads nothing until every earlier block's write is acknowledged

The n-th ``hclk`` cycle after ``rst_n`` rises is the one whose address phase is sampled at the n-th rising edge of ``hclk`` after the rise.

Final revision
--------------

The final revision has the ports, streams and DRAM links of the base revision. Its registers differ in two ways: OFFSET is gone, so 0x008 gets an ERROR response like any address not listed, and two offset tables take a window of free address space.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x100 to 0x11C
     - INTRA_OFFSETS
     - rw
     - 0x8888_8888
     - offsets of intra blocks: word v at 0x100 + 4 v holds row v, column u in bits 4 u + 3 to 4 u, in sixteenths of the new step
   * - 0x120 to 0x13C
     - INTER_OFFSETS
     - rw
     - 0x8888_8888
     - offsets of non-intra blocks, laid out as INTRA_OFFSETS

Entries are in raster order, as the weighting tables are, and read back as written. Entry (0, 0) of INTRA_OFFSETS has no effect, because an intra block's DC level passes unchanged. A table write is performed only while the engine is stopped (CTRL run 0 and STATUS idle 1); a write at any other time gets an ERROR response and leaves the table unchanged. Reads are served whatever the engine's state, like every register read. ``rst_n`` sets every entry to 8, and ``hresetn`` leaves the tables as they are.

A requantized level of magnitude 1 at zigzag position 16 or later is sent as 0 when the three levels before it and the three after it in the block's transmission order all requantize to zero (Humpback-tr specification, Final revision). The rest of the output stream is as in the base revision.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - offset table write while the engine runs
     - ERROR, table unchanged
   * - offset table read while the engine runs
     - served, reads the table as written
   * - ``hresetn`` between two writes of one table
     - the writes already performed stay; the table keeps no record of a partial rewrite, so software repeats the rewrite
   * - offset table access in the first cycle after ``rst_n`` ends
     - ERROR, nothing written, as for every register; from the 8th ``hclk`` cycle after ``rst_n`` rises the access completes, and in between either outcome can occur
   * - offset table access in the first cycle after ``hresetn`` ends
     - as for every register
   * - weighting-matrix beat directly behind a block whose last levels are held by the look-ahead
     - held until the block's last level has been requantized and has left the look-ahead, then applied
   * - AHB-Lite access to 0x008
     - ERROR, nothing written

ECO 1
-----

ECO 1 has the ports, streams, DRAM links and registers of the final revision, and one more register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x030
     - KEEP_ISOLATED
     - rw
     - 0
     - bit 0 keeps the isolated levels of program 0, bit 1 those of program 1

While bit p is set, no level of a program p block is zeroed by the isolated-level rule. Everything else in the output stream and the error blocks is as in the final revision. Each block takes the bit of its own program once, as its first coefficient is requantized (Humpback-tr specification, ECO 1). That moment lies after the block's last level beat is taken and before its first level beat leaves. ``rst_n`` clears both bits, and ``hresetn`` leaves them. The register can be written at any time.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read of KEEP_ISOLATED
     - bits 1:0 as last written, bits 31:2 zero
   * - write of KEEP_ISOLATED with bits 31:2 set
     - bits 1:0 written, bits 31:2 ignored
   * - KEEP_ISOLATED access of another size or to 0x031 to 0x033
     - ERROR, nothing written
   * - KEEP_ISOLATED after ``rst_n``
     - 0
   * - KEEP_ISOLATED after ``hresetn``
     - as before the reset
   * - write of KEEP_ISOLATED while the engine runs
     - performed; every block whose first coefficient is requantized after the transfer ends takes the new setting
   * - block that is being started while the write is performed
     - at most one block, which takes the old or the new setting for all its levels and its error block
   * - blocks of programs 0 and 1 interleaved
     - each block follows the bit of its own program, whatever the program of the blocks around it
   * - KEEP_ISOLATED access in the first cycle after ``rst_n`` ends
     - ERROR, nothing written, as for every register; from the 8th ``hclk`` cycle after ``rst_n`` rises the access completes, and in between either outcome can occur
   * - KEEP_ISOLATED access in the first cycle after ``hresetn`` ends
     - as for every register

Low-power revision
------------------

The low-power revision (final_lp) has ECO 1's ports, streams, DRAM links, registers and outcomes, cycle for cycle. Its clock gating changes nothing that the ports show: ECO 1's twelve bench runs pass on it unchanged, with block_cycles 192.57 and the latency of 9 cycles. It is a drop-in for ECO 1's slot, with the same outline, pins, pin order and SRAM places.

In scan shift (``scan_en`` high) every clock gate is open, so the eight chains shift through every flip-flop as before. With ``scan_en`` low a gated flip-flop takes a clock edge only in the cycles where its register loads, and holds its value in the others.
