# the layout's own timing at the block's ports, at one corner with the sign-off constraints,
# for the comparison with the timing model of that corner
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
if {[info exists ::env(VIEWS_TIMER_SETTINGS)]} {
  source $::env(VIEWS_TIMER_SETTINGS)
}
read_spef $::env(VIEWS_SPEF)

# as sign-off reads them: budgets against the built tree, then the parasitics again, because
# the budgets' arrivals leave reduced nets that a later set_load does not reach
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
source $::env(VIEWS_SIGNOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set out [open $::env(VIEWS_PORTS) w]
puts $out "# corner $corner"

# clocks: the model times every arc from the rising edge at the clock pin
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "views_ports.tcl: [get_name $clock] does not rise at 0"
  }
  set port [lindex [$clock sources] 0]
  puts $out [join [list clock [get_name $clock] [get_full_name $port] \
    [get_property $port slew_min_rise] [get_property $port slew_max_rise]] \t]
}

# inputs: data delay from the port and clock latency from the clock port, for the worst end
# of each clock, so that the driving cells of the sign-off constraints stay outside the block
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ne "input"} {
    continue
  }
  foreach edge {rise fall} {
    puts $out [join [list slew $name $edge [get_property $port slew_min_$edge] \
      [get_property $port slew_max_$edge]] \t]
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set clock_path [$end target_clk_path]
        if {$clock_path eq "NULL"} {
          puts $out [join [list unclocked $name $edge $side [get_full_name [$end pin]]] \t]
          continue
        }
        set start [lindex [get_property $end points] 0]
        set data [expr {[$end data_arrival_time] * 1e9 - [get_property $start arrival]}]
        set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
        puts $out [join [list check $name $edge $side [get_name [$end target_clk]] [$end check_role] \
          [format %.6f $data] [ns $latency] [ns [$end margin]] [ns [[$clock_path start_path] arrival]] \
          [$end is_path_delay] [get_full_name [$end pin]]] \t]
      }
    }
  }
}

# outputs: arrival from the launching clock's edge, with the external load
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $out [join [list load $name [expr {[sta::port_ext_pin_cap $port max] * 1e12}]] \t]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set start [get_property $end startpoint]
        puts $out [join [list output $name $edge $side [get_name [$end source_clk]] \
          [ns [$end data_arrival_time]] [get_full_name $start]] \t]
      }
    }
  }
}
close $out
