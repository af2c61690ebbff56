g01 to g03: global and detailed routing
=======================================

The first global route (g01) kept 65% of Metal1 and Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for the detailed router. It ended 585 tracks over that reserve, 421 of them on Metal2, and 355 after repair.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          176167         79859           45.33%             0 /  6 / 421

The fullest area, 134% of what detailed routing can fill, lay at the west edge beside the matrix SRAM. Every edge over the reserve still had free tracks. With 50% kept on Metal1 and Metal2 and 40% on Metal3 (g02), 23 tracks on 22 edges remained over the reserve and none over the real tracks. Detailed routing from g02 ended with no violation, and the flow's own report gave +0.86 ns of setup slack after extraction.

Sign-off then found slews of up to 3.4 ns against 2.5 ns on a few nets (see f01). One of them carried 1,135 um of Metal1 (8.6 ohm/um): the global router had run it through the halo of ``u_inter1``, where no rows and so no rails occupy Metal1. Blocking Metal1 in the halos and the core's margin, and then taking all of Metal1's global capacity, still left the detailed router with nets of up to 990 um on Metal1 in sparse rows. From g03 on, Metal2 is the lowest routing layer, and Metal1 carries the cells' pins only. The reserve on the other layers stayed at g02's.

.. list-table::
   :header-rows: 1

   * - run
     - lowest layer
     - over the reserve (tracks)
     - Metal1 wire (mm)
     - worst setup (ns)
     - worst hold (ns)
     - router violations
   * - g01
     - Metal1
     - 355
     - not routed
     - +0.96
     - +0.10
     - not routed
   * - g02
     - Metal1
     - 23
     - 121
     - +0.86
     - +0.06
     - 0
   * - g03
     - Metal2
     - 8
     - 0
     - +0.82
     - +0.06
     - 0

Setup and hold are the flow's final report after extraction (g01 at the global route). In g03 the tightest area is 110% of what detailed routing can fill, at (1238, 907) beside the north-west corner of ``u_inter0``, and the router cleared the 501 violations of its first pass in five more. It repaired 219 antenna violations with 36 diodes. The finished block has 62,862 cells of 977,054 um2, fill excluded.
