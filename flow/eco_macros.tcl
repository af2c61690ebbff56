# The srams come placed with the base revision's floorplan. Each must stand where the frozen
# outline puts it, and is locked there.
source $::env(LAYOUT_OUTLINE).tcl

set block [ord::get_db_block]
foreach key [lsort [array names ::outline macro,*]] {
  lassign $::outline($key) name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco_macros.tcl: no $master named $name for [lindex [split $key ,] 1]"
  }
  set box [$inst getBBox]
  set place [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if {abs([lindex $place 0] - $x) > 0.001 || abs([lindex $place 1] - $y) > 0.001 || [$inst getOrient] ne $orient} {
    error "eco_macros.tcl: $name stands at $place [$inst getOrient], the outline has $x $y $orient"
  }
  $inst setPlacementStatus LOCKED
  puts [format "%-36s %-4s %9.3f %9.3f kept" $name $orient $x $y]
}
