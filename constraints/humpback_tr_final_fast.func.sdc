# the 135 MHz speed grade (final_fast): clk at 7.407 ns, and the resets and the register crossing
# bounded at 7.0 ns, under one core period; port budgets in ns as at 8.474 ns

create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]

# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# the clock gate follows its enable, not its test enable
set_case_analysis 0 [get_ports scan_en]

source constraints/humpback_tr_final_fast.ports.sdc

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
