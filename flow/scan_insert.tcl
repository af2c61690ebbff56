# Every flip-flop becomes its scan twin here, before the grid is built, because the swap
# crashes on a database that has a grid. Scan data inputs stay open until the chains are
# stitched after global placement.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_insert.tcl: no net scan_en"
}

set swapped [dict create]
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[$master isSequential] && [$master isCore] && ![string match sg13g2_sdf* $master_name]
        && ![string match sg13g2_dl* $master_name] && ![string match *gcp* $master_name]} {
      error "scan_insert.tcl: no scan twin for $master_name ([$inst getName])"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $scan_enable

  dict incr swapped $master_name
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
}

set um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
dict for {master_name count} $swapped {
  puts [format "scan_insert: %6d %s -> %s" $count $master_name [dict get $scan_twins $master_name]]
}
puts [format "scan_insert: flip-flop area %.1f -> %.1f um2 (+%.1f)" \
  [expr {$area_before * $um2}] [expr {$area_after * $um2}] [expr {($area_after - $area_before) * $um2}]]
