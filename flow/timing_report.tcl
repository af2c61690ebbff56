# worst paths of a saved stage at the slow corner, and its routing congestion
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE_SDC).sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_min_period

if {[info exists ::env(LAYOUT_CONGESTION)]} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
  report_wns
  report_tns
}
