# setup repair at the placement's own estimate, so that the tree starts from met paths
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

source [file dirname [info script]]/stage_files.tcl
