# Slew and load of the detailed routes. The router can take a net the long way round an sram that
# its global route crossed: in the base revision an a22oi_1 whose global route gave 1.03 ns of slew
# drove 1.5 mm of Metal4 and Metal5 and reached 3.0 ns on sign-off's extraction, against 2.5 ns.
# With LAYOUT_ROUTE_REPAIR set, the routed wires are extracted, slew and load are repaired 20% under
# the limits, and only the nets whose pins change are routed again.
if {[info exists ::env(LAYOUT_ROUTE_REPAIR)]} {
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/route_repair.spef
  write_spef $spef
  read_spef $spef
  report_check_types -max_slew -max_capacitance -violators

  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  source [file dirname [info script]]/global_route.tcl
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement -max_displacement {60 20}
  check_placement

  # nets that are new, whose pins changed, or that touch a resized cell
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed && [$net getSigType] eq "SIGNAL"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $masters_before [$inst getName]]
            && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "route_repair: $touched nets routed again"
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/route_repair_drc.rpt
  file delete $spef
}

source [file dirname [info script]]/stage_files.tcl
