# the register whose clock arrival lies nearest the mean at all three corners, from which the
# standalone constraints count the port budgets
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DATABASE)
foreach corner $corners spef $::env(VIEWS_SPEFS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(VIEWS_SIGNOFF_SDC)
set_propagated_clock [all_clocks]

# rising edge at the pin, midway between early and late, in ns
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views_reference.tcl: no rising $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set out [open $::env(VIEWS_REFERENCE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  set row [list $name [get_full_name $pin]]
  foreach corner $corners {
    lappend row $corner [format %.4f [latency $pin $name $corner]] [format %.4f [mean_clock_arrival $name $corner]]
  }
  puts $out [join $row \t]
}
close $out
