# Decoupling cells first, widest first, in every gap of every row; the fill cells take what is
# left, which the decoupling cells' widths cannot fill alone.
set decap_masters [lmap name $decap_cells {$db findMaster $name}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set decaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  lappend spans [list [$row_box xMax] [$row_box xMax]]
  set x [$row_box xMin]
  foreach span $spans {
    lassign $span start end
    foreach master $decap_masters {
      while {$x + [$master getWidth] <= $start} {
        set inst [odb::dbInst_create $block $master "DECAP_${decaps}"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        incr decaps
      }
    }
    set x [expr {max($x, $end)}]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
