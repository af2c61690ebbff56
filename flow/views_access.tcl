# The chip's view of the abstract: the block alone in a die with a 40.32 um margin (a whole
# number of the 0.48 and 0.42 um pitches), a port on the die's edge facing each signal pin, on
# the pin's layer and across from it, and every such net routed in detail. The abstract's
# obstructions cover Metal1 to Metal5 up to the block's edge, so a pin is reached only where the
# router may enter it from outside. The result file is written only once routing has ended.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_ACCESS_LEF)

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster humpback_tr]
if {$master eq "NULL"} {
  error "views_access.tcl: $::env(VIEWS_ACCESS_LEF) has no macro humpback_tr"
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip access_top]
set units [$tech getDbUnitsPerMicron]
set margin [expr {round(40.32 * $units)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]

set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus "FIRM"

# a port 2 um deep on the die's edge, as wide as the pin, on the pin's layer
set depth [expr {2 * $units}]
set nets 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  # the nearest of the die's edges
  set gaps [list [list west $x1] [list east [expr {$width - $x2}]] [list south $y1] \
    [list north [expr {$height - $y2}]]]
  switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
    west { odb::dbBox_create $bpin $layer 0 $y1 $depth $y2 }
    east { odb::dbBox_create $bpin $layer [expr {$width - $depth}] $y1 $width $y2 }
    south { odb::dbBox_create $bpin $layer $x1 0 $x2 $depth }
    north { odb::dbBox_create $bpin $layer $x1 [expr {$height - $depth}] $x2 $height }
  }
  $bpin setPlacementStatus "FIRM"
  incr nets
}
puts "views_access.tcl: $nets signal nets, tracks of [file tail $::env(VIEWS_ACCESS_TRACKS)]"

source $::env(VIEWS_ACCESS_TRACKS)
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $::env(VIEWS_ACCESS_DRC) -droute_end_iter 20

set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set out [open $::env(VIEWS_ACCESS_RESULT) w]
puts $out "nets\t$nets"
puts $out "unrouted\t$unrouted"
close $out
