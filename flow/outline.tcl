source $::env(TCF_FLOW)/pad_rules.tcl

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set pad_width [expr { [[$db findMaster sg13g2_IOPadIn] getWidth] / double($dbu) }]
set corner_size [expr { [[$db findMaster sg13g2_Corner] getHeight] / double($dbu) }]
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# die width: south pad row between the corners, bond pads and seal ring outside
set edge [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $corner_size }]
lassign [tcf_packed_row [tcf_pad_entries south] $pad_width $::env(TCF_SUPPLY_PAD_GAP)] offsets south_length
set die_width [expr { 2 * $edge + $south_length }]

# core: inside the pad ring less the space for the core ring, on the site and track grid
set core_width [expr { floor(($die_width - 2 * ($edge + $::env(TCF_RING_SPACE))) / $site_width) * $site_width }]
set core_x [expr { round(($die_width - $core_width) / 2 / $site_width) * $site_width }]
set core_height [expr { round($::env(TCF_CORE_HEIGHT) / $row_height) * $row_height }]
set core_y [expr { round(($edge + $::env(TCF_RING_SPACE)) / $row_height) * $row_height }]
set die_height [expr { 2 * $core_y + $core_height }]

foreach side {west east} {
  set count [llength [tcf_pad_entries $side]]
  if { $count * $pad_width > $die_height - 2 * $edge } {
    utl::error FLW 1 "$count pads do not fit the $side edge of a $die_height um die"
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]

# utilization that this outline gives for the synthesized netlist
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] || [$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
puts [format "outline: south row %.1f um, die %.2f x %.2f um, core %.2f x %.2f um" \
  $south_length $die_width $die_height $core_width $core_height]
puts [format "outline: synthesized cells and macros %.0f um2, %.1f%% of the core" \
  $cell_area [expr { 100.0 * $cell_area / ($core_width * $core_height) }]]
