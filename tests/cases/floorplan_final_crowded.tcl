# a second round of bank hold delay, 40,000 um2 of delay cells along the middle
# of the sram channel, which takes the final layout past both ceilings
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set units [$block getDbUnitsPerMicron]
set top 0
set upper_bottom [[$block getDieArea] yMax]
set lower_top 0
set west [[$block getDieArea] xMax]
set east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set top [expr { max($top, [$box yMin]) }]
    set west [expr { min($west, [$box xMin]) }]
    set east [expr { max($east, [$box xMax]) }]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box yMin] == $top } {
      set upper_bottom [expr { min($upper_bottom, [$box yMin]) }]
    } else {
      set lower_top [expr { max($lower_top, [$box yMax]) }]
    }
  }
}

set area [expr { [$master getWidth] * [$master getHeight] / double($units * $units) }]
set count [expr { int(ceil(40000.0 / $area)) }]
set per_row [expr { ($east - $west - 200 * $units) / [$master getWidth] }]
set y [expr { ($upper_bottom + $lower_top) / 2 }]
for { set i 0 } { $i < $count } { incr i } {
  set inst [odb::dbInst_create $block $master crowded_hold_$i]
  $inst setLocation [expr { $west + 100 * $units + ($i % $per_row) * [$master getWidth] }] \
    [expr { $y + ($i / $per_row) * [$master getHeight] }]
  $inst setPlacementStatus PLACED
}
puts "case: $count delay cells, [format %.0f [expr { $count * $area }]] um2, in the sram channel"
