# sram clock pins join the nearest leaf of the ungated clk tree that drives fewer than
# eight pins (the library's fanout limit)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc leaf_root {net clock_net} {
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0 && [leaf_root $net $clock_net] eq $clock_net} {
    lappend leaves $net
  }
}

# With many clock gates, the nearest leaf fixes no arrival: a leaf of gates comes early by a
# gate's delay (an sram on one was 0.14 ns ahead of every register), and the nearest leaf of
# flip-flops can lie 600 um away (0.3 ns late), and an sram pin on a leaf slowed its flip-flops'
# clock edges past the limit. Each sram pin gets a copy of a leaf buffer of its own, placed at
# the pin and fed from the leaf's parent net: of the twelve nearest leaves whose parent has room,
# the one whose arrivals lie nearest the registers' medians at both the slow and the fast corner,
# counting also what the copy adds to the parent's other flip-flops.
proc leaf_distance {net x y} {
  set distance 1e18
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      set distance [expr {min($distance, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
  }
  return $distance
}

# the flip-flops that a leaf clocks, behind its gates too, and the latest clk arrival among them;
# an sram pin that slows the leaf makes them late
proc leaf_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[leaf_sinks [$output getNet]]
        }
      }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} {
          lappend sinks [get_pins [[$gated getInst] getName]/[[$gated getMTerm] getName]]
        }
      }
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend sinks [get_pins [$inst getName]/[[$load getMTerm] getName]]
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

if {[info exists ::env(LAYOUT_GATE_GROUPS)]} {
  estimate_parasitics -placement
  # latest arrivals come from the slow corner and earliest from the fast one
  set late {}
  set early {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"
        || ![[$inst getMaster] isSequential] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set target [lindex $late [expr {[llength $late] / 2}]]
  set target_early [lindex $early [expr {[llength $early] / 2}]]
  puts [format "post_cts: registers' median clk arrival %.3f ns late, %.3f ns early, over %d pins" \
    $target $target_early [llength $late]]

  # leaf buffers whose parent net has room, nearest first
  set drivers [dict create]
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }

  # every buffer of the ungated tree, for a pin that must come ahead of its registers
  set tree_drivers [dict create]
  set pending [list $clock_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        dict set tree_drivers [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  # Useful skew: an sram named in LAYOUT_SRAM_ADVANCE (instance:ns) gets its clock that much
  # ahead of the earliest of its capture registers, since its read leaves no room for a balanced
  # tree. The sram pin cannot come much earlier than the nearest tree buffers allow, and the
  # capture registers that still miss on sign-off's extraction get a later clock in the last
  # hold repair (flow/hold_eco.tcl). The fast corner's target moves by the same share of the
  # insertion delay.
  set advances [dict create]
  if {[info exists ::env(LAYOUT_SRAM_ADVANCE)]} {
    foreach item $::env(LAYOUT_SRAM_ADVANCE) {
      lassign [split $item :] instance advance
      dict set advances $instance $advance
    }
  }
  set capture_arrivals [dict create]
  dict for {name advance} $advances {
    set captures {}
    foreach output [[$block findInst $name] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend captures [get_pins [[$load getInst] getName]/CLK]
        }
      }
    }
    if {[llength $captures] == 0} {
      error "post_cts.tcl: no capture registers found at the outputs of $name"
    }
    estimate_parasitics -placement
    set late [lsort -real [lmap capture $captures {get_property $capture arrival_max_rise}]]
    set early [lsort -real [lmap capture $captures {get_property $capture arrival_min_rise}]]
    dict set capture_arrivals $name [list [lindex $late 0] [lindex $early 0]]
    puts [format "post_cts: %s's %d capture registers, earliest %.3f ns late, %.3f ns early; its clock aimed %.2f ns ahead" \
      $name [llength $captures] [lindex $late 0] [lindex $early 0] $advance]
  }

  set copies 0
  foreach {name pin} $::sram_clock_pins {
    set iterm [[$block findInst $name] findITerm $pin]
    set x [[$iterm getBBox] xMin]
    set y [[$iterm getBBox] yMin]
    set sram_target $target
    set sram_target_early $target_early
    set pool [dict values $drivers]
    set reach 11
    if {[dict exists $advances $name]} {
      lassign [dict get $capture_arrivals $name] earliest earliest_early
      set advance [dict get $advances $name]
      set sram_target [expr {$earliest - $advance}]
      set sram_target_early [expr {$earliest_early - $advance * $target_early / $target}]
      set pool [dict values $tree_drivers]
      set reach 23
    }
    set candidates {}
    foreach leaf_driver $pool {
      set parent [[lindex [lmap term [$leaf_driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
      if {[llength [$parent getITerms]] - 1 < 8} {
        set box [$leaf_driver getBBox]
        lappend candidates [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $leaf_driver $parent]
      }
    }

    # a copy of the leaf buffer at the sram pin drives it alone
    set buffer [odb::dbInst_create $block [[lindex $candidates 0 1] getMaster] "sram_clock_buffer_$copies"]
    set net [odb::dbNet_create $block "sram_clock_buffer_${copies}_net"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set output [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    $output connect $net
    $iterm connect $net
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $reach] {
      lassign $candidate distance leaf_driver parent
      $buffer swapMaster [$leaf_driver getMaster]
      set sinks [leaf_sinks $parent]
      set before [latest_arrival $sinks]
      $input connect $parent
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
      set arrival_early [get_property [get_pins $name/$pin] arrival_min_rise]
      set delay [expr {[latest_arrival $sinks] - $before}]
      $input disconnect
      set cost [expr {abs($arrival - $sram_target) + abs($arrival_early - $sram_target_early) + $delay}]
      if {$best eq "" || $cost < [lindex $best 4]} {
        set best [list $parent $distance $arrival [$leaf_driver getMaster] $cost]
      }
    }
    if {$best eq ""} {
      error "post_cts.tcl: no parent net of the clk tree has room for $name/$pin"
    }
    lassign $best parent distance arrival master
    $buffer swapMaster $master
    $input connect $parent
    incr copies
    puts [format "post_cts: %s/%s on its own %s from %s, %.0f um away, clk at %.3f ns" $name $pin [$master getName] \
      [$parent getName] [ord::dbu_to_microns $distance] $arrival]
  }

  detailed_placement
  estimate_parasitics -placement
} else {
  foreach {name pin} $::sram_clock_pins {
    set iterm [[$block findInst $name] findITerm $pin]
    set x [[$iterm getBBox] xMin]
    set y [[$iterm getBBox] yMin]
    set best ""
    set best_distance 1e18
    foreach net $leaves {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads >= 8} {
        continue
      }
      # A net that also drives a buffer or a clock gate lies higher in the tree: in the mended
      # base revision the tile's clock gate sat two levels below the root, and the matrix store's
      # pin on its net came 0.8 ns before every register.
      set upper 0
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([string match sg13g2_buf* [$master getName]] || [[$load getInst] findITerm GCLK] ne "NULL")} {
          set upper 1
        }
      }
      if {$upper} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "post_cts.tcl: no leaf of the clk tree has room for $name/$pin"
    }
    $iterm connect $best
    puts [format "post_cts: %s/%s on %s, %.0f um away" $name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# the port budgets follow the built tree: read the constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Scan shift times clk and hclk together, so hold between them is repaired too, although
# the functional constraints drop it for the asynchronous crossing.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_latency -clock clk

source [file dirname [info script]]/stage_files.tcl
