source $::env(LAYOUT_OUTLINE).tcl

set block [ord::get_db_block]
foreach key [lsort [array names ::outline macro,*]] {
  lassign $::outline($key) name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "macros.tcl: no $master named $name for [lindex [split $key ,] 1]"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%-36s %-4s %9.3f %9.3f %9.3f %9.3f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
