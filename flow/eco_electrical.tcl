# repairs that repair_design leaves to the project: clock nets, the banks'
# outputs and the asynchronous reset trees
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
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# clock sinks: the tree's leaf buffers and the balance chains' last buffers
# drive whole groups of registers, and sign-off holds the slew at every clock
# pin to a limit that the tree builder does not know; each driver of a pin
# over the limit grows one size a round
set clock_pins [all_registers -clock_pins]
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      lappend clock_pins $pin
    }
  }
}
for { set round 0 } { $round < 4 } { incr round } {
  set grown 0
  set drivers {}
  foreach pin $clock_pins {
    if { [get_property $pin slew_max] > $::env(TCF_ECO_CLOCK_SLEW) } {
      set driver [eco_driver [[sta::sta_to_db_pin $pin] getNet]]
      if { $driver != "" } {
        lappend drivers [$driver getInst]
      }
    }
  }
  foreach inst [lsort -unique $drivers] {
    incr grown [eco_upsize $inst]
  }
  puts "eco: clock slew round $round, [llength [lsort -unique $drivers]] drivers over, $grown grown"
  if { $grown == 0 } {
    break
  }
}

# clock nets over the liberty fanout limit of 8 are split under buffers of
# the driver's own size, eight loads each
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [eco_driver $net]
  if { $driver == "" || [lsearch -exact $::eco_sizes [[[$driver getInst] getMaster] getName]] < 0
       || [[$driver getInst] isDoNotTouch] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set master [[$driver getInst] getMaster]
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set group [lrange $loads $first [expr { $first + 7 }]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set box [$iterm getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    eco_buffer $master $net $group [expr { $sum_x / [llength $group] / 1000.0 }] \
      [expr { $sum_y / [llength $group] / 1000.0 }] eco_clock_split_$split
    incr split
  }
}
puts "eco: $split buffers split clock nets over a fanout of 8"

# bank outputs may drive 64 fF; an output whose net spans more than a short
# wire gets a buffer beside the pin
set bank_buffers 0
set bank_cell [$db findMaster $::env(TCF_ECO_BANK_BUFFER)]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach other [$net getITerms] {
      set box [$other getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    if { ($x1 - $x0) + ($y1 - $y0) < $::env(TCF_ECO_BANK_SPAN) * 1000 } {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        lappend loads $other
      }
    }
    set box [$iterm getBBox]
    eco_buffer $bank_cell $net $loads [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2000.0 }] eco_bank_out_$bank_buffers
    incr bank_buffers
  }
}
puts "eco: $bank_buffers bank outputs buffered"

# the reset synchronizers drive their domains through fanout buffers that
# placement sized for slew alone, and the recovery checks behind them fail;
# every buffer of those trees grows to the reset size
set reset_cell [$db findMaster $::env(TCF_ECO_RESET_BUFFER)]
set grown 0
foreach inst [$block getInsts] {
  if { ![string match *_reset.sync_q* [$inst getName]] } {
    continue
  }
  set queue [list [[$inst findITerm Q] getNet]]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [lsearch -exact $::eco_sizes $name] >= 0 || [string match sg13g2_a21o_* $name] } {
        if { [lsearch -exact $::eco_sizes $name] >= 0 && [lsearch -exact $::eco_sizes $name] < [lsearch -exact $::eco_sizes $::env(TCF_ECO_RESET_BUFFER)] && ![$sink isDoNotTouch] } {
          $sink swapMaster $reset_cell
          incr grown
        }
        foreach output [$sink getITerms] {
          if { [$output isOutputSignal] } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
puts "eco: $grown reset tree buffers grown"
