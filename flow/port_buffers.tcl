# Input buffers at their pins, after global placement.
#
# Global placement puts each input's port buffer beside the logic that it feeds, up to a
# millimetre from the pin on the block's edge. The pin then carries the whole wire: in the speed
# grade's first layout up to 0.25 pF on the AHB-Lite write data, a 0.78 ns slew from the
# specification's driver at the slow corner, and a timing model whose lumped pin capacitance left
# the setup arcs of two such inputs up to 21 ps earlier than the layout's own timing.
#
# Each input buffer that stands more than LAYOUT_PORT_BUFFERS_AT_PINS um (Manhattan) from its pin
# moves to the row nearest the pin, at the core's edge, and takes the master
# LAYOUT_PORT_BUFFER_MASTER (default sg13g2_buf_4), so that it drives the wire itself and the pin
# sees one buffer's input. Detailed placement legalizes it; timing repair may buffer its wire.

set reach_um $::env(LAYOUT_PORT_BUFFERS_AT_PINS)
set master_name sg13g2_buf_4
if {[info exists ::env(LAYOUT_PORT_BUFFER_MASTER)]} {
  set master_name $::env(LAYOUT_PORT_BUFFER_MASTER)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  error "port_buffers: no master $master_name"
}
set core [$block getCoreArea]
set margin [expr {round(2.0 * $dbu)}]

set moved 0
set kept 0
set longest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  # a port with more than one load, or none that is a buffer, is left as it is
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [lindex $buffers 0]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] ix iy
  set distance [expr {double(abs($ix - $px) + abs($iy - $py)) / $dbu}]
  if {$distance <= $reach_um} {
    incr kept
    continue
  }
  set longest [expr {max($longest, $distance)}]
  set x [expr {min(max($px, [$core xMin] + $margin), [$core xMax] - $margin - [$master getWidth])}]
  set y [expr {min(max($py, [$core yMin] + $margin), [$core yMax] - $margin - [$master getHeight])}]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch $dont_touch
  incr moved
}
puts [format "port_buffers: %d input buffers moved to their pins as %s (up to %.1f um away), %d within %s um" \
  $moved $master_name $longest $kept $reach_um]
