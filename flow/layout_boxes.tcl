read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set d [$block getDieArea]
puts $out "die [$d xMin] [$d yMin] [$d xMax] [$d yMax]"
set c [$block getCoreArea]
puts $out "core [$c xMin] [$c yMin] [$c xMax] [$c yMax]"
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set b [$inst getBBox]
  set name [$m getName]
  if {[$m isBlock]} { set k macro } elseif {[$m isPad]} { set k pad } elseif {[string match bondpad* $name]} { set k bond } elseif {[string match sg13g2_*df* $name]} { set k flop } elseif {[string match *lgcp* $name]} { set k gate } elseif {[string match *buf* $name] || [string match *inv* $name]} { set k buf } elseif {[$m isCore]} { set k cell } else { set k other }
  puts $out "$k [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
foreach bl [$block getBlockages] {
  set b [$bl getBBox]
  puts $out "blockage [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
foreach netname {VDD VSS} {
  foreach sw [[$block findNet $netname] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} continue
      set l [[$box getTechLayer] getName]
      if {$l == "TopMetal1" || $l == "TopMetal2"} { puts $out "$l [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
    }
  }
}
close $out
