# setup slack of every path that starts or ends in the requantizer or the register block, at
# one corner, on a routed DEF with sign-off's parasitics; the spare islands there serve later
# changes, which need margin on these paths
set corner $::env(REGION_SLACK_CORNER)
set platform $::env(REGION_SLACK_PLATFORM)
set margin $::env(REGION_SLACK_MARGIN)
foreach lib [concat [list $platform/lib/sg13g2_stdcell_$corner.lib] $::env(REGION_SLACK_SRAM_LIBS)] {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(REGION_SLACK_SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(REGION_SLACK_DEF)
read_spef $::env(REGION_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REGION_SLACK_SDC)
set_propagated_clock [all_clocks]

set failed 0
puts [format "%-14s %-6s %9s %9s  %s" unit side setup_ns "< margin" "worst path"]
set registers [all_registers -cells]
foreach unit {u_requant u_regs} {
  set cells {}
  foreach cell $registers {
    if {[string match $unit.* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    puts "FAIL region_slack.tcl: no register of $unit"
    exit 1
  }
  foreach side {from to} {
    set objects [expr {$side eq "from" ? $cells : [get_pins -of_objects $cells -filter "direction == input"]}]
    set paths [find_timing_paths -path_delay max -$side $objects -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    set worst [find_timing_paths -path_delay max -$side $objects -group_path_count 1]
    if {[llength $worst] == 0} {
      puts "FAIL region_slack.tcl: no timed path $side $unit"
      exit 1
    }
    # one path for each path group: the least of them
    set path [lindex $worst 0]
    foreach candidate $worst {
      if {[get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    set slack [get_property $path slack]
    puts [format "%-14s %-6s %9.3f %9d  %s -> %s" $unit $side $slack [llength $paths] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < $margin} {
      set failed 1
    }
  }
}
puts "margin: $margin ns"
puts [expr {$failed ? "region slack: FAIL" : "region slack: PASS"}]
exit $failed
