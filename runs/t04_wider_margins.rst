t04: wider repair margins and a tighter crossing bound in the flow
==================================================================

Attempt 3 took the three causes of run t03 in turn (flow of commit ec4c641, ``make REVISION=final_fast_full layout``, then ``final_fast_spares`` and ``final_fast``, 8 threads):

- The flow's constraints give every path 0.1 ns of extra setup uncertainty (0.35 ns), the clock pins of the requantizer and the register block 0.7 ns (0.95 ns), and those of the tile's products and sums 0.6 ns (0.85 ns). The matrix store's capture registers keep sign-off's 0.25 ns, since no repair can shorten their read.
- The register crossing is bounded at 6.4 ns in the flow's constraints, 0.6 ns under sign-off's 7.0 ns.
- The matrix store's clock was aimed 0.2 ns ahead in place of 0.15 ns.

The spare stage then stopped: ``no RESET_B net with room near u_requant.g_level_entry[9]...``. The reset nets within reach of an island were full, because repair had buffered the reset tree differently. The stage now looks among the 400 nearest flip-flops of the domain when the 40 nearest have no room, which the earlier databases never reach, so their spare stages are unchanged.

.. list-table::
   :header-rows: 1

   * - class
     - tree
     - global route
   * - tile multipliers
     - +0.944 ns (29 cells)
     - +0.576 ns (37)
   * - matrix store read
     - +0.144 ns
     - -0.250 ns (26 failing)
   * - requantizer, into it
     - +1.050 ns
     - +0.870 ns
   * - register block, into it
     - +0.531 ns
     - +0.581 ns
   * - fetch and DRAM inputs
     - +0.291 ns
     - +0.358 ns
   * - output ports
     - +0.496 ns
     - +0.382 ns

At global route the estimate of one upper net of the clock tree (``clkbuf_3_0_0_clk``) grew from 0.118 pF to 0.292 pF, which made the next buffer 0.4 ns slower on the way to the matrix store's clock pin. Routed, that detour was gone (the flow's own extraction gave the read +0.02 ns). Region slack on the spare-cell database with sign-off's extraction passed (requantizer 0.605 ns from ``level_read_ptr`` into ``vlc_out``, register block 1.041 ns), and the crossing's shortfall of run t03 was gone.

Sign-off of the database with its last hold repair (``--only`` as in run t02, ``-j 6``, ``--out build/signoff/ff_a3``) passed electrical, which run t03 had failed, and failed setup on the matrix store's read alone:

::

   FAIL  slack        41 of 42 items passed, 474 s
           fail setup/func/slow_1p08V_125C: -0.079988 ns (at least 0), u_matrix_store.u_matrix.u_macro/A_DOUT[56] to u_matrix_store.word[56]$_DFF_PP0_/D; 19 of 18711 endpoints miss, by 1.152 ns in all

The run was stopped after that item. In this layout the store's clock pin was reached at 1.400 ns and its earliest capture register (``word[56]``) at 1.431 ns in a session of the slow corner, while the flow's session, which aims the offset, put the capture registers' median at 1.609 ns. The tree spreads the 64 capture registers over 17 leaves, and the offset must hold against the earliest of them. Attempt 4 (run t05) aims from the earliest capture register and gives the capture registers buffers of their own.
