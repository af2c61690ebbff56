set corner $::env(CLOCK_TREE_CORNER)
set insertion_limit 2.7
set skew_limit 0.6
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "FAIL clock_tree.tcl: unknown corner $corner"
  exit 1
}
lassign [dict get $libraries $corner] cell_corner sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries and layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {1P_256x48 1P_512x64 2P_256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_def $::env(CLOCK_TREE_DEF)

# self-test: one register clocked straight from the port, bypassing the tree
if {[info exists ::env(CLOCK_TREE_BYPASS)]} {
  set block [ord::get_db_block]
  set inst [$block findInst $::env(CLOCK_TREE_BYPASS)]
  if {$inst eq "NULL"} {
    puts "FAIL clock_tree.tcl: no instance $::env(CLOCK_TREE_BYPASS)"
    exit 1
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm clk] getNet]
}

# sign-off's parasitics of this corner, else an extraction in this session
set spef $::env(CLOCK_TREE_SPEF_DIR)/$cell_corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "sign-off SPEF"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set parasitics "extracted"
}

# functional mode, no derates
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk hclk}]
set_propagated_clock [all_clocks]

# sinks: clk and the gated tile clock reach the same register list
set sinks [all_registers -clock clk -clock_pins]
set hclk_sinks [all_registers -clock hclk -edge_triggered -clock_pins]
set sink_names [lmap pin $sinks {get_full_name $pin}]

set sram_pins 0
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects $inst] name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
      continue
    }
    incr sram_pins
    if {[get_full_name $pin] ni $sink_names} {
      puts "FAIL clock_tree.tcl: [get_full_name $pin] is not a clk sink"
      exit 1
    }
  }
}
set clock_pins [llength [all_registers -edge_triggered -clock_pins]]
if {$clock_pins != [llength $sinks] + [llength $hclk_sinks]} {
  puts "FAIL clock_tree.tcl: $clock_pins register clock pins, but [llength $sinks] on clk and [llength $hclk_sinks] on hclk"
  exit 1
}

# arrivals at the rising edge
set latest -1.0
set earliest 1e9
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "FAIL clock_tree.tcl: no clk arrival at [get_full_name $pin]"
    exit 1
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]

set verdict PASS
if {$latest > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
}
puts "latest $latest_pin, earliest $earliest_pin"
set row [format "%-6s %6d %5d %9.3f %9.3f %9.3f  %-15s %s" $corner [expr {[llength $sinks] - $sram_pins}] \
  $sram_pins $earliest $latest $skew $parasitics $verdict]
puts $row
set out [open $::env(CLOCK_TREE_ROW) w]
puts $out $row
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
