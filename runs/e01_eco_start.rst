e01: the final revision's start, tried with the base netlist
============================================================

The final revision is laid out in the base revision's routed database (Humpback-tr specification, Final revision, Floorplan). Before the final RTL was ready, the method was tried by laying out the base netlist itself that way, in a scratch variant (``make layout-final LAYOUT_VARIANT=ecotest LAYOUT_START=base`` with the final revision's region settings), at 8 threads.

``flow/eco_start.tcl`` reads the base's ``6_final.odb``, removes its 145,932 standard and fill cells and every signal net and wire, and writes the rest as a DEF. The floorplan stage reads that DEF with ``read_def -floorplan_initialize`` into the new netlist. Two things were needed before it kept everything:

* The DEF's supply pins and grid were skipped (``ODB-0247`` and ``ODB-0249``, undefined pin and net VDD and VSS), because a floorplan DEF only updates objects that exist. ``flow/eco_floorplan.tcl`` now creates both supply nets and their ports before the DEF is read, and the grid then arrives whole (17,831 VDD and 19,250 VSS shapes).
* The SRAMs arrive FIRM, so the base's macro script, which places them again, stopped (``ODB-0359``). ``flow/eco_macros.tcl`` checks each SRAM against the frozen outline and locks it instead.

The flip-flops become scan flip-flops before the DEF is read, since the swap fails on a database with a grid. Tracks, rows and the grid are taken from the DEF and not made again (``eco_tracks``, ``eco_rows``, ``eco_pdn`` only check and connect).

::

   eco_start: 145932 cells and 63033 nets removed; 9 srams, 361 rows, 456 ports and 37081 supply shapes kept
   eco_tracks: 7 track grids taken from the base revision
   eco_pdn: VDD keeps 17831 shapes of the base revision's grid
   PASS  frozen       4 of 4 items passed, 61 s

The run went to GDS in under two minutes of flow time after placement. The placed DEF's PINS section and SRAM places equal the base's line for line, and sign-off's frozen check (ports, pins, pin order, outline, against the base's final DEF) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - base (g03)
     - base netlist in the base's database (e01)
   * - worst setup after routing, flow's report
     - +0.82 ns
     - +0.59 ns
   * - router violations
     - 0
     - 0
   * - flow's design area, SRAMs included
     - 1,744,789 um2, 62%
     - 1,748,883 um2, 63%

The base placement was rebuilt after the floorplan was frozen (``flow/outline_frozen.json``) and the grid script split: its placed DEF is identical to the earlier one. Sign-off was not run on this scratch layout beyond the frozen check.
