# the 135 MHz speed grade (final_fast): clk at 7.407 ns, and the resets and the register crossing
# bounded at 7.0 ns, under one core period; port budgets in ns as at 8.474 ns

create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]

# placement and repair leave test_mode and scan_en free, so that the shift paths and the reset
# bypass are built and repaired at the functional periods too

source constraints/humpback_tr_final_fast.ports.sdc

# test_mode is static, and is timed here like a scan pin
set_port_budget {test_mode} clk $clk_quarter

# register crossing
# clk and hclk are asynchronous. Toggles cross through synchronizers and the held address, data
# and read data are taken only after their toggle has passed, so every path between the clocks
# is bounded below one core period instead of a setup check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the same bound towards the core
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# nor towards the core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# repair margins at 7.407 ns
# Placement and tree repairs aim past the period on two kinds of paths. Those into the
# requantizer and the register block keep 0.6 ns for later changes on the spare islands. Those
# into the tile's products and sums lost 0.35 ns from the tree to the routed block at 8.474 ns,
# where the routed wires in the multiplier array run longer than the placement's estimate.
set region_clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == true" {u_requant.* u_regs.*}] -filter "is_clock"]
set_clock_uncertainty -setup 0.85 $region_clock_pins
set tile_clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == true" {u_tile.product* u_tile.acc*}] -filter "is_clock"]
set_clock_uncertainty -setup 0.60 $tile_clock_pins
