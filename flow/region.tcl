source $::env(LAYOUT_OUTLINE).tcl

# Global placement keeps the cells of the requantizer's units inside the region. In the
# base revision a partial blockage holds the density there at 45% to leave room for the
# final revision.
set block [ord::get_db_block]
lassign $::outline(region) x1 y1 x2 y2

set region [odb::dbRegion_create $block requantizer]
odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
  [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
set group [odb::dbGroup_create $region requantizer]

# the floorplan's repair may have taken out a few of the listed buffers
set members 0
set missing 0
set members_file [open $::env(LAYOUT_OUTLINE)_region.txt]
while {[gets $members_file name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  $group addInst $inst
  incr members
}
close $members_file
if {$missing > 0.1 * ($members + $missing)} {
  error "region.tcl: $missing of the listed cells are not in the design"
}

if {$::outline(region_density) > 0} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::outline(region_density)
}
puts [format "region: %d cells (%d gone) in %.1f %.1f %.1f %.1f, blockage density %d%%" \
  $members $missing $x1 $y1 $x2 $y2 $::outline(region_density)]
