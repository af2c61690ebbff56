set chains 8
# chain 7 starts with the hclk flip-flops, which sit by the AHB-Lite pins in the west, so
# its stripe of clk flip-flops is the westmost
set chain_order {7 0 1 2 3 4 5 6}
set hclk_chain 7
set band_height 15.12
set sync_first_stage {sync[^.]*\.stages\\?\[0\\?\]}
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
set buffer_cell sg13g2_buf_2

set db [ord::get_db]
set block [ord::get_db_block]

proc signal_iterms {inst io_type} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $io_type && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# the port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [lindex [signal_iterms $inst INPUT] 0]
    }
    set net [$clock_pin getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of a band height, walked east and west in turn
proc snake {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row $x $inst]
  }
  set order {}
  set east 1
  set row_list [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$upward} {
    set row_list [lreverse $row_list]
  }
  foreach row $row_list {
    set in_row [lsearch -all -inline -integer -index 0 $keyed $row]
    set sorted [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $in_row]
    foreach item $sorted {
      lappend order [lindex $item 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

# scan flip-flops by clock
set hclk_flops {}
set clk_flops {}
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $clock_of_net $net_name]} {
    dict set clock_of_net $net_name [clock_port $clock_net]
  }
  switch -- [dict get $clock_of_net $net_name] {
    hclk {lappend hclk_flops $inst}
    clk {lappend clk_flops $inst}
    default {error "scan_stitch.tcl: [$inst getName] is clocked by neither clk nor hclk"}
  }
}

# chain lengths, within one flip-flop of each other
set total [expr {[llength $hclk_flops] + [llength $clk_flops]}]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set length $chain [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
if {[llength $hclk_flops] > [dict get $length $hclk_chain]} {
  error "scan_stitch.tcl: [llength $hclk_flops] hclk flip-flops do not fit in one chain"
}

# stripes of clk flip-flops, west to east, each walked up its west half and down its east half
set by_x [lsort -integer -index 0 [lmap inst $clk_flops {list [lindex [center $inst] 0] $inst}]]
set start 0
set units_per_band [ord::microns_to_dbu $band_height]
foreach chain $chain_order {
  set count [dict get $length $chain]
  if {$chain == $hclk_chain} {
    set count [expr {$count - [llength $hclk_flops]}]
  }
  set stripe [lmap item [lrange $by_x $start [expr {$start + $count - 1}]] {lindex $item 1}]
  incr start $count
  set half [expr {[llength $stripe] / 2}]
  set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $units_per_band 1] \
    [snake [lrange $stripe $half end] $units_per_band 0]]
  if {$chain == $hclk_chain} {
    # the hclk part ends at the lockup latch, which no synchronizer may feed
    set hclk_order [snake $hclk_flops $units_per_band 1]
    set last [expr {[llength $hclk_order] - 1}]
    while {$last > 0 && [regexp $sync_first_stage [[lindex $hclk_order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $hclk_order] - 1} {
      set hclk_order [concat [lrange $hclk_order 0 [expr {$last - 1}]] [lrange $hclk_order [expr {$last + 1}] end] \
        [list [lindex $hclk_order $last]]]
    }
    set order [concat $hclk_order $order]
  }

  # never end on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp $sync_first_stage [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
      [list [lindex $order $last]]]
  }
  dict set members $chain $order
}

proc place_near {inst anchor} {
  $inst setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# a buffer between an input port's net and the first scan input of its chain
proc port_buffer {block master name port_net first} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  place_near $buffer $first
  $buffer setDoNotTouch 1
  return $net
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# lockup latch for chain 7, open while hclk is low
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_hi]
[$tie findITerm L_HI] connect $tie_net
set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_latch]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm Q] connect $lockup_net
set last_hclk [lindex [dict get $members $hclk_chain] [expr {[llength $hclk_flops] - 1}]]
[$lockup findITerm D] connect [q_net $block $last_hclk]
[$lockup findITerm GATE_N] connect [[$last_hclk findITerm CLK] getNet]
set first_clk [lindex [dict get $members $hclk_chain] [llength $hclk_flops]]
place_near $lockup $first_clk
place_near $tie $first_clk

# stitch, with a buffer at each scan port that later repairs must keep
set buffer_master [$db findMaster $buffer_cell]
set leftovers {}
dict for {chain order} $members {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch.tcl: no scan ports for chain $chain"
  }
  set first [lindex $order 0]
  set previous [port_buffer $block $buffer_master scan_in_buffer_$chain [$scan_in getNet] $first]
  foreach inst $order {
    if {$chain == $hclk_chain && $inst eq $first_clk} {
      set previous $lockup_net
    }
    [$inst findITerm SCD] connect $previous
    set previous [q_net $block $inst]
  }

  # the port was tied low, maybe through buffers: a new buffer takes the place of its driver
  set port_net [$scan_out getNet]
  set driver [net_driver $port_net]
  if {[llength [$port_net getITerms]] > ($driver ne "NULL" ? 1 : 0)} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $scan_out connect $port_net
  } elseif {$driver ne "NULL"} {
    lappend leftovers [$driver getInst]
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  place_near $buffer [lindex $order end]
  $buffer setDoNotTouch 1
}

# ties and buffers left without loads
while {[llength $leftovers] > 0} {
  set inst [lindex $leftovers 0]
  set leftovers [lrange $leftovers 1 end]
  if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [signal_iterms $inst OUTPUT] 0]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  foreach input [signal_iterms $inst INPUT] {
    set input_net [$input getNet]
    $input disconnect
    if {$input_net ne "NULL"} {
      set upstream [net_driver $input_net]
      if {$upstream ne "NULL"} {
        lappend leftovers [$upstream getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# chain report for the checks and the shift simulation
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
dict for {chain order} [lsort -stride 2 -integer -index 0 $members] {
  set position 0
  foreach inst $order {
    set clock [expr {$inst in $hclk_flops ? "hclk" : "clk"}]
    puts $report "$chain\t$position\t[$inst getName]\t$clock"
    incr position
    if {$chain == $hclk_chain && $inst eq $last_hclk} {
      puts $report "$chain\t-\t[$lockup getName]\tlockup"
    }
  }
  puts [format "scan_stitch: chain %d, %d flip-flops" $chain [llength $order]]
}
close $report
