# the worst setup paths between two sets of pins, at one corner, on a routed DEF with
# sign-off's parasitics, with each stage's load and slew
set corner $::env(PATH_REPORT_CORNER)
set platform $::env(PATH_REPORT_PLATFORM)
foreach lib [concat [list $platform/lib/sg13g2_stdcell_$corner.lib] $::env(PATH_REPORT_SRAM_LIBS)] {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(PATH_REPORT_SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PATH_REPORT_DEF)
read_spef $::env(PATH_REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_REPORT_SDC)
set_propagated_clock [all_clocks]

set from [get_ports -quiet $::env(PATH_REPORT_FROM)]
if {[llength $from] == 0} {
  set from [get_cells -quiet $::env(PATH_REPORT_FROM)]
}
set to [get_cells -quiet $::env(PATH_REPORT_TO)]
if {[llength $from] == 0 || [llength $to] == 0} {
  puts "FAIL path_report.tcl: nothing matches $::env(PATH_REPORT_FROM) or $::env(PATH_REPORT_TO)"
  exit 1
}
report_checks -path_delay max -from $from -to [get_pins -of_objects $to -filter "direction == input"] \
  -group_path_count 3 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3 \
  -format [expr {[info exists ::env(PATH_REPORT_CLOCKS)] ? "full_clock_expanded" : "full"}]
