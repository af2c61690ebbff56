# a DEF and a netlist beside each stage's database, named after the stage, whose log the
# flow keeps as NAME.tmp.log until the stage ends
set stage_logs [glob -nocomplain -directory $::env(LOG_DIR) *.tmp.log]
if {[llength $stage_logs] != 1} {
  error "stage_files.tcl: no single running stage in $::env(LOG_DIR)"
}
set stage [file rootname [file rootname [file tail [lindex $stage_logs 0]]]]
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
