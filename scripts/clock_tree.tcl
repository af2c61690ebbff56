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

# the revision's functional constraints, with sign-off's derates
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# sign-off's parasitics of this corner, else an extraction in this session
set spef $::env(CLOCK_TREE_SPEF_DIR)/$cell_corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "sign-off SPEF"
} else {
  # The timer leaves the extraction unused until it is read back as SPEF. Without that, the
  # wires had no delay and every figure came out about a third low. Its capacitance is nominal,
  # not scaled to the corner as sign-off's is.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_TREE_ROW)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
}

# sinks: clk and the gated tile clock reach the same register list
set sinks [all_registers -clock clk -clock_pins]
set hclk_sinks [all_registers -clock hclk -edge_triggered -clock_pins]
set sink_pins [dict create]
foreach pin $sinks {
  dict set sink_pins [get_full_name $pin] $pin
}

set sram_pins 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
      continue
    }
    incr sram_pins
    if {![dict exists $sink_pins [get_full_name $pin]]} {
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

# Tree walk from the port. A load of a tree net must be a sink, an antenna diode or the clock
# input of a buffer, inverter or clock gate, and any other cell fails the check.
set problems {}
set diodes 0
set objects $sink_pins
set nodes [list clk]
set children [dict create]
set rising [dict create clk 1]
set reached [dict create]
set block [ord::get_db_block]
set queue [list [list clk [get_nets [[[$block findBTerm clk] getNet] getName]]]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $sink_pins $name]} {
      if {[dict exists $reached $name]} {
        lappend problems "$name is reached twice"
        continue
      }
      dict set reached $name $driver
      if {![dict get $rising $driver]} {
        lappend problems "$name sees the falling edge of the port"
      }
      dict lappend children $driver $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    set type [get_property $cell ref_name]
    if {$type eq "sg13g2_antennanp"} {
      incr diodes
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+/A$|^sg13g2_s?lgcp_[0-9]+/CLK$} $type/[get_property $pin lib_pin_name]]} {
      lappend problems "$name ($type) is on the clk tree but neither a sink nor a tree cell"
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set output_name [get_full_name $output]
    if {[dict exists $rising $output_name]} {
      lappend problems "$output_name is reached twice"
      continue
    }
    dict set objects $output_name $output
    dict set rising $output_name [expr {[string match sg13g2_inv_* $type] ? ![dict get $rising $driver] : [dict get $rising $driver]}]
    dict lappend children $driver $output_name
    lappend nodes $output_name
    set output_net [get_nets -quiet -of_objects $output]
    if {$output_net ne ""} {
      lappend queue [list $output_name $output_net]
    }
  }
}
foreach name [dict keys $sink_pins] {
  if {![dict exists $reached $name]} {
    lappend problems "$name is a clk sink that the tree walk does not reach"
  }
}

# Late and early arrivals of the edge that clocks the sinks. The port carries the clock's own
# edge, and the constraints give it no source latency, so it gives no credit.
set late [dict create clk 0.0]
set early [dict create clk 0.0]
foreach name [concat [lrange $nodes 1 end] [dict keys $reached]] {
  set edge [expr {[dict exists $reached $name] || [dict get $rising $name] ? "rise" : "fall"}]
  set pin [dict get $objects $name]
  set max [get_property $pin arrival_max_$edge]
  set min [get_property $pin arrival_min_$edge]
  if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6 || abs($min) > 1e6} {
    lappend problems "no clk arrival at $name"
    continue
  }
  dict set late $name $max
  dict set early $name $min
}

# Skew with common-path pessimism removed, by driver pin from the leaves up. Two sinks under
# different loads of a driver share that driver's output last, so at each driver the latest
# sink of one load and the earliest of another, less the driver's own late-early spread, make
# the worst pair that meets there. summary holds the latest and earliest sink under each pin.
set summary [dict create]
foreach name [dict keys $reached] {
  if {[dict exists $late $name]} {
    dict set summary $name [list [dict get $late $name] $name [dict get $early $name] $name]
  }
}
set skew 0.0
set skew_pair {}
foreach driver [lreverse $nodes] {
  if {![dict exists $children $driver] || ![dict exists $late $driver]} {
    continue
  }
  set entries {}
  foreach child [dict get $children $driver] {
    if {[dict exists $summary $child]} {
      lappend entries [concat [list $child] [dict get $summary $child]]
    }
  }
  if {[llength $entries] == 0} {
    continue
  }
  set by_late [lsort -real -decreasing -index 1 $entries]
  set by_early [lsort -real -increasing -index 3 $entries]
  lassign [lindex $by_late 0] late_child late_value late_sink
  lassign [lindex $by_early 0] early_child - - early_value early_sink
  dict set summary $driver [list $late_value $late_sink $early_value $early_sink]
  if {[llength $entries] < 2} {
    continue
  }
  set credit [expr {[dict get $late $driver] - [dict get $early $driver]}]
  set pairs {}
  if {$late_child ne $early_child} {
    lappend pairs [list $late_value $late_sink $early_value $early_sink]
  } else {
    lappend pairs [list $late_value $late_sink {*}[lrange [lindex $by_early 1] 3 4]]
    lappend pairs [concat [lrange [lindex $by_late 1] 1 2] [list $early_value $early_sink]]
  }
  foreach pair $pairs {
    lassign $pair pair_late pair_late_sink pair_early pair_early_sink
    set pair_skew [expr {$pair_late - $pair_early - $credit}]
    if {$skew_pair eq "" || $pair_skew > $skew} {
      set skew $pair_skew
      set skew_pair [list $pair_late_sink $pair_early_sink $driver $credit]
    }
  }
}
if {![dict exists $summary clk]} {
  lappend problems "no clk sink has arrivals"
  set summary [dict create clk {0.0 - 0.0 -}]
}
lassign [dict get $summary clk] insertion latest_pin first_early earliest_pin
set plain_skew [expr {$insertion - $first_early}]

foreach problem [lrange $problems 0 19] {
  puts "FAIL clock_tree.tcl: $problem"
}
if {[llength $problems] > 20} {
  puts "FAIL clock_tree.tcl: [expr {[llength $problems] - 20}] more problems"
}
puts [format "tree: %d driver pins, %d sinks reached of %d, %d antenna diodes, clk period %.3f ns" \
  [expr {[llength $nodes] - 1}] [dict size $reached] [llength $sinks] $diodes $period]
puts [format "insertion %.3f ns at %s" $insertion $latest_pin]
if {[llength $skew_pair]} {
  lassign $skew_pair skew_late_pin skew_early_pin common credit
  puts [format "skew %.3f ns: late %s at %.3f ns, early %s at %.3f ns, common pin %s with %.3f ns of credit" \
    $skew $skew_late_pin [dict get $late $skew_late_pin] $skew_early_pin [dict get $early $skew_early_pin] $common $credit]
}
puts [format "derated skew without pessimism removal %.3f ns, earliest %s" $plain_skew $earliest_pin]

# former figures without derates
unset_timing_derate
set latest -1.0
set earliest 1e9
set latest_name -
set earliest_name -
foreach pin $sinks {
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min]} {
    continue
  }
  if {$max > $latest} {
    set latest $max
    set latest_name [get_full_name $pin]
  }
  if {$min < $earliest} {
    set earliest $min
    set earliest_name [get_full_name $pin]
  }
}
puts [format "no derates: latest %s at %.3f ns, earliest %s at %.3f ns" $latest_name $latest $earliest_name $earliest]

set verdict PASS
if {[llength $problems] || $insertion > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
}
set row [format "%-6s %6d %5d %9.3f %9.3f %9.3f %9.3f  %-15s %s" $corner [expr {[llength $sinks] - $sram_pins}] \
  $sram_pins $insertion $skew $latest [expr {$latest - $earliest}] $parasitics $verdict]
puts $row
set out [open $::env(CLOCK_TREE_ROW) w]
puts $out $row
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
