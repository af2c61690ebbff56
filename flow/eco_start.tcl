# The final revision starts from the base revision's routed database. Its outline, rows,
# tracks, pins, grid and sram places stay; every standard cell and every signal wire goes,
# and the floorplan stage reads what is left in place of an outline of its own.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}

# sram pins leave their signal nets, and only the ports' nets stay, without wires
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
    }
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net setDoNotTouch 0
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set macros [llength [$block getInsts]]
set rows [llength [$block getRows]]
set shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_start.tcl: the base database has no $name net"
  }
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
}
puts [format "eco_start: %d cells and %d nets removed; %d srams, %d rows, %d ports and %d supply shapes kept" \
  $removed $nets $macros $rows [llength [$block getBTerms]] $shapes]
write_def $::env(ECO_START_DEF)
