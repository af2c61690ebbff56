# The base revision's floorplan DEF brings the supply pins and the grid only onto nets and
# ports that exist, so both are made here first.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
  $port setSpecial
}

source [file dirname [info script]]/scan_insert.tcl
