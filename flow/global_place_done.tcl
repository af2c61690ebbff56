source [file dirname [info script]]/capture.tcl
if {[info exists ::env(LAYOUT_DRAM_CAPTURE)]} {
  source [file dirname [info script]]/dram_capture.tcl
}
source [file dirname [info script]]/scan_stitch.tcl

# Timing repair at 7.407 ns removed the buffers of three DRAM inputs and drove their logic from
# the port, which sign-off's port check fails. The port buffers are held from then on.
if {[info exists ::env(LAYOUT_KEEP_PORT_BUFFERS)]} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  puts "global_place_done: $held port buffers held from repair"
}

# the speed grade's input buffers at their pins (flow/port_buffers.tcl)
if {[info exists ::env(LAYOUT_PORT_BUFFERS_AT_PINS)]} {
  source [file dirname [info script]]/port_buffers.tcl
}
