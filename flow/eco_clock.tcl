# clock repairs on the routed database, read against the extracted wires:
# clock-pin slew, clock fanout, far sinks of a leaf net, and the balance of
# the domains named in TCF_ECO_BALANCE_CLOCKS
source $::env(TCF_FLOW)/eco_clock_procs.tcl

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
  foreach inst [lsort -unique $drivers] {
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
foreach net [lsort -unique $far_nets] {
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

source $::env(TCF_FLOW)/eco_balance.tcl
