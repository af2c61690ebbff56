# The fill entries of fetch capture the DRAM read data through the saturation logic, whose
# input budget leaves about 3.3 ns at the slow corner. Placed by their fanout, they sat some
# 500 um from the pins in the reference banks' channel, and a unit-drive gate drove that wire
# (110 fF, 1.0 ns of slew). Each one goes to the gate that drives its data, under the pins, and
# its output, which has the whole cycle to the banks, takes the long wire.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_fetch.g_fill_entries*} [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "dram_capture: $moved fill-entry flip-flops moved to the gates that drive their data"
