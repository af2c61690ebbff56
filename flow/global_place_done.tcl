source [file dirname [info script]]/capture.tcl
if {[info exists ::env(LAYOUT_DRAM_CAPTURE)]} {
  source [file dirname [info script]]/dram_capture.tcl
}
source [file dirname [info script]]/scan_stitch.tcl
