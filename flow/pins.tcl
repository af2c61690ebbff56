source $::env(LAYOUT_OUTLINE).tcl

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set west [port_names {vld_* ahb_*}]
set east [port_names {vlc_*}]
set north [port_names {dram_*}]
set south [port_names {clk hclk rst_n hresetn test_mode scan_en scan_in* scan_out*}]

set placed [concat $west $east $north $south]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] has no edge"
  }
}

set_io_pin_constraint -pin_names $west -region left:[join $::outline(pins,west) -]
set_io_pin_constraint -pin_names $east -region right:[join $::outline(pins,east) -]
set_io_pin_constraint -pin_names $north -region top:[join $::outline(pins,north) -]
set_io_pin_constraint -pin_names $south -region bottom:[join $::outline(pins,south) -]

# chain 7 starts with the hclk flip-flops in the west, and the others follow west to east
set scan_order {}
foreach chain {7 0 1 2 3 4 5 6} {
  lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $scan_order -group -order
