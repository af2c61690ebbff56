t03: port buffers held
======================

Attempt 2 differed from run t02 only in holding the port buffers from repair (``LAYOUT_KEEP_PORT_BUFFERS=1``: the 441 buffers that global placement puts at the ports are marked do-not-touch right after it, flow/global_place_done.tcl, committed in ec4c641). Placement then changed throughout, so every figure below is of a new layout (``make REVISION=final_fast_full layout``, ``final_fast_spares`` and ``final_fast``, 8 threads).

.. list-table::
   :header-rows: 1

   * - class
     - tree
     - global route
     - sign-off extraction, slow (laypnr session)
   * - tile multipliers
     - +0.698 ns (28 cells)
     - +0.191 ns (34)
     - +0.085 ns (25)
   * - tile accumulators
     - +0.807 ns
     - +0.537 ns
     - +0.422 ns
   * - matrix store read
     - +0.095 ns
     - +0.078 ns
     - +0.037 ns
   * - requantizer, into it
     - +0.897 ns
     - +0.809 ns
     - +0.703 ns
   * - register block, into it
     - +0.777 ns
     - +0.891 ns
     - +0.537 ns
   * - fetch and DRAM inputs
     - +0.327 ns
     - +0.210 ns
     - +0.255 ns
   * - every input port
     - +0.327 ns
     - +0.190 ns
     - +0.014 ns (``vlc_ready`` into ``u_vlc_out.vlc_data``)
   * - output ports
     - +0.333 ns
     - +0.258 ns
     - +0.199 ns

The last column is ``make layout-classes`` on the signed-off database with sign-off's slow extraction read in place of the estimate. The clock tree before routing spread over 0.344 ns at slow, with the matrix store's clock pin the earliest SRAM at 1.437 ns.

Sign-off (``--only`` as in run t02, ``-j 5``, ``--out build/signoff/ff_a2``) passed slack in both modes at every corner, port buffers, clocks, routing and power, and failed one electrical item:

::

   FAIL  electrical   17 of 19 items passed, 702 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ref_banks.capture[2][5]$_DFF_PP0_/Q 315.9 fF (at most 300)

The own checks: the clock tree passed with 0.473 ns of skew at slow (earliest a spare flip-flop, ``spare_11_1``, latest ``u_fetch.drain_read[4]``), and region slack failed:

::

   u_requant      from       0.781         0  u_requant.u_s5_payload... -> u_requant.u_s6_payload...
   u_requant      to         0.690         0  vlc_ready -> u_requant.level_read_ptr[2]$_DFFE_PP0P_/D
   u_regs         from       1.531         0  u_regs.run$_DFFE_PP0P_/Q -> vld_ready
   u_regs         to         0.538         3  u_ahb_slave.req_addr[3]$_DFFE_PP_/Q -> u_regs.ack_rdata[22]$_DFFE_PP_/D
   region slack: FAIL

Three causes were read from this run. The register block's shortfall is on the register crossing, whose paths are bounded by set_max_delay at 7.0 ns, so the clock-pin uncertainty that gave the other region paths their margin does not reach them. The tile's products lost 0.61 ns from the tree to sign-off's extraction, and the register crossing 0.35 ns from global route, so the margins of t02 left too little. And a capture register of a reference bank drove a net that the routed wires took past the capacitance limit, after the last repair of slew and load had run on global routes. Attempt 3 (run t04) takes each in turn.
