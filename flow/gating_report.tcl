# First reading of the gated clock tree, in a session for each corner (CORNERS names one): the
# spread of clk over every register and sram clock pin, the hold of the srams' inputs from gated
# registers, and the setup of the gates' enables from registers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

# the constraints name the slow library's driving cells, which the fast session reads from its own
set corner $::env(CORNERS)
set libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set source [open $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE_SDC).sdc]
set constraints [string map [list sg13g2_stdcell_slow_1p08V_125C [dict get $libraries $corner]] [read $source]]
close $source
set sdc $::env(OBJECTS_DIR)/gating_$corner.sdc
set target [open $sdc w]
puts $target $constraints
close $target
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# sinks of clk by kind
set block [ord::get_db_block]
set enables {}
set gated_flops {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_slgcp_1" && ![string match u_tile_clock_gate* [$inst getName]]} {
    lappend enables [get_pins [$inst getName]/GATE]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated_flops [get_cells [[$iterm getInst] getName]]
        dict set kinds [string map {\\ {}} [[$iterm getInst] getName]] gated
      }
    }
  }
}
set arrivals [dict create]
set names [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $late eq "INF" || $late < -1e9} {
    continue
  }
  set cell [string map {\\ {}} [get_name [get_cells -of_objects $pin]]]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind sram
  } elseif {[dict exists $kinds $cell]} {
    set kind gated
  } elseif {[string match u_tile.* $cell]} {
    set kind tile
  } elseif {[string match u_ahb_slave.* $cell]} {
    continue
  } else {
    set kind free
  }
  dict lappend arrivals $kind $early $late
  dict lappend names $kind [list $early $cell] [list $late $cell]
}
set low Inf
set high -Inf
foreach kind [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $kind]]
  set low [expr {min($low, [lindex $values 0])}]
  set high [expr {max($high, [lindex $values end])}]
  set named [lsort -real -index 0 [dict get $names $kind]]
  puts [format "gating: %-6s %5d pins, clk arrives %.3f to %.3f ns, earliest at %s, latest at %s" $kind \
    [expr {[llength $values] / 2}] [lindex $values 0] [lindex $values end] [lindex $named 0 1] [lindex $named end 1]]
}
puts [format "gating: clk over every sink %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
puts "-- hold into the srams from gated registers"
report_checks -path_delay min -from $gated_flops -to $sram_inputs -group_path_count 2 -fields {slew cap} -digits 3
puts "-- setup of the gates' enables from registers"
report_checks -path_delay max -from [all_registers] -to $enables -group_path_count 2 -fields {slew cap} -digits 3
