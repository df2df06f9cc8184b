set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc eco_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the next larger buffer of the same family, or none
proc eco_upsize { inst } {
  set index [lsearch -exact $::eco_sizes [[$inst getMaster] getName]]
  if { $index < 0 || $index == [llength $::eco_sizes] - 1 || [$inst isDoNotTouch] } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $::eco_sizes [expr { $index + 1 }]]]
  return 1
}

# a buffer at x y (um) between a driver's net and the given loads, in odb
# alone, since the loads' names carry escaped brackets
proc eco_buffer { master net loads x y name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * 1000) - [$master getWidth] / 2 }] [expr { round($y * 1000) - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$iterm getInst] setDoNotTouch $held
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# every clock pin: registers and the banks' clock inputs
proc eco_clock_pins { } {
  set pins [all_registers -clock_pins]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}
