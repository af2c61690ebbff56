# the 135 MHz speed grade (final_fast): clk at 7.407 ns, and the resets and the register crossing
# bounded at 7.0 ns, under one core period; port budgets in ns as at 8.474 ns

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {ports clock delay} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}[at_mean_arrival $clock] -max $delay $inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}[at_mean_arrival $clock] -max $delay $outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $outputs
  }
}

set_port_budget {vld_*} clk 3.4
set_port_budget {vlc_*} clk 3.8
set_port_budget {dram_*} clk 4.6
set_port_budget {ahb_*} hclk 5.3
set_port_budget {hresetn} hclk 5.3

# scan, a quarter of the period each way
set clk_quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set hclk_quarter [expr {0.25 * [get_property [get_clocks hclk] period]}]
set_port_budget {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_out*} clk $clk_quarter
set_port_budget {scan_in[7]} hclk $hclk_quarter

# core reset
# rst_n is asserted asynchronously and released through reset_sync, or in test mode straight at
# the reset pins, so it has no clock. Its delay is bounded below one core period and its hold
# check is dropped, since the synchronizer takes care of the release.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset, as above
set_false_path -hold -from [get_ports rst_n]
