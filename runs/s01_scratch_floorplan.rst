s01: floorplan on a stand-in netlist
====================================

Before the synthesized netlist existed, the flow was brought up on a stand-in: the RTL of the units then written, a placeholder sequencer, and the top level with all nine SRAMs under their wrappers' names (47,500 cells). The run went from the outline to detailed placement, and four steps failed on the way.

.. list-table::
   :header-rows: 1

   * - step
     - what the log said
     - cause
     - fix
   * - grid
     - ``[ERROR PDN-0179] Unable to repair all channels``, after 35 ``PDN-0178 Remaining channel ... on Metal1 for nets: VDD``
     - Metal5 straps 1.8 um wide left the rails near them without via stacks to TopMetal1. Straps over a rail of their own net failed the same way.
     - Metal5 straps of the core grid are 1.0 um wide and run along the middle of a row.
   * - macro placement
     - 17 soft placement blockages in the database after macro placement
     - The macro placer covers the halos and the channels between facing SRAM pins, which leaves no room for the capture registers.
     - The soft blockages are removed after macro placement. Rows cut 20 um around each SRAM keep the halos free.
   * - detailed placement
     - ``[INFO DPL-0034] Detailed placement failed on the following 7609 instances``, every one a member of the requantizer region
     - The legalizer takes the region's 45% partial blockage as a hard one for the region's own cells.
     - The partial blockage is removed once global placement has spread the cells.
   * - pins
     - ``pins.tcl: port VDD has no edge``
     - The supply ports made by the grid are ports too.
     - Supply ports are left out of the edge check.

The requantizer region was also sized on this netlist. The cells of ``dequant``, ``requant``, ``regs`` and ``quant_tables`` (named registers and the gates in their fan-in) take 427,000 um2 with scan, which would need 105% of the band between ``u_inter1`` and ``u_err_wb`` even at the full width of the spine. The region therefore holds ``requant`` and ``regs``, the units that grow in the final revision.
