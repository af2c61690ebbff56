# The grid comes with the base revision's floorplan. The new cells only join the supplies.
source [file dirname [info script]]/supplies.tcl

set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  if {$shapes == 0} {
    error "eco_pdn.tcl: $name has no grid"
  }
  puts "eco_pdn: $name keeps $shapes shapes of the base revision's grid"
}
