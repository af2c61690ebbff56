# the tester drives both clocks from one source, so they are timed together
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# scan shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/humpback_tr.ports.sdc
