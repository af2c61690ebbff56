# slack of the paths that ECO 1 changes, at one corner, on a routed DEF with sign-off's parasitics
set corner $::env(ECO_SLACK_CORNER)
set platform $::env(ECO_SLACK_PLATFORM)
foreach lib [concat [list $platform/lib/sg13g2_stdcell_$corner.lib] $::env(ECO_SLACK_SRAM_LIBS)] {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ECO_SLACK_SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SLACK_DEF)
read_spef $::env(ECO_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/humpback_tr.func.sdc
set_propagated_clock [all_clocks]

proc worst {kind pins} {
  set found [get_pins -quiet $pins]
  if {[llength $found] == 0} {
    return "-"
  }
  set paths [find_timing_paths -path_delay $kind -through $found -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set groups {
  "isolated-level decision" {u_requant.ahead3\[0\]$_DFFE_PP0P_/Q}
  "look-ahead leave (s9_valid D)" {u_requant.s9_valid$_DFF_PP0_/D}
  "read data bit 0 (D)" {u_regs.ack_rdata\[0\]$_DFFE_PP_/D}
  "read data bit 1 (D)" {u_regs.ack_rdata\[1\]$_DFFE_PP_/D}
  "error flag (D)" {u_regs.ack_error$_DFFE_PP_/D}
  "keep_isolated[0] (D)" {u_regs.keep_isolated\[0\]$_DFFE_PP0P_/D}
  "keep_isolated[1] (D)" {u_regs.keep_isolated\[1\]$_DFFE_PP0P_/D}
  "keep_sampled (D)" {u_requant.keep_sampled$_DFFE_PP0P_/D}
  "keep_block (D)" {u_requant.keep_block$_DFFE_PP0P_/D}
  "program register (Q)" {u_dequant.s1_program$_DFFE_PP0P_/Q}
}
puts [format "%-32s %9s %9s" "paths through" setup_ns hold_ns]
foreach {label pins} $groups {
  puts [format "%-32s %9s %9s" $label [worst max $pins] [worst min $pins]]
}
