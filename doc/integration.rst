Integration notes
=================

Humpback-tr is delivered as a hard block with GDS, LEF, Liberty for the slow, typical and fast corners, a gate-level netlist, SPEF and its SDC. The chip places four engines and balances their clock trees against the VLD, the VLC encoder and each other.

Resets
------

``rst_n`` resets the whole ``clk`` domain. The chip must assert it together with the reset of the memory controller's port for this engine, so that no DRAM response of a request issued before the reset arrives after it, and together with the VLD and VLC ends of both streams, so that each stream restarts at an item boundary (a macroblock header, a weighting-matrix beat or another beat). ``rst_n`` must stay low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles.

``hresetn`` resets only the AHB-Lite slave. The fabric releases it on an ``hclk`` edge, and the block times that release as a recovery check with the AHB-Lite budget of 5.3 ns. It must stay low for at least 8 ``hclk`` cycles. The engine runs on while it is low.

After ``rst_n`` the weighting tables hold the ISO/IEC 13818-2 defaults and every register its reset value. The shift-matrix store keeps its contents, which are undefined after power-up, so software loads it before the first run.

Clocks
------

``clk`` (118 MHz) and ``hclk`` (75 MHz) are asynchronous. Port budgets count from the mean arrival of the block's own clock at its registers, and the block's insertion delay is at most 2.7 ns with a skew of at most 0.6 ns, so the chip can balance its tree against the neighbours. In scan shift both clocks run at 25 MHz and are timed together.

Error frames
------------

Software allocates four error frames for each program, 1 MiB each, and writes their bases into ERRBASE while the engine is stopped. The VLD neighbour names in every macroblock header the frame that the prediction reads and the frame that the picture writes. A frame that was never written reads as whatever DRAM holds; the block saturates it, so the tile cannot overflow, but the prediction is then wrong until the next I picture.

Power
-----

The block's supply pins are TopMetal1 vertical straps. The chip's TopMetal2 straps cross them and feed the block at the crossings; the static IR drop figures assume a TopMetal2 pitch of at most 100 um across the block. The block's share of the chip's IR-drop budget is 2% per rail, measured from those crossings.
