e02: spare cells on the final revision's routed database
=========================================================

The spare-cell database is made by ``make REVISION=final_spares layout`` from the final revision's routed ``6_final.odb`` (Humpback-tr specification, ECO 1, Spare cells), at 8 threads, and signed off with ``signoff run signoff/humpback_tr_final_spares.toml -j 6`` at commit fe684e7.

Three tries were needed before the stage ran through:

* The first stopped because none of the 40 flip-flops nearest an island in the requantizer region had a clock leaf with room for two more loads: 1,030 of the 1,156 nets that clock flip-flops in the final revision already drive 7 or 8 sinks, and the library's fanout limit is 8. Where no leaf nearby has room, a copy of a leaf's buffer on the same parent net now drives the island (23 islands).
* Decoupling cells alone could not fill every gap (``DPL-0002``, a gap of 13 sites, which neither 4- nor 7-site cells fill). The stage now places them itself, widest first, in every gap of every row, and the flow's fill takes the rest.
* Reading the placed database showed that a spare flip-flop could take its reset from a tie-high net, since the acknowledge registers of ``regs`` have no reset and a tie drives their reset pins. Such nets are now passed over, so every spare resets with the ``clk`` domain.

The chains first took the spares of the nearest chain flip-flop, which put 28 spares into chain 6 and 4 into chain 7 (lengths 1,031 to 1,054, beyond the 2% balance). The link now goes to the chain with the fewest spares among the 300 nearest chain flip-flops.

::

   spares: 49 islands, 954 cells, 56126 decoupling cells; spares by chain 3 12 4 14 5 20 6 24 2 10 7 4 0 6 1 8
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   cell area 1075563.6 um2, free area 1815596.6 um2, utilization 59.24 %
   chains 1033, 1035, 1036, 1038, 1040, 1046, 1050, 1030
   PASS  frozen       5 of 5 items passed, 222 s
   SIGNOFF FAIL humpback_tr_final_spares (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed except record, because runs/signoff.csv had no row for the new configuration yet; the release run records it. The frozen check (placement, ports, pins, pin order, outline against the final revision's DEF) counted 954 cells added and none moved or removed. The own checks passed on this database (``make REVISION=final_spares own-checks``): scan shift through all eight chains (1,306 shift cycles), clock tree, four-state reset check, floorplan, supply feed points and the SRAM comparison with the base.

.. list-table::
   :header-rows: 1

   * - figure
     - final (release-1)
     - spare cells (e02)
   * - worst setup, func, slow
     - +0.587 ns
     - +0.584 ns
   * - worst hold, fast
     - +0.029 ns
     - +0.019 ns
   * - scan shift setup, slow
     - +3.11 ns
     - +3.03 ns
   * - clk insertion and skew, slow (own check)
     - 1.815 ns, 0.395 ns
     - 1.812 ns, 0.391 ns
   * - clk sinks (own check)
     - 8,121 flip-flops, 11 SRAM pins
     - 8,219 flip-flops (98 spares), 11 SRAM pins
   * - power on the workload, static IR drop
     - 81.4 mW, 0.074%
     - 82.2 mW, 0.125%
   * - utilization on the final DEF (ceiling 60%)
     - 58.44%
     - 59.24%
   * - decoupling capacitance (scripts/decap_capacitance.py)
     - none
     - 1.82 nF
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The IR drop rose from 0.074% to 0.125%; the run does not say where, and the cause was not looked into. Slack of the paths that ECO 1 changes, read on this database with sign-off's parasitics (``make REVISION=final_spares eco-slack``):

.. list-table::
   :header-rows: 1

   * - paths through
     - setup, slow
     - hold, fast
   * - isolated-level decision (``ahead3.one``)
     - +3.753 ns
     - +0.175 ns
   * - look-ahead leave (``s9_valid`` D)
     - +5.176 ns
     - +0.608 ns
   * - ``ack_rdata[0]`` D, ``ack_rdata[1]`` D
     - +3.317 ns, +1.860 ns
     - +0.309 ns, +0.307 ns
   * - ``ack_error`` D
     - +4.662 ns
     - +0.303 ns
   * - ``dequant`` program register
     - +1.339 ns
     - +0.350 ns

Every path that the change touches had at least 1.3 ns of setup slack, twice the 0.3 ns that the worst-placed change at the core pitch adds, so the islands' placement was kept as planned.
