source [file dirname [info script]]/capture.tcl
source [file dirname [info script]]/scan_stitch.tcl
