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
# Placement and tree repairs aim past the period, by clock uncertainty on the capture flip-flops'
# clock pins, which sign-off's constraints do not carry. Every path gets 0.1 ns, since the tile's
# products lost 0.6 ns and the register block's crossing 0.35 ns from the tree or global routes to
# sign-off's extraction (runs t02 and t03). Paths into the requantizer and the register block get
# 0.6 ns more, which they must keep for later changes on the spare islands, and paths into the
# tile's products and sums 0.5 ns. The matrix store's capture registers keep sign-off's value,
# because only the clock offset can help their read.
set_clock_uncertainty -setup 0.35 [all_clocks]
set region_clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == true" {u_requant.* u_regs.*}] -filter "is_clock"]
set_clock_uncertainty -setup 0.95 $region_clock_pins
set tile_clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == true" {u_tile.product* u_tile.acc*}] -filter "is_clock"]
set_clock_uncertainty -setup 0.85 $tile_clock_pins
set capture_clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == true" u_matrix_store.word*] -filter "is_clock"]
set_clock_uncertainty -setup 0.25 $capture_clock_pins

# The register crossing is bounded at 6.4 ns here, 0.6 ns under its bound, for the register
# block's reserve.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
