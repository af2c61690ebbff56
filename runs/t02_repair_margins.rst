t02: repair margins and the matrix store's clock offset
=======================================================

Attempt 1 at 7.407 ns kept the RTL of run t01 and changed only the layout (flow of commit f08c09f, with ``LAYOUT_SRAM_ADVANCE=u_matrix_store.u_matrix.u_macro:0.15`` on the full layout's make line, committed later in ec4c641; ``make REVISION=final_fast_full layout``, then ``final_fast_spares`` and ``final_fast``, 8 threads). Two causes from run t01 were treated:

- The matrix store's read had no room with a balanced tree (S2). Its clock pin now gets a copy of any buffer of the ungated tree, aimed 0.15 ns ahead of its 64 capture registers' median, as the flow's session reads it with both corners loaded. A first try aimed 0.25 ns ahead, which a session of the slow corner alone read as 0.39 ns ahead with a spread of 0.469 ns over every sink before routing, too near the 0.6 ns skew limit once routing adds its share.
- The tile's products lost 0.34 ns from the tree to global routing at 8.474 ns, and the requantizer would keep only 0.25 ns. The flow's constraints give the clock pins of the products and sums 0.35 ns of extra setup uncertainty, and those of the requantizer and the register block 0.6 ns, so that the repairs after placement, after the tree and at global routing aim that far past the period. Sign-off's constraints carry none of it. An uncertainty on the pins of flip-flops that scan insertion swaps is lost until the tree's repair reads the constraints again.

Worst setup path by class at the slow corner (``make layout-classes``, margins taken back to sign-off's 0.25 ns):

.. list-table::
   :header-rows: 1

   * - class
     - t01, tree
     - t02, tree
     - t02, global route
   * - tile multipliers
     - +0.223 ns (33 cells)
     - +0.599 ns (28)
     - +0.346 ns (37)
   * - tile accumulators
     - +0.282 ns
     - +0.622 ns
     - +0.702 ns
   * - matrix store read
     - -0.053 ns (35 failing)
     - +0.193 ns
     - +0.135 ns
   * - requantizer
     - +0.251 ns
     - +0.856 ns
     - +0.906 ns
   * - register block, into it
     - +0.924 ns
     - +1.243 ns
     - +1.083 ns
   * - fetch and input ports
     - +0.277 ns
     - +0.359 ns
     - +0.384 ns
   * - output ports
     - +0.316 ns
     - +0.314 ns
     - +0.529 ns
   * - clock gate enables
     - +0.555 ns
     - +0.448 ns
     - +0.565 ns

Sign-off on the routed database with spare islands and the last hold repair (``signoff run signoff/humpback_tr_final_fast.toml --only placement,macros,grid,routing,antenna,frozen,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,goals -j 4 --out build/signoff/ff_a1``, 43 minutes) passed slack in both modes at every corner, with setup +0.143 ns (the matrix store's read, slow) and hold +0.090 ns (fast), and passed clocks, routing, IR (0.119%) and power, 72.53 mW over the window. It failed one item:

::

   FAIL  electrical   18 of 19 items passed, 1025 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: dram_rd_rsp_valid, dram_wr_data_ready, dram_wr_req_ready

The flow's timing repair after placement had removed the buffers that the flow puts at those three DRAM inputs and driven their logic from the port, since their paths failed by up to 1.3 ns before repair (run t01). The goals item failed only because a partial run measures no bench figure.

The own checks on this database: region slack passed (requantizer 0.972 ns, register block 0.939 ns, against 0.6 ns), and the clock tree passed with 1.851 ns of insertion and 0.579 ns of skew at slow. The earliest sink was a spare flip-flop (``spare_37_0``, 1.272 ns), whose clock the spare stage takes from a copy of a leaf buffer, and the latest a reference bank's capture register (1.851 ns). With sign-off's extraction the matrix store's clock pin came 1.456 ns after the clock port and its worst capture register 1.502 ns, so the offset had shrunk to 0.046 ns on that register's branch. The read still had +0.143 ns, because the capture registers' tree came out later than before routing.

The port buffers are held from repair from attempt 2 on (run t03).
