# Hold repair on a routed database, timed with sign-off's extracted parasitics of that database.
# The flow repairs hold on global routes, and after detailed routing a few paths into the
# intermediate store missed by up to 0.11 ns at the fast corner. Decoupling cells and fill
# make room and come back afterwards; only the nets whose pins change are routed again.
read_db $::env(SCRIPTED_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(SCRIPTED_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} spef {slow_1p08V_125C fast_1p32V_m40C} {
  read_spef -corner $corner $::env(HOLD_ECO_PARASITICS)/$spef.spef
}
set_propagated_clock [all_clocks]
puts [format "hold_eco: worst hold %.3f ns, worst setup %.3f ns before" [worst_slack -min] [worst_slack -max]]

# room for the delay cells
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP_* [$inst getName]] || $master in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "hold_eco: $removed decoupling and fill cells removed"

# every other cell keeps its place
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental

# a net is routed again when its pins change, and with the region's setup repair also when a
# cell on it changes its master, since the pin shapes then move
set region_setup [info exists ::env(HOLD_ECO_REGION_SETUP)]
proc pins_of {net} {
  if {$::region_setup} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[[$iterm getInst] getMaster] getName]}]]
  }
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [pins_of $net]
}

# At 7.407 ns the flow's constraints put the region's setup margin on the clock pins of the
# requantizer's and the register block's own registers, so it covers the paths into the region
# and not the paths out of it, and a path from the requantizer to the VLC output stage kept
# 0.552 ns on sign-off's extraction against the reserve of 0.6 ns. For this repair the registers
# that paths out of the region end at get the region's margin, the tile's products and sums
# (HOLD_ECO_RELAXED_CELLS, whose wider margin the routed paths no longer need) get the general
# one and their own back afterwards, and setup is repaired on these parasitics; the cells that
# the repair resizes or adds may move in the legalization below.
set masters_before [dict create]
if {$region_setup} {
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set relaxed_pins [get_pins -of_objects [get_cells -filter "is_sequential == true" $::env(HOLD_ECO_RELAXED_CELLS)] \
    -filter "is_clock"]
  set_clock_uncertainty -setup $::env(HOLD_ECO_UNCERTAINTY) $relaxed_pins
  set region_cells [get_cells -filter "is_sequential == true" $::env(HOLD_ECO_REGION_SETUP)]
  set capture_pins {}
  foreach path [find_timing_paths -path_delay max -from $region_cells -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::env(HOLD_ECO_REGION_SLACK)] {
    set endpoint [get_property $path endpoint]
    # an output port has no register to move the margin to
    if {[catch {get_cells -of_objects $endpoint} cell] || [llength $cell] == 0} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend capture_pins $pin
    }
  }
  set capture_pins [lsort -unique $capture_pins]
  if {[llength $capture_pins] > 0} {
    set_clock_uncertainty -setup $::env(HOLD_ECO_REGION_UNCERTAINTY) $capture_pins
  }
  puts [format "hold_eco: %d registers after the region get its margin, worst setup %.3f ns" \
    [llength $capture_pins] [worst_slack -max]]
  repair_timing -setup -setup_margin 0
  puts [format "hold_eco: worst setup %.3f ns after the region's setup repair" [worst_slack -max]]
  set_clock_uncertainty -setup $::env(HOLD_ECO_RELAXED_UNCERTAINTY) $relaxed_pins
}

# The skew limit over every clk sink holds with sign-off's 5% derates each way. In the speed grade
# the spare islands' clock copies and the matrix store's advanced clock pin came up to 0.2 ns before
# the registers, and one leaf of the requantizer 0.1 ns after them, on sign-off's extraction. Clock
# pins reached before HOLD_ECO_CLOCK_FLOOR at the slow corner get a buffer in front, one for each
# clock net and at most two deep, and a leaf buffer or island copy that reaches a pin after
# HOLD_ECO_CLOCK_CEILING takes the strongest buffer of the library and may move to fit. Arrivals
# here carry the late derate.
if {[info exists ::env(HOLD_ECO_CLOCK_FLOOR)]} {
  for {set round 1} {$round <= 2} {incr round} {
    set early_pins [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[get_property $pin arrival_max_rise] < $::env(HOLD_ECO_CLOCK_FLOOR)} {
        dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net pins} $early_pins {
      # spare flip-flops are held from repair, so they are let go for the insertion alone
      set spares {}
      foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend spares $inst
        }
      }
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name early_clock_buffer \
        -net_name early_clock_net]
      foreach inst $spares {
        $inst setDoNotTouch 1
      }
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      foreach iterm [[$block findInst $buffer_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
    puts [format "hold_eco: round %d, %d clock nets with pins before %.3f ns get a buffer, worst setup %.3f ns" \
      $round [dict size $early_pins] $::env(HOLD_ECO_CLOCK_FLOOR) [worst_slack -max]]
  }
}
if {[info exists ::env(HOLD_ECO_CLOCK_CEILING)]} {
  set strongest [$db findMaster sg13g2_buf_16]
  set upsized {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin arrival_max_rise] <= $::env(HOLD_ECO_CLOCK_CEILING)} {
      continue
    }
    set sink [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getMaster] ne $strongest
        && [lsearch -exact $upsized [$inst getName]] < 0} {
      set held_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      $inst swapMaster $strongest
      $inst setDoNotTouch $held_inst
      lappend upsized [$inst getName]
    }
  }
  puts [format "hold_eco: %d leaf buffers upsized for clock pins after %.3f ns: %s" [llength $upsized] \
    $::env(HOLD_ECO_CLOCK_CEILING) $upsized]
}

set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {$region_setup && (![dict exists $masters_before $name] || \
        [dict get $masters_before $name] ne [[$inst getMaster] getName])} {
      continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

# At 7.407 ns the matrix store's read has no room beyond its clock offset, and the offset that
# the tree's stage aims at comes out smaller on sign-off's extraction. Capture registers with less
# than 0.1 ns of setup there get their clock a buffer later, on a buffer of their own for each
# clock net; they are early in the tree, so the skew over every sink does not grow.
if {[info exists ::env(HOLD_ECO_LATE_CAPTURE)]} {
  set late_pins [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1 \
      -to [get_pins $::env(HOLD_ECO_LATE_CAPTURE)/D]] {
    set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set clock_pin [get_pins $cell/CLK]
    dict lappend late_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  set moved 0
  dict for {net pins} $late_pins {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -buffer_name late_capture_buffer \
      -net_name late_capture_net]
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    foreach iterm [[$block findInst $buffer_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr moved [llength $pins]
  }
  puts [format "hold_eco: %d capture registers on %d later clock buffers, worst setup %.3f ns" $moved \
    [dict size $late_pins] [worst_slack -max]]
}

# At 7.407 ns the routed wires of a few long nets passed the capacitance limit on sign-off's
# extraction (a reference bank's capture register drove 316 fF against 300 fF), so the speed
# grade repairs slew and load on these parasitics first.
if {[info exists ::env(HOLD_ECO_REPAIR_DESIGN)]} {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -skip_cell_moves
puts [format "hold_eco: worst hold %.3f ns, worst setup %.3f ns after, on the parasitics read" [worst_slack -min] [worst_slack -max]]
detailed_placement -max_displacement {60 20}
foreach item $held {
  lassign $item inst status
  if {[$inst isValid]} {
    $inst setPlacementStatus $status
  }
}
check_placement

# nets that are new or whose pins changed
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pins_of $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "hold_eco: $touched nets rerouted"

source [file dirname [info script]]/decaps.tcl
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/hold_eco_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/hold_eco_antennas.log

file copy -force $::env(SCRIPTED_START_CHAINS) $::env(RESULTS_DIR)/scan_chains.tsv
write_db $::env(RESULTS_DIR)/6_1_fill.odb
