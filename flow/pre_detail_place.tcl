set block [ord::get_db_block]

# the legalizer treats a partial blockage as a hard one and would empty the
# sram channel, so the channel limit only guides the global placer
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

# buffers from timing repair come after the grid, so they join the supplies here
global_connect
