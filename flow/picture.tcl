foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# outlines of cells and srams and the pins; a routed picture keeps the signal and clock wires
set wires [expr {[info exists ::env(LAYOUT_PICTURE_WIRES)] && $::env(LAYOUT_PICTURE_WIRES)}]
set hidden {}
if {!$wires} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
  lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $::env(LAYOUT_PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  {*}$hidden \
  $::env(LAYOUT_PICTURE)
