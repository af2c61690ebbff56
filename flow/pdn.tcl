source [file dirname [info script]]/supplies.tcl

# core grid
# TopMetal1 straps carry the block's supply pins. The chip's TopMetal2 straps cross them
# wherever they run, so TopMetal2 stays empty here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps are 1 um wide and run along the middle of a row. A wider one, or one over
# a rail, leaves the nearest rails without their via stacks to TopMetal1 (PDN-0178).
add_pdn_stripe -grid core -layer Metal5 -width 1.00 -pitch 75.60 -offset 39.19
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -pitch 100.00 -offset 25.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# the srams' VDD!, VDDARRAY! and VSS! run upright on Metal4, some only over the periphery
# (39 um) or the array, so Metal5 straps cross them every 20 um
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
