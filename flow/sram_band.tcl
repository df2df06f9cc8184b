set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] != 8 } {
  utl::error FLW 10 "expected eight sram banks, found [llength $banks]"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set gap $::env(TCF_SRAM_GAP)
set channel $::env(TCF_SRAM_CHANNEL)

# two facing rows of four under the north edge: banks 2c and 2c+1 share column c
# and the channel between the rows, the upper row with its pins down
set band_width [expr { 4 * $width + 3 * $gap }]
set margin [expr { floor(($core_x1 - $core_x0 - $band_width) / 2 / $site_width) * $site_width }]
set upper_y [expr { $core_y1 - $height }]
set lower_y [expr { $upper_y - $channel - $height }]
set index 0
foreach name $banks {
  set column [expr { $index / 2 }]
  set x [expr { $core_x0 + $margin + $column * ($width + $gap) }]
  set x [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
  if { $index % 2 == 0 } {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation $::env(TCF_SRAM_UPPER_ORIENT) -exact
  } else {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation $::env(TCF_SRAM_LOWER_ORIENT) -exact
  }
  [$block findInst $name] setPlacementStatus LOCKED
  incr index
}
