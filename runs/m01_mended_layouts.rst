m01: every database laid out again from the mended RTL
======================================================

The RTL took two port mends (commit ae71202): ``dram_rd_rsp_ready`` is held low until the first cycle after reset, and STATUS idle counts only work that can go on without further input, with ``fetch`` starting a block's window once its 16 level beats are in the hold buffer. Each database was laid out again in the work checkout with ``make layouts`` (8 threads), from synthesis of the mended RTL to GDS, in the base's floorplan as before. Four faults came out of that first pass; each was mended in the flow and the stages after it were run again.

First pass
----------

Made on 2026-12-25 from commit ae71202. Figures are sign-off's, on its own extraction, at the slow corner, from partial runs (``signoff run ... --only ...``) into folders of their own.

.. list-table::
   :header-rows: 1

   * - database
     - fault
     - cause
   * - base
     - electrical: ``_055745_/Y`` (``sg13g2_a22oi_1``) and ``load_slew68090/A`` at 3.018 ns of slew against 2.507 ns
     - the router took net ``_009349_`` from (59, 503) um east to x = 801 um and back to (60, 223) um, round an SRAM, on Metal4 and Metal5; its global route estimated 0.08 pF and 1.03 ns, the extraction 0.23 pF and 1,220 ohm. The flow's repair at global route aims 30% under the limits, so only the routed wire shows it
   * - ECO 1
     - the scripted stage stopped: ``eco_nets: no net carries word_high``
     - the new final netlist carries ``req_addr[4] & req_addr[5]`` only as its complement (two nets)
   * - low power
     - electrical: ``port_buffers``, ``dram_rd_rsp_valid`` meets logic with no buffer
     - timing repair remapped the port's buffer and the nand gate behind it into one ``sg13g2_nand2_1`` driven by the port
   * - low power, speed grade
     - own clock-tree check: speed grade 0.792 ns of skew at slow without derates (FAIL), low power 0.635 ns and speed grade 0.679 ns with sign-off's derates and common-path credit
     - spare islands' clock copies: in the speed grade ``spare_42`` at 2.044 ns against the latest register at 1.803 ns, and ``spare_32``, ``spare_37`` and ``spare_38`` at 1.25 to 1.29 ns, before the matrix store's advanced clock pin (1.267 ns); in the low-power revision 20 islands at 1.36 to 1.46 ns against the earliest register at 1.552 ns

Fixes
-----

- ``flow/route_repair.tcl``, the detailed-route stage's last hook: with ``LAYOUT_ROUTE_REPAIR`` (the base only) the routed wires are extracted with the platform's rules, slew and load are repaired 20% under the limits, and the changed nets alone are routed again. The base's run found the same two pins at 2.71 ns, resized one cell, added one buffer and routed 6 nets again. The stripped floorplan that the later revisions start from came out byte-identical, so their layouts stand.
- ``scripts/eco_nets.py`` writes the nets of either polarity, and ``flow/eco1.tcl`` puts a spare inverter on a complement where no net carries the term itself: ECO 1 uses 26 spare cells and routes 16 nets anew.
- The low-power revision's full layout holds its port buffers from repair (``LAYOUT_KEEP_PORT_BUFFERS``, 441 buffers), as the speed grade's does, and was run again from global placement.
- ``flow/spares.tcl`` with ``SPARES_CLOCK_BALANCE=150``: after the islands are placed, each island whose clock arrives outside the registers' spread (placement estimates at slow) takes the clock net within 150 um, or its copy the island's place, that brings it nearest the registers' median. The low-power revision moved 22 islands (registers 1.535 to 1.784 ns in the estimate), the speed grade 9.
- ``flow/hold_eco.tcl`` in the speed grade, on sign-off's extraction of the spare-cell database: clock pins reached before 1.45 ns (with the late derate) get a ``sg13g2_buf_2`` in front, one for each clock net, and leaf buffers or copies that reach a pin after 1.78 ns take ``sg13g2_buf_16``. With a floor of 1.40 ns (8 clock nets buffered) and only the tree's own leaf buffers upsized (``clkbuf_leaf_408_clk``, ``clkbuf_leaf_5__01849_``), the check on sign-off's extraction read 0.618 ns: ``spare_42_1`` at 1.920 ns and ``spare_9_0`` at 1.252 ns (with derates). The floor was raised to 1.45 ns and the islands' copies were allowed to grow and move as well (``spare_27_clock``, ``spare_42_clock``); the stage's first tries stopped on the spare flip-flops' and copies' hold from repair (RSZ-3017, ODB-0368) and on two copies that could not grow in place (DPL-0033), each mended in the script. The placement estimates that the spare stage uses ran up to 0.37 ns from sign-off's extraction on these trees, which is why the last stage, on the extraction, sets the bounds.

Second pass
-----------

The base's whole sign-off on the repaired database gave SIGNOFF PASS, but its own clock-tree check failed: the matrix store's and the coefficient hold buffer's clock pins arrived at 0.674 ns at slow against 1.495 ns for the earliest register, 1.076 ns of skew with the derates (1.011 ns without). flow/post_cts.tcl hangs each SRAM clock pin on the nearest leaf of the tree with room, and in this tree ``clknet_leaf_0_clk``, two levels below the root, drove the tile's clock gate and a buffer as well, so it counted as a leaf. A net that drives a buffer or a clock gate is no longer a leaf for this choice; the base was laid out again from its clock tree (the two pins now hang on ``clknet_leaf_585_clk``, 191 and 252 um away), and its own check with the script's own extraction read 0.305 ns of skew at slow. The final revision's SRAM pins all sat on plain leaves, so its layout does not change with the script. The stripped floorplan of the base was again byte-identical.

Results
-------

The DEFs that the sign-off runs read (sha1, first 12 digits): base ab11892d6ab1, final ae7cc3c83c19, spare-cell database 1c29c0c0a577, ECO 1 17ed3f26fbd9, low power 374a36d4eed7. speed grade 15caa1ab9ff9.

Not checked in this run: the spare-cell and ECO 1 databases were rebuilt after the flow's hook changed and came out with the same ECO figures, but their DEFs were not compared with the first pass's.
