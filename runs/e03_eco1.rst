e03: ECO 1 in metal on the spare-cell database
===============================================

ECO 1 (Humpback-tr specification, ECO 1) is made by ``make REVISION=final_eco1 synth layout`` on the spare-cell database of run e02, at 8 threads. Synthesis of the patched RTL gives the reference netlist (57,705 cells). The layout stage (flow/eco1.tcl) maps the change onto 25 spare cells, routes the changed nets and writes the database, GDS and netlist; sign-off ran with ``signoff run signoff/humpback_tr_final_eco1.toml --only logic,timing,layout,decks -j 6`` on the layout of commit 41012f5, while the bench's new runs were still being written, so the function group is judged in the release run.

Two faults were found and mended on the way:

* The equivalence check failed on one register, ``u_requant.ahead3[0]`` (``ahead3.one``): the stage had moved every load of that register's output behind the new AND gate, including the register's own hold path, so it held ``one`` AND NOT ``keep_block``. The gates of the first two levels ahead of the register's D input now keep its own output, and the check passed.
* Routing every changed net anew moved nine other nets and 12 nets' Metal5 wires. Nets that only gain a pin now keep their wire, the changed nets are held to Metal2 to Metal4, and register outputs are taken from the nearest buffered copy without Metal5 wire, which leaves two nets with Metal5 changes: the ``dequant`` program register, which has no copy, and one tie net. Holding every other net as special wiring was tried and dropped (the review's E8 gives the two failures).

::

   eco1: 25 spare cells used, 17 nets routed anew, 55 changed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  frozen       9 of 9 items passed, 239 s
   PASS  slack        42 of 42 items passed, 291 s
   PASS  drc          3 of 3 items passed, 2042 s
   SIGNOFF PARTIAL humpback_tr_final_eco1 (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check held the base layers (the same cells in the same places, fill included), ports, pins, pin order, outline, and TopVia1, TopMetal1, TopVia2 and TopMetal2. It counted 4 cells added and 4 removed, the spare flip-flops that took the registers' names, none moved, and 56 nets rerouted. The own checks passed on the ECO database (``make REVISION=final_eco1 own-checks``): scan shift through all eight chains with the four renamed flip-flops in their places, clock tree (1.812 ns, 0.391 ns at slow), four-state reset check, floorplan (59.24%), supply feed points and the SRAM comparison.

Masks that ECO 1 changes, from ``scripts/layer_changes.py`` between the spare-cell and ECO DEFs (a via counts on its cut layer and both metals):

::

   layer       shapes  nets
   Metal1         140    55
   Metal2         592    56
   Metal3         529    52
   Metal4         183    29
   Metal5          41     2
   Via1           140    55
   Via2           180    52
   Via3            85    29
   Via4            18     2

Nine masks change: Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer stay.

Slack of the changed paths, before (e02) and after, with sign-off's parasitics (``make eco-slack``):

.. list-table::
   :header-rows: 1

   * - paths through
     - setup slow, e02
     - setup slow, e03
     - hold fast, e02
     - hold fast, e03
   * - isolated-level decision
     - +3.753
     - +3.504
     - +0.175
     - +0.181
   * - ``ack_rdata[0]`` D
     - +3.317
     - +2.786
     - +0.309
     - +0.329
   * - ``ack_rdata[1]`` D
     - +1.860
     - +1.255
     - +0.307
     - +0.401
   * - ``ack_error`` D
     - +4.662
     - +3.677
     - +0.303
     - +0.499
   * - ``keep_isolated[0]``, ``[1]`` D
     - new
     - +3.146, +3.064
     - new
     - +0.335, +0.418
   * - ``keep_sampled``, ``keep_block`` D
     - new
     - +5.323, +4.549
     - new
     - +0.388, +0.273
   * - ``dequant`` program register
     - +1.339
     - +0.989
     - +0.350
     - +0.440

The worst changed path lost 0.61 ns on ``ack_rdata[1]``, which keeps 1.26 ns. The block's worst setup slack (+0.584 ns) and hold slack (+0.019 ns) are those of e02 to within 1 ps, and clock, IR drop (0.125%) and power (82.2 mW) are unchanged.
