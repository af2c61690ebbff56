# capture registers go to their srams' data outputs, in the channel that the pins face, so
# that the read data need no long wire (an sram output drives 0.06 pF at most). A gate
# between the pin and the register, such as a hold mux, goes with it.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 20]
set row [ord::microns_to_dbu 3.78]

proc flop_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
      lappend found $inst
    }
  }
  return $found
}

set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$sram getBBox]
  if {[$sram getOrient] eq "R0"} {
    set y [expr {[$box yMin] - $halo - $row}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }

  # a channel inside a fenced region takes the registers into the region's group
  set group NULL
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$boundary xMin] < [$box xMax] && [$boundary xMax] > [$box xMin]
          && [$boundary yMin] <= $y && $y < [$boundary yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set cells [flop_inputs $net]
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $sram || [[$gate getMaster] isSequential] || ![$load isInputSignal]} {
        continue
      }
      foreach output [$gate getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set flops [flop_inputs [$output getNet]]
          if {[llength $flops] > 0} {
            lappend cells $gate {*}$flops
          }
        }
      }
    }
    foreach cell [lsort -unique $cells] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      if {$group ne "NULL" && [$cell getGroup] ne $group} {
        $group addInst $cell
      }
      incr moved
    }
  }
}
puts "capture: $moved cells moved to the srams' data outputs"
