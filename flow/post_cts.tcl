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

# With many clock gates, the tree makes their leaves early by a gate's delay, and an sram on
# such a leaf came 0.14 ns ahead of every register. Only leaves of flip-flops are taken then.
if {[info exists ::env(LAYOUT_GATE_GROUPS)]} {
  set leaves [lmap net $leaves {
    set gates 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        incr gates
      }
    }
    expr {$gates == 0 ? $net : [continue]}
  }]
}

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
