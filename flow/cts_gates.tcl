source [file dirname [info script]]/cts_srams.tcl

# The gates of one gated register share their enable, so any of them can clock any of its
# flip-flops. Synthesis groups the bits by name, and placement scatters them along the data
# path (gate nets of up to 0.8 mm, 1.4 ns of slew). The flip-flops are dealt out again by place,
# at most four to a gate, and each gate moves to the middle of its own.
set block [ord::get_db_block]
set gate_limit 4

proc clock_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [place_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# halves along the wider spread, each half with its share of gates
proc deal {flops count limit} {
  if {$count == 1} {
    return [list $flops]
  }
  set total [llength $flops]
  set low [expr {$count / 2}]
  set high [expr {$count - $low}]
  set axis 0
  set spans {}
  foreach index {0 1} {
    set values [lmap flop $flops {lindex $flop $index}]
    lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  if {[lindex $spans 1] > [lindex $spans 0]} {
    set axis 1
  }
  set sorted [lsort -integer -index $axis $flops]
  set cut [expr {round(double($total) * $low / $count)}]
  set cut [expr {max($cut, $total - $limit * $high)}]
  set cut [expr {min($cut, $limit * $low)}]
  return [concat [deal [lrange $sorted 0 [expr {$cut - 1}]] $low $limit] \
    [deal [lrange $sorted $cut end] $high $limit]]
}

# gates that share clock and enable
set sets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [llength [clock_loads $inst]] > $gate_limit} {
    continue
  }
  set key [list [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm GATE] getNet] getName]]
  dict lappend sets $key $inst
}

set before 0
set after 0
set longest_before 0
set longest_after 0
set gates 0
foreach key [dict keys $sets] {
  set insts [dict get $sets $key]
  set flops {}
  foreach inst $insts {
    set length [net_length [[$inst findITerm GCLK] getNet]]
    set before [expr {$before + $length}]
    set longest_before [expr {max($longest_before, $length)}]
    foreach iterm [clock_loads $inst] {
      lappend flops [place_of $iterm]
    }
  }

  # each group goes to the nearest gate that has none yet
  set free $insts
  foreach group [deal $flops [llength $insts] $gate_limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap flop $group {lindex $flop 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double([llength $group]))}]
    set best ""
    foreach inst $free {
      lassign [place_of [$inst findITerm CLK]] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    set inst [lindex $best 0]
    set free [lsearch -all -inline -not -exact $free $inst]
    set net [[$inst findITerm GCLK] getNet]
    foreach flop $group {
      set iterm [lindex $flop 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    incr gates
  }
}

# Where a gate's flip-flops still lie far apart, as when a small set spans the data path, a
# copy of the gate on the same clock, enable and test enable takes the far half. Over 80 um
# a gate's output slew passed 0.12 ns at the typical corner in placement estimates.
set span_limit [ord::microns_to_dbu 80]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
set queue [concat {*}[dict values $sets]]
set all_gates $queue
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [[$inst findITerm GCLK] getNet]
  set loads [clock_loads $inst]
  if {[llength $loads] < 2 || [net_length $net] <= $span_limit} {
    continue
  }
  lassign [deal [lmap iterm $loads {place_of $iterm}] 2 $gate_limit] near far
  set copy [odb::dbInst_create $block $gate_master "clock_gate_copy_$copies"]
  set copy_net [odb::dbNet_create $block "clock_gate_copy_${copies}_clk"]
  $copy_net setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  foreach flop $far {
    set iterm [lindex $flop 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach pair [list [list $inst $near] [list $copy $far]] {
    lassign $pair gate group
    set x [expr {round([tcl::mathop::+ {*}[lmap flop $group {lindex $flop 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double([llength $group]))}]
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
  lappend queue $inst $copy
  lappend all_gates $copy
  incr copies
}

# the gates drive their flip-flops directly, with no buffer between
detailed_placement
global_connect
foreach inst $all_gates {
  set net [[$inst findITerm GCLK] getNet]
  set length [net_length $net]
  set after [expr {$after + $length}]
  set longest_after [expr {max($longest_after, $length)}]
  $net setDoNotTouch 1
}
puts [format "cts_gates: %d gates in %d sets, %d copies; gate nets %.0f um before, %.0f um after, longest %.0f um before, %.0f um after" \
  $gates [dict size $sets] $copies [ord::dbu_to_microns $before] [ord::dbu_to_microns $after] \
  [ord::dbu_to_microns $longest_before] [ord::dbu_to_microns $longest_after]]
