Integration notes
=================

Humpback-tr is delivered as a hard block in two revisions, base and final, which share one outline, one set of pin positions and one SRAM placement. The chip places four engines and balances their clock trees against the VLD, the VLC encoder and each other. Figures name the sign-off run that gave them (runs/ keeps the records): those of the mended RTL's layouts come from signoff-5, in the work checkout. Releases 1.0 to 1.2 were built from the RTL before the port mends (Humpback-tr interface, Registers), and their views come from their release runs.

Views
-----

``make views`` builds the views of each revision from its signed-off layout into ``build/views/base`` and ``build/views/final``. They are built, not kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``humpback_tr.gds``
     - the layout, merged with the SRAMs' layouts
   * - ``humpback_tr.lef``
     - abstract: outline, signal pins on their layers and edges, obstructions on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
   * - ``humpback_tr_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models, each written with its corner alone and from constraints without a driving cell
   * - ``humpback_tr.v``, ``humpback_tr.pg.v``
     - gate-level netlist, and the same with supply connections for the chip's LVS
   * - ``humpback_tr_CORNER.spef``
     - parasitics of each corner, as sign-off extracted them
   * - ``humpback_tr.func.sdc``, ``humpback_tr.shift.sdc``
     - the constraints by mode, standing alone, with the port budgets that sign-off timed

``make views-check`` compares the two revisions' abstracts and SRAM places, checks each timing model against the layout's own port timing at its corner, and routes each abstract as a chip would: the block alone in a die with a 40.32 um margin, a port on the die's edge facing each of the 454 signal pins, every net routed in detail by the layout tool, once with the platform's tracks and once with the block's own (0.48 um by 0.42 um on Metal1 to Metal5). The abstract's obstructions cover Metal1 to Metal5 up to the block's edge and overlap the pins, so a pin is reached only from outside the block, on its own layer. In the views built in release-1 both revisions routed all 454 nets with an empty violation report with either set of tracks; the same check fails on a copy of the abstract with one pin moved 5.04 um inside the block, where the router finds no access point.

Outline, pins and layers
------------------------

Both revisions are 2058.3 x 1372.2 um. The pins are on the die edge, in the same places in both revisions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um from the die's origin)
   * - west
     - ``vld_*`` and ``ahb_*`` (153 pins)
     - Metal3
     - y 468.9 to 975.8
   * - east
     - ``vlc_*`` (66 pins)
     - Metal3
     - y 142.56 to 526.86
   * - north
     - ``dram_*`` (213 pins)
     - Metal2
     - x 621.28 to 1436.96
   * - south
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (22 pins)
     - Metal2
     - x 621.28 to 1436.96

The block routes signals on Metal2 to Metal5 and its grid on Metal5 and TopMetal1. The chip may route over the block only on TopMetal2.

The abstract carries antenna figures for every signal pin, as the layout tool wrote them: each input the gate area that it drives (202 inputs; 57 in the base and 54 in the final revision also the diffusion area of a diode that the block placed) and each output the diffusion area of its driver (251 outputs), so that the chip's antenna check and repair see the block's side of each net. ``ahb_trans[0]`` has none: the block decodes a transfer from ``ahb_trans[1]`` alone (IDLE and BUSY both hold it low), so that input drives nothing in either revision. The counts are those of the abstracts built in release-1.

Clocks
------

``clk`` (118 MHz) and ``hclk`` (75 MHz) are asynchronous. Port budgets count from the mean arrival of the block's own clock at its registers. In scan shift both clocks run at 25 MHz and are timed together. The chip balances its tree against these figures (run signoff-5):

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - base
     - final
   * - ``clk`` insertion delay, mean at the registers (sign-off, no derates)
     - slow / typical / fast
     - 1.600 / 1.008 / 0.674 ns
     - 1.575 / 1.010 / 0.678 ns
   * - ``clk`` insertion delay, latest of every sink with the SRAM clock pins, with sign-off's 5% late derate (own check)
     - slow / typical / fast
     - 1.783 / 1.137 / 0.785 ns
     - 1.800 / 1.182 / 0.821 ns
   * - ``clk`` skew over the same sinks, with sign-off's 5% early and late derates and common-path pessimism removed (own check)
     - slow / typical / fast
     - 0.323 / 0.224 / 0.182 ns
     - 0.341 / 0.247 / 0.192 ns
   * - ``hclk`` insertion delay, mean at the registers (sign-off, no derates)
     - slow / typical / fast
     - 0.711 / 0.445 / 0.296 ns
     - 0.638 / 0.403 / 0.274 ns

The skew is the largest difference, over every pair of sinks, between one sink's late arrival and the other's early arrival, less the late-minus-early difference at the last pin that their clock paths share. The limits are 2.7 ns of insertion delay and 0.6 ns of skew.

Port budgets
------------

Inputs and outputs are timed with a ``sg13g2_buf_2`` driving each input and 20 fF on each output, against these external delays:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``vld_*``
     - ``clk``
     - 3.4 ns
   * - ``vlc_*``
     - ``clk``
     - 3.8 ns
   * - ``dram_*``
     - ``clk``
     - 4.6 ns
   * - ``ahb_*``, ``hresetn`` (input only)
     - ``hclk``
     - 5.3 ns
   * - ``scan_*``
     - ``clk`` and ``hclk``
     - 25% of the period

The same budgets hold in scan shift for the functional ports. ``rst_n`` is asserted asynchronously and released through the block's synchronizer, and its paths are bounded at 8 ns.

Resets
------

``rst_n`` resets the whole ``clk`` domain. The chip must assert it together with the reset of the memory controller's port for this engine, so that no DRAM response of a request issued before the reset arrives after it, and together with the VLD and VLC ends of both streams, so that each stream restarts at an item boundary (a macroblock header, a weighting-matrix beat or another beat). ``rst_n`` must stay low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles.

``hresetn`` resets only the AHB-Lite slave. The fabric releases it on an ``hclk`` edge, and the block times that release as a recovery check with the AHB-Lite budget of 5.3 ns. It must stay low for at least 8 ``hclk`` cycles. The engine runs on while it is low.

After ``rst_n`` the weighting tables hold the ISO/IEC 13818-2 defaults and every register its reset value. The shift-matrix store keeps its contents, which are undefined after power-up, so software loads it before the first run.

Error frames
------------

Software allocates four error frames for each program, 1 MiB each, and writes their bases into ERRBASE while the engine is stopped. The VLD neighbour names in every macroblock header the frame that the prediction reads and the frame that the picture writes. A frame that was never written reads as whatever DRAM holds; the block saturates it, so the tile cannot overflow, but the prediction is then wrong until the next I picture.

Power
-----

The block's supply pins are TopMetal1 vertical straps, 5 um wide and 100 um apart for each net over the full height (20 for VDD, 21 for VSS). The chip's TopMetal2 straps cross them and feed the block at the crossings. The static IR drop figures assume horizontal TopMetal2 straps at a pitch of 100 um across the block (14 crossings a strap). The block's share of the chip's IR-drop budget is 2% per rail, measured from those crossings. On the workload the block draws 76.5 mW (base, signoff-2) and 81.4 mW (final, signoff-3), and its worst drop is 0.074% (0.88 mV) in both.

Scan
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, balanced within 2%.

.. list-table::
   :header-rows: 1

   * - database
     - longest chain (flip-flops)
   * - base
     - 935
   * - final
     - 1,027
   * - spare-cell database, ECO 1
     - 1,050
   * - low-power revision
     - 1,041
   * - speed grade
     - 1,041

``test_mode`` takes every reset pin past the reset synchronizers, and ``scan_en`` selects the scan inputs and opens the tile's clock gate. Chain 7 starts with the 91 ``hclk`` flip-flops and reaches its ``clk`` flip-flops through a lockup latch (``scan_lockup_latch``), so both clocks must come from one tester source in shift. Shift runs at 25 MHz. No chain ends on a synchronizer's first stage.

Offset tables (final revision)
------------------------------

Software programs the offset tables only while the engine is stopped: it clears CTRL run, waits for STATUS idle, writes the eight words of INTRA_OFFSETS (0x100) and of INTER_OFFSETS (0x120), and sets run again. A write at any other time gets an ERROR response and changes nothing, and a read is always served. After ``rst_n`` every entry is 8, which rounds as the base revision's reset OFFSET does. OFFSET at 0x008 is gone in the final revision and answers ERROR (Humpback-tr interface, Final revision).

Spare cells and ECO 1
---------------------

Release 1.1 adds two databases of the final revision. The spare-cell database is the final revision's layout with 49 spare islands and decoupling cells in its free rows (Humpback-tr specification, ECO 1, Spare cells), and is the final revision's candidate for the base layers. The ECO 1 database is made from it in metal alone. Both have the final revision's outline, pins and SRAM places, and their abstracts equal the final revision's line for line (``make views-check``), so the chip's floorplan and routing do not change. ``make views`` builds their views into ``build/views/final_spares`` and ``build/views/final_eco1``. The base revision has no spare cells.

ECO 1 changes nine masks, Metal1 to Metal5 and Via1 to Via4 (run e03). Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of the spare-cell database. Two spare flip-flops of each island sit in a scan chain, so the chains are longer than the final revision's (Scan), and their order of flip-flops is the same in both databases.

Software that uses ECO 1 writes KEEP_ISOLATED (0x030) with bit p set to keep the isolated levels of program p. The one block that takes its setting while a write is performed gets the old or the new setting whole, depending on the clocks' phase, and every later block gets the new one. A change that must apply from a known block is written while the engine is stopped. On release 1.0's final revision the address answers ERROR, so software can tell the two apart.

Low-power revision (release 1.2)
--------------------------------

Release 1.2 adds the low-power revision, final_lp: ECO 1's function with register clock gating, laid out anew in the base revision's floorplan with spare islands (Humpback-tr specification, Low-power revision). It is a drop-in for ECO 1's slot. Outline, pins, pin order, SRAM places and supply straps are the base revision's, which sign-off's frozen check compares. ``make views`` builds its views into ``build/views/final_lp``, and ``make views-check`` compares its abstract with the final revision's and its timing models with the layout's own port timing at each corner. On the mended RTL's layout (run views-3) the abstract equals the final revision's line for line, and the models agree with the layout within 15 ps on every arc but one: the setup arc of ``ahb_wdata[30]`` at the fast corner is 15.2 ps optimistic, because that input's port buffer stands 1.08 mm from its pin and the model lumps the wire into the pin's capacitance. A chip that meets the AHB-Lite input budget with less than 16 ps to spare at the fast corner should time that input from the block's layout and parasitics rather than from its model. Ports, registers and software behaviour are ECO 1's, cycle for cycle.

The chip sees a different clock load: in run l02, 1,535 clock gates and 1,323 free flip-flops hung on the ``clk`` tree in place of about 8,200 flip-flops, and the tree had 762 buffers against ECO 1's 1,373. On the mended RTL's layout (run signoff-5) the insertion delay is 1.867 ns and the skew 0.578 ns over every ``clk`` sink at the slow corner, with sign-off's derates and common-path pessimism removed (1.778 ns and 0.496 ns without), power over the streaming window is 63.49 mW and the static drop 0.145% at the same feed points. Run l02 measured 56.90 mW over the whole workload, against ECO 1's 88.32 mW over the window and 82.2 mW over the whole run, on the RTL before the port mends. Its eight scan chains are 1,032 to 1,041 flip-flops long, ``scan_en`` opens every gate in shift, and chain 7 starts with the ``hclk`` flip-flops behind the lockup latch.

Speed grade (final_fast)
------------------------

The speed grade is the low-power revision's function closed at a ``clk`` period of 7.407 ns (135 MHz), in a new layout of the same slot (Humpback-tr specification, Speed grade). Outline, pins, pin order, SRAM places and supply straps are the base revision's, and its abstract must equal the final revision's. The port budgets are unchanged in nanoseconds (VLD 3.4 ns, VLC 3.8 ns, DRAM 4.6 ns each way, AHB-Lite 5.3 ns of its 13.333 ns), so a chip that moves its engines to 135 MHz keeps its wiring budgets, and the reset and register crossing bounds are 7.0 ns. Its constraints are constraints/humpback_tr_final_fast.func.sdc and .shift.sdc, and ``make views`` writes them with the views into ``build/views/final_fast``. Each input whose port buffer would stand more than 100 um from its pin has its buffer, a ``buf_4``, at the pin (90 of the 200 inputs), so a pin presents one buffer's input and a short wire to the chip's driver, and the timing models need not lump a long wire into a pin capacitance. Ports, registers and software behaviour are the low-power revision's, cycle for cycle.

The matrix store's clock pin is reached before some of its capture registers on purpose, and some capture registers sit a buffer below their leaves, so the ``clk`` tree is not balanced there. On the mended RTL's layout the last layout stage puts a buffer in front of clock pins reached early and gives late leaves a stronger buffer, on sign-off's extraction (run m01); its skew over every ``clk`` sink with sign-off's derates and common-path pessimism removed is 0.469 ns at slow, with an insertion of 1.814 ns, on its sign-off run's extraction (run signoff-5). The buffer in front of early clock pins also reaches the matrix store's clock pin, which then comes 0.01 ns after its capture registers at slow, so the store's read is the block's worst setup path at 135 MHz, +0.108 ns at slow. A chip that balances its own flip-flops against this block should use the block's timing models, which carry the latency of each port's register.
