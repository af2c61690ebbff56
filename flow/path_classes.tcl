# worst setup path of each class at the slow corner, at a saved stage, with its depth in cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE_SDC).sdc

# the flow's extra repair margins on some clock pins are taken back to sign-off's uncertainty
set_clock_uncertainty -setup 0.25 [get_pins -of_objects [get_cells -filter "is_sequential == true" *] -filter "is_clock"]

# functional mode, as sign-off's func
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(PATH_CLASSES_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATH_CLASSES_SPEF)]} {
  read_spef -corner slow $::env(PATH_CLASSES_SPEF)
} elseif {[info exists ::env(PATH_CLASSES_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set flops [all_registers -edge_triggered]
set gates [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
proc flops_of {pattern} {
  return [get_cells -filter "is_sequential == true" $pattern]
}

set classes [list \
  multiplier       [list -to [flops_of u_tile.product*]] \
  accumulator      [list -to [flops_of u_tile.acc*]] \
  tile_other       [list -to [flops_of u_tile.*]] \
  sram_read        [list -from $srams] \
  matrix_store     [list -from [get_cells u_matrix_store.u_matrix.u_macro]] \
  requant_to       [list -to [flops_of u_requant.*]] \
  requant_from     [list -from [flops_of u_requant.*]] \
  regs_to          [list -to [flops_of u_regs.*]] \
  regs_from        [list -from [flops_of u_regs.*]] \
  dequant          [list -to [flops_of u_dequant.*]] \
  fetch            [list -to [flops_of u_fetch.*]] \
  input_ports      [list -from [all_inputs]] \
  output_ports     [list -to [all_outputs]] \
  gate_enables     [list -to $gates] \
  sram_inputs      [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
  all              {} \
]

puts [format "%-14s %8s %6s %6s  %s" class slack depth fail "start -> end"]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {[llength $paths] == 0} {
    puts [format "%-14s %8s" $name none]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {$cell ne "" && [lsearch -exact $cells [get_name $cell]] < 0} {
      lappend cells [get_name $cell]
    }
  }
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 {*}$arguments]]
  puts [format "%-14s %8.3f %6d %6d  %s -> %s" $name $slack [expr {[llength $cells] - 1}] $failing \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
