# A deliberately wrong copy of the placed partition, to see check_floorplan fail
# pix_bank1 turned to R0 (pins away from the channel) and one channel keep-out dropped.

read_db build/tile_labeler/3_global.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_pixbuf/u_pix_bank1/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    break
  }
}
write_db build/tile_labeler/check_wrong.odb
