# Timing repair at global route rebuilds logic after the last design repair, and some of
# its cells drive wires that detour round an sram (3.3 ns of slew against 2.5 ns). Slew
# and load are repaired once more on the global routes, aiming 30% under the limits. At
# 20% the routed wires still passed the limit by 4% at sign-off's maximum RC.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30

# the flow's hold repair ran before these changes, and the srams want up to 1 ns of hold
# on their inputs at the slow corner
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file dirname [info script]]/stage_files.tcl
