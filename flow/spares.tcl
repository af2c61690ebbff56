# Spare-cell islands on the final revision's routed database. Every cell of it stays where it
# is; the islands take free row space, their flip-flops join the clk tree, the core reset, scan
# enable and a scan chain, and fill is redone around them with decoupling cells first.
read_db $::env(SCRIPTED_START_ODB)
source $::env(LAYOUT_OUTLINE).tcl
set db [ord::get_db]
set block [ord::get_db_block]

# island contents, with one tie-low cell for every eight tied pins
set island_cells {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_xor2_1 sg13g2_and2_1 sg13g2_buf_4
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# grid: one pitch in the requantizer region, where regs and requant sit, a coarser one elsewhere
set region_pitch {118.08 106.07}
set core_pitch {256.08 227.43}
set macro_margin 50.0

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# a clock net's port, and whether a clock gate lies on the way
proc clock_source {net} {
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set gated 1
    } else {
      set clock_pin [lindex [signal_iterms $inst INPUT] 0]
    }
    set net [$clock_pin getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# the final revision's chains
set chain_of [dict create]
set chain_rows {}
set chain_file [open $::env(SCRIPTED_START_CHAINS)]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position instance clock
  lappend chain_rows [list $chain $instance $clock]
  dict set chain_of $instance $chain
}
close $chain_file

# flip-flops on the free clk tree, which may lend their clock, reset and scan enable
set anchors {}
set domain_anchors {}
set source_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if {![dict exists $source_of $name]} {
    dict set source_of $name [clock_source $clock_net]
  }
  if {[dict get $source_of $name] eq {clk 0}} {
    lappend anchors [concat [center $inst] [list $inst]]
  }
  if {[lindex [dict get $source_of $name] 0] eq "clk"} {
    lappend domain_anchors [concat [center $inst] [list $inst]]
  }
}
puts "spares: [llength $anchors] flip-flops on the free clk tree"

# the router follows the edits from here on
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental

# 1.0's cells are fixed, and fill goes
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

# island sites
set core [$block getCoreArea]
lassign $::outline(region) rx1 ry1 rx2 ry2
set region [list [um $rx1] [um $ry1] [um $rx2] [um $ry2]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [um $macro_margin]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc grid {box pitch} {
  lassign $box x1 y1 x2 y2
  lassign $pitch px py
  set px [um $px]
  set py [um $py]
  set columns [expr {max(1, int(($x2 - $x1) / $px))}]
  set rows [expr {max(1, int(($y2 - $y1) / $py))}]
  set x0 [expr {$x1 + (($x2 - $x1) - ($columns - 1) * $px) / 2}]
  set y0 [expr {$y1 + (($y2 - $y1) - ($rows - 1) * $py) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {int($x0 + $column * $px)}] [expr {int($y0 + $row * $py)}]]
    }
  }
  return $points
}

set sites {}
foreach point [grid $region $region_pitch] {
  lappend sites [concat $point region]
}
foreach point [grid [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $core_pitch] {
  lassign $point x y
  if {[inside $x $y $region]} {
    continue
  }
  set clear 1
  foreach box $keepouts {
    if {[inside $x $y $box]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend sites [concat $point core]
  }
}
puts "spares: [llength $sites] islands"

# nearest anchors, and a net of theirs with room that a tie cell does not drive
proc nearest_anchors {x y count {kind anchors}} {
  upvar #0 $kind anchors
  set keyed [lmap anchor $anchors {
    lassign $anchor ax ay inst
    list [expr {abs($ax - $x) + abs($ay - $y)}] $inst
  }]
  return [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

set added [dict create]
proc net_with_room {candidates pin extra} {
  global added
  foreach inst $candidates {
    set net [[$inst findITerm $pin] getNet]
    set name [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set before [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    if {[load_count $net] + $before + $extra <= 8} {
      dict set added $name [expr {$before + $extra}]
      return $net
    }
  }
  error "spares.tcl: no $pin net with room near [[lindex $candidates 0] getName]"
}

# The net that feeds a copy of a leaf buffer: the leaf's parent, or with SPARES_COPY_FROM_LEAF the
# leaf itself, so that the copy sits a level below the leaves. In the speed grade a copy on a parent
# 330 um away came 0.3 ns after every register, and one on an upper net 0.3 ns before.
proc copy_source {leaf_driver} {
  if {[info exists ::env(SPARES_COPY_FROM_LEAF)]} {
    return [[lindex [signal_iterms $leaf_driver OUTPUT] 0] getNet]
  }
  return [[lindex [signal_iterms $leaf_driver INPUT] 0] getNet]
}

# Where a copy of a leaf buffer stands: at the island, or with SPARES_COPY_AT_LEAF beside the leaf
# buffer that feeds it, so that the copy drives the wire to the island and the leaf sees a stub. In
# the speed grade's run t06 a copy at its island, 0.474 ns behind a leaf that drove 0.311 pF, made
# its spare flip-flops the latest sinks by 0.44 ns.
proc copy_location {leaf_driver x y} {
  if {[info exists ::env(SPARES_COPY_AT_LEAF)]} {
    return [center $leaf_driver]
  }
  return [list $x $y]
}

# A leaf of the tree with room takes the flip-flops. Where the leaves nearby are full, a copy
# of a leaf's buffer on the same parent net drives the island alone.
proc clock_net_for {candidates extra name} {
  global added block touched spare_insts
  foreach inst $candidates {
    set net [[$inst findITerm CLK] getNet]
    set before [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
    if {[load_count $net] + $before + $extra <= 8} {
      dict set added [$net getName] [expr {$before + $extra}]
      return $net
    }
  }
  foreach inst $candidates {
    set leaf_driver [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    set input [lindex [signal_iterms $leaf_driver INPUT] 0]
    set parent [copy_source $leaf_driver]
    set before [expr {[dict exists $added [$parent getName]] ? [dict get $added [$parent getName]] : 0}]
    if {[load_count $parent] + $before + 1 > 8} {
      continue
    }
    dict set added [$parent getName] [expr {$before + 1}]
    dict set touched [$parent getName] $parent
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    lassign [center $inst] x y
    lassign [copy_location $leaf_driver $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend spare_insts $buffer
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm [[$input getMTerm] getName]] connect $parent
    [lindex [signal_iterms $buffer OUTPUT] 0] connect $net
    dict set added [$net getName] $extra
    return $net
  }
  error "spares.tcl: no clock net with room near [[lindex $candidates 0] getName]"
}

# A copy of the nearest leaf buffer whose parent net has room, placed at the island, for when
# the leaves and parents of the nearest flip-flops are full. Leaves of clock gates count too, so
# that the parent's wire grows little: a parent that fed three far islands made its own
# flip-flops 0.77 ns late.
proc clock_copy_near {x y count name} {
  global added block touched spare_insts anchors
  set drivers [dict create]
  foreach anchor $anchors {
    set leaf_driver [[net_driver [[[lindex $anchor 2] findITerm CLK] getNet]] getInst]
    dict set drivers [$leaf_driver getName] $leaf_driver
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [string match u_tile_clock_gate* [$inst getName]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set keyed [lmap leaf_driver [dict values $drivers] {
    lassign [center $leaf_driver] dx dy
    list [expr {abs($dx - $x) + abs($dy - $y)}] $leaf_driver
  }]
  foreach item [lsort -integer -index 0 $keyed] {
    set leaf_driver [lindex $item 1]
    set input [lindex [signal_iterms $leaf_driver INPUT] 0]
    set parent [copy_source $leaf_driver]
    set before [expr {[dict exists $added [$parent getName]] ? [dict get $added [$parent getName]] : 0}]
    if {[load_count $parent] + $before + 1 > 8} {
      continue
    }
    dict set added [$parent getName] [expr {$before + 1}]
    dict set touched [$parent getName] $parent
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    lassign [copy_location $leaf_driver $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend spare_insts $buffer
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm [[$input getMTerm] getName]] connect $parent
    [lindex [signal_iterms $buffer OUTPUT] 0] connect $net
    dict set added [$net getName] $count
    return $net
  }
  error "spares.tcl: no parent net of the clk tree has room for $name"
}

# islands: cells placed in a row from the site, then legalized
set touched [dict create]
set inserted [dict create]
set per_chain [dict create]
set spare_insts {}
set island_clocks {}
set island 0
foreach site $sites {
  lassign $site x y kind
  set name_prefix "spare_${island}"
  set offset 0
  set flops {}
  set tied {}
  set cell_index 0
  foreach master_name $island_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${name_prefix}_${cell_index}"]
    incr cell_index
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    lappend spare_insts $inst
    if {$master_name eq "sg13g2_sdfrbpq_1"} {
      lappend flops $inst
      lappend tied [$inst findITerm D]
    } else {
      foreach iterm [signal_iterms $inst INPUT] {
        lappend tied $iterm
      }
    }
  }

  # ties
  set tie_index 0
  for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "${name_prefix}_tie_${tie_index}"]
    $tie setLocation [expr {$x + $offset}] $y
    $tie setPlacementStatus PLACED
    incr offset [$tie_master getWidth]
    lappend spare_insts $tie
    set net [odb::dbNet_create $block "${name_prefix}_tie_lo_${tie_index}"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }

  # clock, reset and scan enable from anchors nearby
  set near [nearest_anchors [expr {$x + $offset / 2}] $y 40]
  set flop_count [llength $flops]
  # Behind clock gates few flip-flops stay on the free tree, and the leaves, resets and scan
  # enables of the 40 nearest can all be full or far (SPARES_CLOCK_REACH bounds the leaf's
  # distance). A copy of a leaf's buffer at the island then drives the spares, and reset and
  # scan enable come from gated flip-flops of the domain.
  set clock_candidates $near
  if {[info exists ::env(SPARES_CLOCK_REACH)]} {
    set reach [um $::env(SPARES_CLOCK_REACH)]
    set clock_candidates [lmap inst $near {
      lassign [center $inst] ax ay
      expr {abs($ax - $x - $offset / 2) + abs($ay - $y) <= $reach ? $inst : [continue]}
    }]
  }
  if {[llength $clock_candidates] == 0
      || [catch {clock_net_for $clock_candidates $flop_count "${name_prefix}_clock"} clock_net]} {
    set clock_net [clock_copy_near [expr {$x + $offset / 2}] $y $flop_count "${name_prefix}_clock"]
  }
  # where the 40 nearest of the domain are full too, as at 7.407 ns, the 400 nearest are tried
  if {[catch {net_with_room $near RESET_B $flop_count} reset_net]
      && [catch {net_with_room [nearest_anchors [expr {$x + $offset / 2}] $y 40 domain_anchors] RESET_B $flop_count} reset_net]} {
    set reset_net [net_with_room [nearest_anchors [expr {$x + $offset / 2}] $y 400 domain_anchors] RESET_B $flop_count]
  }
  if {[catch {net_with_room $near SCE $flop_count} enable_net]
      && [catch {net_with_room [nearest_anchors [expr {$x + $offset / 2}] $y 40 domain_anchors] SCE $flop_count} enable_net]} {
    set enable_net [net_with_room [nearest_anchors [expr {$x + $offset / 2}] $y 400 domain_anchors] SCE $flop_count]
  }
  foreach net [list $clock_net $reset_net $enable_net] {
    dict set touched [$net getName] $net
  }
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $enable_net
  }
  lappend island_clocks [list $clock_net $flops [expr {$x + $offset / 2}] $y]

  # chain link: the nearest flip-flop of the chain that has taken fewest spares among the 300
# nearest, whose scan input the spares then feed
  set best ""
  foreach inst [nearest_anchors [expr {$x + $offset / 2}] $y 300] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || [dict exists $inserted $name]} {
      continue
    }
    set chain [dict get $chain_of $name]
    set taken [expr {[dict exists $per_chain $chain] ? [dict get $per_chain $chain] : 0}]
    if {$best eq "" || $taken < [lindex $best 1]} {
      set best [list $inst $taken $chain]
    }
  }
  if {$best eq ""} {
    error "spares.tcl: island $island found no chain link"
  }
  lassign $best successor taken chain
  dict set per_chain $chain [expr {$taken + $flop_count}]
  dict set inserted [$successor getName] [lmap flop $flops {$flop getName}]
  set scan_input [$successor findITerm SCD]
  set previous [$scan_input getNet]
  dict set touched [$previous getName] $previous
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [odb::dbNet_create $block "[$flop getName]_q"]
    [$flop findITerm Q] connect $previous
    dict set touched [$previous getName] $previous
  }
  $scan_input disconnect
  $scan_input connect $previous
  incr island
}

# legalize the islands alone
detailed_placement -max_displacement {60 20}

if {[info exists ::env(SPARES_HOLD_REPAIR)] || [info exists ::env(SPARES_CLOCK_BALANCE)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_sdc $::env(SCRIPTED_START_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

# The islands' clock sources are chosen by distance and room alone. In the low-power revision
# their copies, fed from a leaf's parent and driving two flip-flops, came up to 0.19 ns before
# every register, and in the speed grade one copy 0.24 ns after them (sign-off's extraction,
# slow corner). With SPARES_CLOCK_BALANCE an island whose arrival lies outside the registers'
# spread takes, among the clock nets within SPARES_CLOCK_BALANCE um that have room, the source
# that brings its flip-flops nearest the registers' median arrival. Arrivals are placement
# estimates at the slow corner, the same for the islands and the registers.
if {[info exists ::env(SPARES_CLOCK_BALANCE)]} {
  estimate_parasitics -placement
  set register_arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_arrivals [lsort -real $register_arrivals]
  set earliest [lindex $register_arrivals 0]
  set latest [lindex $register_arrivals end]
  set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
  puts [format "spares: registers' clock arrives %.3f to %.3f ns, median %.3f ns (placement estimate)" \
    $earliest $latest $median]

  # clock nets driven by a buffer of the tree, not by another island's copy, with their drivers
  set balance_reach [um $::env(SPARES_CLOCK_BALANCE)]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]
        || [lsearch -exact $spare_insts [$driver getInst]] >= 0} {
      continue
    }
    lappend clock_nets [list $net [$driver getInst]]
  }

  set moved 0
  foreach item $island_clocks {
    lassign $item island_net flops ix iy
    set sink [[lindex $flops 0] findITerm CLK]
    set sink_pin [get_pins [[lindex $flops 0] getName]/CLK]
    set arrival [get_property $sink_pin arrival_max_rise]
    if {$arrival >= $earliest && $arrival <= $latest} {
      continue
    }

    # A copy moves its input and may move to the island; flip-flops on a leaf of the tree move
    # themselves. The copy is tried where it stands and at the island's centre.
    set copy [[net_driver $island_net] getInst]
    set places [list [list $ix $iy]]
    if {[lsearch -exact $spare_insts $copy] >= 0} {
      set movers [list [lindex [signal_iterms $copy INPUT] 0]]
      set box [$copy getBBox]
      set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
      set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
      set places [list [center $copy] [list $ix $iy]]
    } else {
      set copy ""
      set movers [lmap flop $flops {$flop findITerm CLK}]
    }
    set source [[lindex $movers 0] getNet]
    set best [list $source [expr {abs($arrival - $median)}] [lindex $places 0]]
    foreach place $places {
      lassign $place px py
      if {$copy ne ""} {
        $copy setLocation [expr {$px - $half_width}] [expr {$py - $half_height}]
      }
      foreach candidate $clock_nets {
        lassign $candidate net driver
        if {$net eq $island_net} {
          continue
        }
        lassign [center $driver] dx dy
        if {abs($dx - $px) + abs($dy - $py) > $balance_reach} {
          continue
        }
        if {$net ne $source && [load_count $net] + [llength $movers] > 8} {
          continue
        }
        foreach mover $movers {
          $mover disconnect
          $mover connect $net
        }
        set trial [get_property $sink_pin arrival_max_rise]
        if {abs($trial - $median) < [lindex $best 1]} {
          set best [list $net [expr {abs($trial - $median)}] $place]
        }
      }
    }
    lassign $best net distance place
    foreach mover $movers {
      $mover disconnect
      $mover connect $net
    }
    if {$copy ne ""} {
      lassign $place px py
      $copy setLocation [expr {$px - $half_width}] [expr {$py - $half_height}]
    }
    if {$net ne $source || $place ne [lindex $places 0]} {
      dict set touched [$source getName] $source
      dict set touched [$net getName] $net
      incr moved
    }
    puts [format "spares: island on %s arrived at %.3f ns, now %.3f ns from %s" [$island_net getName] $arrival \
      [get_property $sink_pin arrival_max_rise] [$net getName]]
  }
  puts "spares: $moved island clocks moved to another source or place"
  detailed_placement -max_displacement {60 20}
}

# Hold on the chain links, to the margin of the flow's own repair, which the spares never see.
# Delay cells go only in front of the links' scan inputs, so no other net changes.
if {[info exists ::env(SPARES_HOLD_REPAIR)]} {

  # Timed on the start database's global routes, which follow the clock tree's detours. On the
  # final revision, placement estimates gave its worst link 0.12 ns of hold where extraction finds 0.03.
  estimate_parasitics -global_routing

  # scan inputs of the spares and their successors, with a stem for delay cell names
  set links {}
  dict for {successor spares} $inserted {
    foreach spare $spares {
      lappend links [list $spare hold_${spare}]
    }
    lappend links [list $successor hold_[lindex $spares end]_q]
  }

  # the islands keep their places, and only the delay cells are legalized
  foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
  }

  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set hold_master sg13g2_dlygate4sd1_1
  set hold_limit 4
  set hold_insts {}
  set repaired 0
  set worst_before Inf
  foreach link $links {
    lassign $link name stem
    set pin [get_pins $name/SCD]
    set slack [get_property $pin slack_min]
    set worst_before [expr {min($worst_before, $slack)}]
    if {$slack >= $hold_margin} {
      continue
    }
    incr repaired
    set count 0
    while {$slack < $hold_margin && $count < $hold_limit} {
      set buffer [insert_buffer -buffer_cell $hold_master -load_pins $pin \
        -buffer_name $stem -net_name ${stem}_net]
      set inst [$block findInst [get_full_name $buffer]]
      lappend hold_insts $inst
      foreach term {A X} {
        set net [[$inst findITerm $term] getNet]
        dict set touched [$net getName] $net
      }
      incr count
      set slack [get_property $pin slack_min]
    }
    if {$slack < $hold_margin} {
      puts [format "spares: warning: hold at %s/SCD is %.3f ns after %d delay cells" $name $slack $count]
    }
  }

  # delay cells legalized like the islands, then held like them
  detailed_placement -max_displacement {60 20}
  foreach inst $hold_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }

  estimate_parasitics -global_routing
  set worst_after Inf
  foreach link $links {
    set worst_after [expr {min($worst_after, [get_property [get_pins [lindex $link 0]/SCD] slack_min])}]
  }
  puts [format "spares: hold on %d links, %d repaired with %d delay cells; worst link hold %.3f ns before, %.3f ns after" \
    [llength $links] $repaired [llength $hold_insts] $worst_before $worst_after]
}

foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
check_placement

source [file dirname [info script]]/decaps.tcl

# the changed nets and the new ones are routed; other wires stay
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log

# chain report with the spares ahead of their successors
set chain_out [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_out "chain\tposition\tinstance\tclock"
set positions [dict create]
foreach row $chain_rows {
  lassign $row chain instance clock
  set position [expr {[dict exists $positions $chain] ? [dict get $positions $chain] : 0}]
  if {[dict exists $inserted $instance]} {
    foreach spare [dict get $inserted $instance] {
      puts $chain_out "$chain\t$position\t$spare\tclk"
      incr position
    }
  }
  if {$clock eq "lockup"} {
    puts $chain_out "$chain\t-\t$instance\t$clock"
  } else {
    puts $chain_out "$chain\t$position\t$instance\t$clock"
    incr position
  }
  dict set positions $chain $position
}
close $chain_out

puts [format "spares: %d islands, %d cells, %d decoupling cells; spares by chain %s" \
  $island [llength $spare_insts] $decaps $per_chain]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
