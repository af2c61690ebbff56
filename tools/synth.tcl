set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count 4

# slow corner, macros last
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef

# clock gates only where the RTL places them, scan flops only from scan insertion
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# registers pair by name and polarity with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_rtl -top humpback_tr $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/humpback_tr.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt

# summary
set macros [get_cells * -filter "is_macro == true"]
set logic [get_cells * -filter "is_macro != true"]
set buffers [get_cells * -filter "is_buffer == true"]
set flops [all_registers -cells -edge_triggered]
set cell_area 0.0
foreach cell $logic {
  set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set macro_area 0.0
foreach cell $macros {
  set macro_area [expr {$macro_area + [get_property $cell area]}]
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength $logic]"
puts $summary "cells_without_buffers [expr {[llength $logic] - [llength $buffers]}]"
puts $summary "flops [expr {[llength $flops] - [llength $macros]}]"
puts $summary "macros [llength $macros]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "worst_slack_ideal_ns [format %.3f [worst_slack -max]]"
close $summary
