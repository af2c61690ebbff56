# The macro placer puts soft blockages over the halos and over the channels between facing
# sram pins, where the capture registers belong. They are removed, and the cut rows keep
# the halos free instead.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "channels: removed $removed soft blockages"
