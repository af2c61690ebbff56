# the requantizer region and its partial blockage steer global placement only. The
# legalizer takes the blockage as a hard one for the region's own cells, and as a fence
# the region would push every later repair buffer out of it, so both go once global
# placement has spread the cells.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
