set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set halo $::env(TCF_SRAM_HALO)

# the keep-outs come after macro placement, whose fit check would count them twice
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks $inst
  }
}

# halos: no rows and no standard cells within them
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $banks {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr { max($core_x0, [$box xMin] / double($dbu) - $halo) }] \
    [expr { max($core_y0, [$box yMin] / double($dbu) - $halo) }] \
    [expr { min($core_x1, [$box xMax] / double($dbu) + $halo) }] \
    [expr { min($core_y1, [$box yMax] / double($dbu) + $halo) }]]
}

# the channel between the rows takes its bank registers and little else,
# because each facing pair brings about 690 pins into it; the placer counts a
# partial blockage as filled to 100 less its max density and packs cells on top
# up to the target density, so the limit is set that much above the channel's
set upper_y $core_y0
foreach inst $banks {
  set upper_y [expr { max($upper_y, [[$inst getBBox] yMin] / double($dbu)) }]
}
set lower_top $core_y0
foreach inst $banks {
  set top [expr { [[$inst getBBox] yMax] / double($dbu) }]
  if { $top < $upper_y } {
    set lower_top [expr { max($lower_top, $top) }]
  }
}
set blockage_density [expr { 100.0 - 100.0 * $::env(PLACE_DENSITY) + $::env(TCF_SRAM_CHANNEL_DENSITY) }]
create_blockage -region [list $core_x0 [expr { $lower_top + $halo }] $core_x1 [expr { $upper_y - $halo }]] \
  -max_density [expr { min(100.0, $blockage_density) }]
