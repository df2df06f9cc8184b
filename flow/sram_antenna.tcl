# the banks' abstracts carry no antenna values, so check_antennas cannot see
# the gates behind their input pins, nor count the banks' outputs as drivers.
# a diode is placed beside every bank input and beside every cell input that a
# bank output drives; nets from tie cells are short and left alone
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc tied { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc add_diode { block diode net x y name } {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [expr { $x - [$diode getWidth] / 2 }] [expr { $y - [$diode getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach bank [$block getInsts] {
  if { ![[$bank getMaster] isBlock] } {
    continue
  }
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [tied $net] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $block $diode $net [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }] sram_antenna_$count
      incr count
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
          set origin [[$sink getInst] getLocation]
          add_diode $block $diode $net [lindex $origin 0] [lindex $origin 1] sram_antenna_$count
          incr count
        }
      }
    }
  }
}
puts "sram antenna diodes: $count"

detailed_placement
check_placement -verbose
global_connect
