# ECO 1 in metal: the spare cells of the spare-cell database take the KEEP_ISOLATED register, its
# decode, read-back and error terms, and the per-block switch of the isolated-level rule. Cells,
# fill and places stay; only the nets whose pins change are routed again.
read_db $::env(SCRIPTED_START_ODB)
source $::env(ECO_NETS)
set held_layers {Metal5 TopMetal1 TopMetal2}
set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1.tcl: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1.tcl: $name/$pin has no net"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [center [$iterm getInst]]
    }
  }
  return [center [[lindex [$net getITerms] 0] getInst]]
}

# Liberty's fanout limit, which sign-off's electrical check applies to every output
set fanout_limit 8

# loads on a net: its cells' inputs and its output ports
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# A net at the fanout limit is tapped at the input of the buffer that drives it, which carries the
# same value; a net at the limit that no buffer drives stops the ECO.
proc with_room {net} {
  while {[net_loads $net] >= $::fanout_limit} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "eco1.tcl: [$net getName] is at the fanout limit and no buffer drives it"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# of the nets that carry one term, the nearest that has room for one more load and no wire on a
# held layer; none when every one is at the fanout limit
proc nearest_net {names x y} {
  set best ""
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco1.tcl: no net $name"
    }
    if {[net_loads $net] >= $::fanout_limit} {
      continue
    }
    lassign [net_place $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    foreach layer [wire_layers $net] {
      if {$layer in $::held_layers} {
        incr distance [ord::microns_to_dbu 100000]
        break
      }
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# A net that loses a pin is routed anew. One that only gains a pin keeps its wire, and the
# router adds the branch.
set touched [dict create]
set cut [dict create]
proc connect {inst pin net} {
  global touched cut
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set cut [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# layers of a net's wire
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        dict set layers [[$via getTopLayer] getName] 1
        dict set layers [[$via getBottomLayer] getName] 1
      } else {
        dict set layers [[$item getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

# the router follows the edits from here on
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental

# registers of the change
set regs_anchor [find_inst {u_regs.ack_rdata\[0\]$_DFFE_PP_}]
set requant_anchor [find_inst {u_requant.ahead3\[0\]$_DFFE_PP0P_}]

# spares still free, by master
set used {}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc take_spare {masters x y} {
  global free
  set best ""
  foreach master $masters {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance $master]
      }
    }
  }
  if {$best eq ""} {
    error "eco1.tcl: no spare $masters left"
  }
  lassign $best inst distance master
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}

# A gate on spares: function and2, nand2, nor2, inv, a21oi or mux2, inputs as nets, placed near
# the mean of its inputs' drivers and the place given. An and2 may take a mux2 whose tied A0 stays.
set log {}
proc gate {function inputs name x y} {
  global block log
  set xs [list $x]
  set ys [list $y]
  set inputs [lmap net $inputs {with_room $net}]
  foreach net $inputs {
    lassign [net_place $net] nx ny
    lappend xs $nx
    lappend ys $ny
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  switch -- $function {
    and2 {set masters {sg13g2_and2_1 sg13g2_mux2_1}}
    default {set masters [list sg13g2_${function}_1]}
  }
  set inst [take_spare $masters $mean_x $mean_y]
  set master [[$inst getMaster] getName]
  switch -- $master {
    sg13g2_and2_1 {set pins {A B}; set output X}
    sg13g2_mux2_1 {
      if {$function eq "and2"} {set pins {A1 S}} else {set pins {A0 A1 S}}
      set output X
    }
    sg13g2_nand2_1 - sg13g2_nor2_1 {set pins {A B}; set output Y}
    sg13g2_inv_1 {set pins {A}; set output Y}
    sg13g2_a21oi_1 {set pins {A1 A2 B1}; set output Y}
  }
  foreach pin $pins net $inputs {
    connect $inst $pin $net
  }
  set net [odb::dbNet_create $block $name]
  connect $inst $output $net
  lassign [center $inst] gx gy
  lappend log [format "%-22s %-16s %-14s (%.1f, %.1f) um" $name $function [$inst getName] \
    [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
  return $net
}

# a term's nearest net, or a spare inverter on its complement where synthesis left only that
proc term_net {target x y} {
  set net [nearest_net $::eco_net($target) $x $y]
  if {$net ne ""} {
    return $net
  }
  set complement [nearest_net $::eco_net_complement($target) $x $y]
  if {$complement eq ""} {
    error "eco1.tcl: every net of term $target and of its complement is at the fanout limit"
  }
  return [gate inv [list $complement] eco1_${target} $x $y]
}

# a spare flip-flop becomes a register of the RTL, keeping its clock, reset and chain
set renamed [dict create]
proc take_flop {name anchor} {
  global renamed log
  lassign [center $anchor] x y
  set inst [take_spare sg13g2_sdfrbpq_1 $x $y]
  dict set renamed [$inst getName] $name
  lassign [center $inst] fx fy
  lappend log [format "%-22s %-16s %-14s (%.1f, %.1f) um" $name register [$inst getName] \
    [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy]]
  $inst rename $name
  return $inst
}

# register block
lassign [center $regs_anchor] rx ry
set keep0 [take_flop {u_regs.keep_isolated\[0\]$_DFFE_PP0P_} $regs_anchor]
set keep1 [take_flop {u_regs.keep_isolated\[1\]$_DFFE_PP0P_} $regs_anchor]
set request [term_net request $rx $ry]
set write [term_net write $rx $ry]
set page_n [gate nand2 [list [term_net page_low $rx $ry] [term_net page_high $rx $ry]] \
  eco1_page_n $rx $ry]
set word_n [gate nand2 [list [term_net word_high $rx $ry] [term_net word_low $rx $ry]] \
  eco1_word_n $rx $ry]
set hit [gate nor2 [list $page_n $word_n] eco1_keep_hit $rx $ry]
set access_n [gate nand2 [list $hit $request] eco1_access_n $rx $ry]
set access [gate inv [list $access_n] eco1_access $rx $ry]
set read [gate nor2 [list $access_n $write] eco1_read $rx $ry]
set write_enable [gate and2 [list $access $write] eco1_write_enable $rx $ry]

foreach bit {0 1} flop [list $keep0 $keep1] {
  lassign [center $flop] fx fy
  set q [[$flop findITerm Q] getNet]
  set data [term_net wdata_$bit $fx $fy]
  connect $flop D [gate mux2 [list $q $data $write_enable] eco1_keep_next_$bit $fx $fy]

  set ack [find_inst "u_regs.ack_rdata\\\[$bit\\\]\$_DFFE_PP_"]
  lassign [center $ack] ax ay
  set old [[$ack findITerm D] getNet]
  set term [gate a21oi [list $read $q $old] eco1_rdata_n_$bit $ax $ay]
  connect $ack D [gate inv [list $term] eco1_rdata_next_$bit $ax $ay]
}

set error_flop [find_inst {u_regs.ack_error$_DFFE_PP_}]
lassign [center $error_flop] ex ey
connect $error_flop D [gate and2 [list [[$error_flop findITerm D] getNet] $access_n] eco1_error_next $ex $ey]

# requantizer: sample in stage 1, copy as the first level leaves the look-ahead, gate the rule
lassign [center $requant_anchor] qx qy
set sampled [take_flop {u_requant.keep_sampled$_DFFE_PP0P_} $requant_anchor]
set held [take_flop {u_requant.keep_block$_DFFE_PP0P_} $requant_anchor]
set sampled_q [[$sampled findITerm Q] getNet]
set held_q [[$held findITerm Q] getNet]

set program [gate mux2 [list [[$keep0 findITerm Q] getNet] [[$keep1 findITerm Q] getNet] \
  [term_net program $qx $qy]] eco1_program_keep $qx $qy]
set first_in [gate and2 [list [pin_net {u_requant.s1_valid$_DFF_PP0_} Q] \
  [pin_net {u_requant.s1_tag\[8\]$_DFFE_PP0P_} Q]] eco1_first_in $qx $qy]
connect $sampled D [gate mux2 [list $sampled_q $program $first_in] eco1_sampled_next $qx $qy]

set first_out [gate and2 [list [pin_net {u_requant.s9_valid$_DFF_PP0_} D] \
  [pin_net {u_requant.ahead3\[61\]$_DFFE_PP0P_} Q]] eco1_first_out $qx $qy]
connect $held D [gate mux2 [list $held_q $sampled_q $first_out] eco1_held_next $qx $qy]

# The rule reads ahead3.one through the switch. The scan chain and the register's own hold path,
# the gates of the first two levels ahead of its D, keep the register's output.
set one [[$requant_anchor findITerm Q] getNet]
set hold_path {}
set level [list [[$requant_anchor findITerm D] getNet]]
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach net $level {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    lappend hold_path [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set level $next
}
set loads {}
foreach iterm [$one getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"
      && [[$iterm getInst] getName] ni $hold_path} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 0} {
  error "eco1.tcl: ahead3.one drives no gate of the rule"
}
set keep_n [gate inv [list $held_q] eco1_keep_n $qx $qy]
set one_kept [gate and2 [list $one $keep_n] eco1_one $qx $qy]
foreach iterm $loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $one_kept
}

# chain report with the new names
set chain_in [open $::env(SCRIPTED_START_CHAINS)]
set chain_out [open $::env(RESULTS_DIR)/scan_chains.tsv w]
while {[gets $chain_in line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 2]
  if {[dict exists $renamed $name]} {
    lset fields 2 [dict get $renamed $name]
  }
  puts $chain_out [join $fields "\t"]
}
close $chain_in
close $chain_out

# the nets that lost a pin lose their wires; those that only gained one keep theirs, and the
# changed nets are asked to keep below the held layers
foreach net [dict values $cut] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set low_nets {}
foreach net [dict values $touched] {
  set low 1
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      set low 0
    }
  }
  if {$low} {
    lappend low_nets [$net getName]
  }
}
set_net_routing -layers Metal2-Metal4 $low_nets
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

set out [open $::env(RESULTS_DIR)/eco1_used.txt w]
foreach inst $used {
  puts $out [string map {\\ {}} [$inst getName]]
}
close $out
set out [open $::env(RESULTS_DIR)/eco1_cells.txt w]
puts $out [join $log "\n"]
puts $out "nets routed anew: [lsort [dict keys $cut]]"
puts $out "nets with a new pin: [lsort [dict keys $touched]]"
close $out
puts [join $log "\n"]
puts "eco1: [llength $log] spare cells used, [dict size $cut] nets routed anew, [dict size $touched] changed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
