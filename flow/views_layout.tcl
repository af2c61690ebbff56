# abstract and netlists of a revision's final layout, which need no timing corner
read_db $::env(VIEWS_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

# the plain netlist leaves out fill, antenna diodes and other cells without logic, as the flow's
# own netlist does; the chip's LVS needs every cell with its supply connections
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)
