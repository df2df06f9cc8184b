# clock repairs on the routed database, read against the extracted wires:
# clock-pin slew, clock fanout, far sinks of a leaf net, and the balance of
# the domains named in TCF_ECO_BALANCE_CLOCKS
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

# sign-off holds clock pins to 150 ps of slew at the typical corner, about
# 0.22 ns at the slow one; each driver of a pin over it grows one size a round
set clock_pins [eco_clock_pins]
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
  foreach inst [tcf_by_name $drivers] {
    incr grown [eco_upsize $inst]
  }
  puts "eco: clock slew round $round, [llength [lsort -unique $drivers]] drivers over, $grown grown"
  if { $grown == 0 } {
    break
  }
}

# a leaf net whose pins are still over the limit spans too far: the tree
# builder gave registers in the bank channel and in the band below one leaf.
# Its sinks are grouped by distance, and each group that lies beyond the
# radius from the driver gets a buffer of its own at its centre
set radius [expr { $::env(TCF_ECO_SINK_RADIUS) * 1000 }]
set far_master [$db findMaster $::env(TCF_ECO_SINK_BUFFER)]
set far_nets {}
foreach pin $clock_pins {
  if { [get_property $pin slew_max] > $::env(TCF_ECO_CLOCK_SLEW) } {
    lappend far_nets [[sta::sta_to_db_pin $pin] getNet]
  }
}
set far_buffers 0
foreach net [tcf_by_name $far_nets] {
  set driver [eco_driver $net]
  if { $driver == "" } {
    continue
  }
  lassign [eco_centre $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  while { [llength $loads] > 0 } {
    # the sink furthest from the driver seeds a group of all within the radius
    set seed ""
    set furthest -1
    foreach iterm $loads {
      lassign [eco_centre $iterm] x y
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      if { $distance > $furthest } {
        set furthest $distance
        set seed $iterm
      }
    }
    if { $furthest <= $radius } {
      break
    }
    lassign [eco_centre $seed] sx sy
    set group {}
    set rest {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [eco_centre $iterm] x y
      if { abs($x - $sx) + abs($y - $sy) <= $radius } {
        lappend group $iterm
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend rest $iterm
      }
    }
    set count [llength $group]
    eco_buffer $far_master $net $group [expr { $sum_x / $count / 1000.0 }] [expr { $sum_y / $count / 1000.0 }] \
      eco_clock_far_$far_buffers
    incr far_buffers
    set loads $rest
  }
}
puts "eco: $far_buffers buffers at far sinks of [llength [lsort -unique $far_nets]] clock nets"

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
      lassign [eco_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    eco_buffer $master $net $group [expr { $sum_x / [llength $group] / 1000.0 }] \
      [expr { $sum_y / [llength $group] / 1000.0 }] eco_clock_split_$split
    incr split
  }
}
puts "eco: $split buffers split clock nets over a fanout of 8"

# balance against the extracted wires: the tree's own balance after CTS read
# placement estimates, and the routed tree came out with the record FIFO's
# slot registers 1 ns after the deskew history at the slow corner. Each sink,
# or the clock gate above it, that arrives earlier than the window below the
# domain's latest sink gets a chain of delay buffers of its own
proc eco_head { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [eco_driver $net]
    if { $driver == "" } {
      return $iterm
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {gcp} $master] } {
      return [$inst findITerm CLK]
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] || [$inst isDoNotTouch] } {
      return $iterm
    }
    set net [[$inst findITerm A] getNet]
  }
  return $iterm
}

# the latest and the earliest arrival of the sinks below each head of a
# domain, at the slowest corner loaded
proc eco_heads { clock } {
  set heads [dict create]
  foreach pin [eco_clock_pins] {
    set found 0
    foreach source [get_property $pin clocks] {
      if { [get_name $source] == $clock } {
        set found 1
      }
    }
    if { !$found } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set head [eco_bank_head [eco_head [sta::sta_to_db_pin $pin]]]
    if { [dict exists $heads $head] } {
      lassign [dict get $heads $head] late early
      dict set heads $head [list [expr { max($late, $arrival) }] [expr { min($early, $arrival) }]]
    } else {
      dict set heads $head [list $arrival $arrival]
    }
  }
  return $heads
}

proc eco_latest { heads } {
  set latest -1e9
  foreach arrivals [dict values $heads] {
    set latest [expr { max($latest, [lindex $arrivals 0]) }]
  }
  return $latest
}

proc eco_earliest { heads } {
  set earliest 1e9
  foreach arrivals [dict values $heads] {
    set earliest [expr { min($earliest, [lindex $arrivals 1]) }]
  }
  return $earliest
}

# a bank's clock pin is no place for a delay chain: its new net ends inside
# the bank's own global cell, which has no capacity left (overflow at global
# route). The chain goes ahead of the buffer that drives the bank instead,
# where that buffer drives banks alone; other bank pins keep their arrival
proc eco_bank_head { head } {
  if { ![[[$head getInst] getMaster] isBlock] } {
    return $head
  }
  set driver [eco_driver [$head getNet]]
  if { $driver == "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]
       || [[$driver getInst] isDoNotTouch] } {
    return $head
  }
  foreach iterm [[$head getNet] getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      return $head
    }
  }
  return [[$driver getInst] findITerm A]
}

proc eco_movable { head } {
  return [expr { ![[[$head getInst] getMaster] isBlock] }]
}

# heads with a sink below the floor, by the net that feeds them: {head
# delay room} triples. Skew counts sinks, and the sinks below one gate
# spread (run r13 b: 0.563 ns of skew between sinks after a balance of the
# heads' latest sinks to a window of 0.35 ns), so a head is delayed until its
# earliest sink meets the floor, but never past the room that its latest sink
# has below the domain's latest
proc eco_needs { heads floor latest } {
  set needs [dict create]
  dict for {head arrivals} $heads {
    lassign $arrivals late early
    set delay [expr { min($floor - $early, $latest - $late) }]
    if { $early < $floor && $delay > 0 && [eco_movable $head] } {
      dict lappend needs [[$head getNet] getName] [list $head $delay [expr { $latest - $late }]]
    }
  }
  return $needs
}

# fine stages for a head: enough to reach the floor, as long as the latest
# sink stays within the room
proc eco_stages { delay room stage } {
  return [expr { min(int(ceil($delay / $stage)), int(floor($room / $stage))) }]
}

proc eco_members_centre { members } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [eco_centre [lindex $member 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $members] / 1000.0 }] [expr { $sum_y / [llength $members] / 1000.0 }]]
}

# Two passes, so that the balance needs few cells in the crowded band (576
# buffers of one size overflowed the global route): delay gates first, as
# many as the least delayed head on a net needs in whole steps, then buffers
# in fine steps, shared by the heads of a net, each tapping the chain at its
# own depth. The second pass reads the arrivals again behind the gates.
set coarse_master [$db findMaster $::env(TCF_ECO_BALANCE_COARSE_CELL)]
set fine_master [$db findMaster $::env(TCF_ECO_BALANCE_CELL)]
set coarse_stage $::env(TCF_ECO_BALANCE_COARSE_STAGE)
set fine_stage $::env(TCF_ECO_BALANCE_STAGE)
set chains 0
foreach clock $::env(TCF_ECO_BALANCE_CLOCKS) {
  set heads [eco_heads $clock]
  set latest [eco_latest $heads]
  set floor [expr { $latest - $::env(TCF_ECO_BALANCE_WINDOW) }]
  set needs [eco_needs $heads $floor $latest]
  set coarse_cells 0
  set coarse_ends {}
  dict for {name members} $needs {
    set least 1e9
    set loads {}
    foreach member $members {
      lassign $member head delay room
      set least [expr { min($least, $delay) }]
      lappend loads $head
    }
    set count [expr { int(($least - $fine_stage) / $coarse_stage) }]
    lassign [eco_members_centre $members] x y
    set input [[lindex $loads 0] getNet]
    for { set stage 1 } { $stage <= $count } { incr stage } {
      set inst [eco_buffer $coarse_master $input $loads $x $y eco_clock_gate_delay_${chains}_$stage]
      set input [[$inst findITerm X] getNet]
      incr coarse_cells
    }
    if { $count > 0 } {
      lappend coarse_ends [list $input $x $y]
    }
    incr chains
  }

  set heads [eco_heads $clock]
  set needs [eco_needs $heads $floor $latest]
  set fine_cells 0
  set delayed 0
  dict for {name members} $needs {
    set depth 0
    foreach member $members {
      lassign $member head delay room
      set depth [expr { max($depth, [eco_stages $delay $room $fine_stage]) }]
    }
    lassign [eco_members_centre $members] x y
    set input [[lindex $members 0 0] getNet]
    for { set stage 1 } { $stage <= $depth } { incr stage } {
      set loads {}
      foreach member $members {
        lassign $member head delay room
        if { [eco_stages $delay $room $fine_stage] >= $stage } {
          lappend loads $head
        }
      }
      set inst [eco_buffer $fine_master $input $loads $x $y eco_clock_delay_${chains}_$stage]
      set input [[$inst findITerm X] getNet]
      incr fine_cells
    }
    incr chains
    incr delayed [llength $members]
  }
  # a delay gate drives no sink itself: heads that the gates alone carried
  # past the floor still get one buffer
  foreach end $coarse_ends {
    lassign $end net x y
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match eco_clock_* [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] > 0 } {
      eco_buffer $fine_master $net $loads $x $y eco_clock_delay_${chains}_1
      incr chains
      incr fine_cells
    }
  }
  set heads [eco_heads $clock]
  puts [format "eco: balance of %s, latest %.3f ns, floor %.3f ns: %d delay gates, then %d buffers for %d heads; sinks now %.3f to %.3f ns" \
    $clock $latest $floor $coarse_cells $fine_cells $delayed [eco_earliest $heads] [eco_latest $heads]]
}
