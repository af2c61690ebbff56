# the rows come cut around the srams' halos with the base revision's floorplan
set block [ord::get_db_block]
set rows [llength [$block getRows]]
if {$rows == 0} {
  error "eco_rows.tcl: the start floorplan has no rows"
}
puts "eco_rows: $rows rows taken from the base revision"
