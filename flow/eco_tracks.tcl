# the tracks come with the base revision's floorplan
set grids [llength [[ord::get_db_block] getTrackGrids]]
if {$grids < 7} {
  error "eco_tracks.tcl: the start floorplan has $grids track grids"
}
puts "eco_tracks: $grids track grids taken from the base revision"
