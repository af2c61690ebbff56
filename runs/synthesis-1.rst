First synthesis and the multiplier count
========================================

The first synthesis of the full RTL (``make synth`` at commit 2a0698e, slow corner, 8.474 ns) gave 54,032 cells, 50,776 of them not buffers, with 7,477 flip-flops and 795,978 um2 of standard cells beside 767,735 um2 of SRAM. The synthesis estimate of the layout meets the period with 0.16 ns to spare, and its ideal-clock report shows -0.94 ns, both on the tile's multiplier stage. Equivalence with the RTL was proved on this netlist.

A synthesis of the same RTL with the hierarchy kept (a variant of the flow's script, run once for this table) splits the count by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``tile``
     - 23,491
     - 265,031
   * - ``quant_tables``
     - 9,253
     - 163,518
   * - ``requant``
     - 6,674
     - 106,847
   * - ``dequant``
     - 4,927
     - 77,767
   * - ``fetch``
     - 4,470
     - 72,245
   * - ``vld_in``, ``vlc_out``
     - 2,913
     - 54,787
   * - ``regs``, ``ahb_slave``
     - 1,570
     - 29,301
   * - banks, stores, ``tile_seq``, ``err_writeback``, top
     - 1,289
     - 28,884

The standard-cell area is within 11% of the plan's estimate of 720,000 um2, but the count is 1.9 times the estimate of 29,000 cells. The kit has no full-adder or compressor cell, so each 16 x 16 multiplier with its registers maps to about 1,000 small cells (21,700 for the sixteen), and the 2,048 flip-flops of the weighting tables bring a 256:1 read multiplexer of 8 bits. The figure stays under the limit of 58,000 cells, and the outline follows the area, not the count.

The tile takes exactly 16 multipliers, because its operands are one four-value data word and one four-coefficient word whose outer product is 4 x 4. A count of 14 would still need the same operand words and would leave two accumulator positions to a second pass, and a count of 20 would need a fifth operand lane that neither the bank word nor the store word has. Neither would bring the count near the estimate: the tile would shrink or grow by about 1,400 cells a multiplier. ``MULTIPLIERS`` therefore stays 16, at 192 cycles a block.
