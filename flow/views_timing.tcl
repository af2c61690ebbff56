# the timing model of one corner, in a session that holds that corner alone, because a model
# written with several corners loaded takes the slow clock-to-output at every corner
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
if {[info exists ::env(VIEWS_TIMER_SETTINGS)]} {
  source $::env(VIEWS_TIMER_SETTINGS)
}

# the constraints come without set_driving_cell, which would count the driver of the clock
# port into every arc
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name humpback_tr $::env(VIEWS_MODEL)
