# the tree builder gives the srams a tree of their own that reaches them about 1 ns ahead
# of the registers, and the clock's skew counts their pins too. Their clock pins therefore
# leave the clock net while the tree is built, and post_cts.tcl hangs each on a leaf of the
# register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend ::sram_clock_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "cts_srams: [expr {[llength $::sram_clock_pins] / 2}] sram clock pins held out of the tree"
