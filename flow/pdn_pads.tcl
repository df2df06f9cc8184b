# pdngen joins the ring only to the pad bus through every pad and filler, and
# on the north edge not at all, so each supply pad gets its own straps to the
# ring here: across the ring on topmetal2, or on topmetal1 where a vss strap
# must pass under the vdd ring
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set via [$tech findVia TopVia2EWNS]
set clearance [expr { 5 * $dbu }]

# a strap wider than 30 um needs slits (Slt.c), so each strap is laid as
# fingers of at most 25 um, 6 um apart, which keeps TM2.bR's 5 um between
# fingers that run side by side over 50 um
set finger_width [expr { 25 * $dbu }]
set finger_gap [expr { 6 * $dbu }]

# a core strap of the same net on the strap's layer would overlap the strap
# and its vias would land on the grid's own (TV2.a, TV2.b), or leave a notch
# beside it (TM1.b): the fingers keep clear of those straps too
set same_net_clearance [dict create TopMetal1 [expr { 2 * $dbu }] TopMetal2 [expr { 6 * $dbu }]]

proc tcf_shapes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# intervals of [low, high] along the edge left free by the blocking boxes,
# which are given as {low high} pairs
proc tcf_free_intervals { low high blocks clearance } {
  set free [list [list $low $high]]
  foreach block $blocks {
    lassign $block block_low block_high
    set next {}
    foreach interval $free {
      lassign $interval a b
      if { $block_high + $clearance <= $a || $block_low - $clearance >= $b } {
        lappend next $interval
        continue
      }
      if { $block_low - $clearance > $a } {
        lappend next [list $a [expr { $block_low - $clearance }]]
      }
      if { $block_high + $clearance < $b } {
        lappend next [list [expr { $block_high + $clearance }] $b]
      }
    }
    set free $next
  }
  return $free
}

# an interval split into equal fingers of at most the given width
proc tcf_fingers { low high width gap } {
  set count [expr { int(ceil(double($high - $low + $gap) / ($width + $gap))) }]
  set each [expr { ($high - $low - ($count - 1) * $gap) / $count }]
  set fingers {}
  for { set index 0 } { $index < $count } { incr index } {
    set start [expr { $low + $index * ($each + $gap) }]
    lappend fingers [list $start [expr { $start + $each }]]
  }
  return $fingers
}

proc tcf_via_array { swire via x0 y0 x1 y1 dbu } {
  set pitch [expr { round(2.0 * $dbu) }]
  set margin [expr { round(1.0 * $dbu) }]
  for { set x [expr { $x0 + $margin }] } { $x <= $x1 - $margin } { incr x $pitch } {
    for { set y [expr { $y0 + $margin }] } { $y <= $y1 - $margin } { incr y $pitch } {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set supply_pins {sg13g2_IOPadVdd {VDD vdd} sg13g2_IOPadVss {VSS vss}}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $supply_pins $master_name] } {
    continue
  }
  lassign [dict get $supply_pins $master_name] net_name pin_name
  set net [$block findNet $net_name]
  set other [$block findNet [expr { $net_name == "VDD" ? "VSS" : "VDD" }]]
  set pad [$inst getBBox]
  set pad_x [expr { ([$pad xMin] + [$pad xMax]) / 2 }]
  set pad_y [expr { ([$pad yMin] + [$pad yMax]) / 2 }]

  # side of the pad; the ring sides run on topmetal2 north and south, topmetal1 east and west
  if { [$pad yMin] >= [$core yMax] } {
    set side north
  } elseif { [$pad xMax] <= [$core xMin] } {
    set side west
  } elseif { [$pad xMin] >= [$core xMax] } {
    set side east
  } else {
    continue
  }
  set vertical [expr { $side == "north" }]
  set ring_layer [expr { $vertical ? $topmetal2 : $topmetal1 }]

  # ring segment of this net on this side: the long shape nearest the pad
  set ring {}
  foreach box [tcf_shapes $net $ring_layer] {
    lassign $box x0 y0 x1 y1
    if { $vertical && $y0 > [$core yMax] && $x1 - $x0 > [$core dx] } {
      set ring $box
    } elseif { $side == "west" && $x1 < [$core xMin] && $y1 - $y0 > [$core dy] } {
      set ring $box
    } elseif { $side == "east" && $x0 > [$core xMax] && $y1 - $y0 > [$core dy] } {
      set ring $box
    }
  }
  if { $ring == {} } {
    utl::error FLW 20 "no $net_name ring on the $side side for [$inst getName]"
  }

  # the vss strap on the north edge runs on topmetal1 under the outer vdd ring
  # to the pad's topmetal1 bus; every other strap runs on topmetal2
  set strap_layer $topmetal2
  if { $side == "north" && $net_name == "VSS" } {
    set strap_layer $topmetal1
  }

  # pad pin: the bus shape in the core-side half of the pad, on the strap's
  # layer where the pad has one there (the bond side carries the same pin)
  set pin {}
  set layers [list $strap_layer]
  if { $strap_layer != $topmetal1 } {
    lappend layers $topmetal1
  }
  foreach layer $layers {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] != $pin_name } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        set inner [expr { $side == "north" ? [$rect yMax] < $pad_y
          : ($side == "west" ? [$rect xMin] > $pad_x : [$rect xMax] < $pad_x) }]
        if { $shape_layer == $layer && $inner } {
          set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          set pin_layer $layer
        }
      }
    }
    if { $pin != {} } {
      break
    }
  }
  if { $pin == {} } {
    utl::error FLW 21 "no $pin_name pin on [$inst getName]"
  }

  # strap extent across the edge, then its free intervals along the edge
  lassign $pin px0 py0 px1 py1
  lassign $ring rx0 ry0 rx1 ry1
  if { $vertical } {
    set across [list $ry0 $py1]
    set along [list [expr { $px0 + $dbu }] [expr { $px1 - $dbu }]]
  } elseif { $side == "west" } {
    set across [list $px0 $rx1]
    set along [list [expr { $py0 + $dbu }] [expr { $py1 - $dbu }]]
  } else {
    set across [list $rx0 $px1]
    set along [list [expr { $py0 + $dbu }] [expr { $py1 - $dbu }]]
  }
  lassign $across a0 a1
  set blocks {}
  foreach box [tcf_shapes $other $strap_layer] {
    lassign $box x0 y0 x1 y1
    if { $vertical && $y1 > $a0 && $y0 < $a1 } {
      lappend blocks [list $x0 $x1]
    } elseif { !$vertical && $x1 > $a0 && $x0 < $a1 } {
      lappend blocks [list $y0 $y1]
    }
  }
  lassign $along low high
  set free [tcf_free_intervals $low $high $blocks $clearance]
  set own_blocks {}
  foreach box [tcf_shapes $net $strap_layer] {
    lassign $box x0 y0 x1 y1
    if { $box == $ring } {
      continue
    }
    if { $vertical && $y1 > $a0 && $y0 < $a1 } {
      lappend own_blocks [list $x0 $x1]
    } elseif { !$vertical && $x1 > $a0 && $x0 < $a1 } {
      lappend own_blocks [list $y0 $y1]
    }
  }
  set own_clearance [dict get $same_net_clearance [$strap_layer getName]]
  set fingers {}
  foreach interval $free {
    lassign $interval f0 f1
    foreach piece [tcf_free_intervals $f0 $f1 $own_blocks $own_clearance] {
      lassign $piece b0 b1
      if { $b1 - $b0 >= 2 * $dbu } {
        lappend fingers {*}[tcf_fingers $b0 $b1 $finger_width $finger_gap]
      }
    }
  }
  if { [llength $fingers] == 0 } {
    utl::error FLW 22 "no room for a $net_name strap from [$inst getName]"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach finger $fingers {
    lassign $finger b0 b1
    if { $vertical } {
      odb::dbSBox_create $swire $strap_layer $b0 $a0 $b1 $a1 STRIPE
      if { $strap_layer != $ring_layer } {
        tcf_via_array $swire $via $b0 $ry0 $b1 $ry1 $dbu
      }
      if { $strap_layer != $pin_layer } {
        tcf_via_array $swire $via $b0 $py0 $b1 $py1 $dbu
      }
    } else {
      odb::dbSBox_create $swire $strap_layer $a0 $b0 $a1 $b1 STRIPE
      tcf_via_array $swire $via $rx0 $b0 $rx1 $b1 $dbu
      if { $strap_layer != $pin_layer } {
        tcf_via_array $swire $via $px0 $b0 $px1 $b1 $dbu
      }
    }
  }
}
