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
# chains of a later round are numbered on from those already in the block
set chains 0
foreach inst [$block getInsts] {
  if { [regexp {^eco_clock_(gate_)?delay_([0-9]+)_} [$inst getName] -> gate index] && $index >= $chains } {
    set chains [expr { $index + 1 }]
  }
}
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
