read_db $::env(TCF_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / $dbu }]
set core_y0 [expr { [$core yMin] / $dbu }]
set core_x1 [expr { [$core xMax] / $dbu }]
set core_y1 [expr { [$core yMax] / $dbu }]
set tile $::env(TCF_TILE)
set halo 10.0

# cells by group, with clock buffers told apart by the clock net they drive
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros [$inst getBBox]
    continue
  }
  if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set name [$inst getName]
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      set clock_driver 1
    }
  }
  set kind logic
  if { $clock_driver && [string match *lgcp* [$master getName]] } {
    set kind gate
  } elseif { $clock_driver } {
    set kind clock
  }

  # units by the names that synthesis kept; a clock buffer takes the name of
  # the gated clock it drives
  set group other
  set channel -1
  if { ![regexp {u_(capture|deskew|glitch)\.g_channel\\?\[(\d+)\\?\]} $name -> group channel] } {
    regexp {u_core\.u_([a-z_]+)} $name -> group
  }
  set box [$inst getBBox]
  lappend cells [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }] $kind $group $channel $name [$master getName]]
}
puts "band: [llength $cells] cells, [llength $macros] macros, core ($core_x0, $core_y0) to ($core_x1, $core_y1) um"

# logic band: the core below the lower bank row's halo
set band_y1 $core_y1
foreach box $macros {
  set band_y1 [expr { min($band_y1, [$box yMin] / $dbu - $halo) }]
}
set band_cells 0.0
set column_width 250.0
set columns [expr { int(ceil(($core_x1 - $core_x0) / $column_width)) }]
for { set i 0 } { $i < $columns } { incr i } {
  set column_area($i) 0.0
}
foreach cell $cells {
  lassign $cell x0 y0 x1 y1
  if { $y0 >= $band_y1 } {
    continue
  }
  set area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set band_cells [expr { $band_cells + $area }]
  set i [expr { int((($x0 + $x1) / 2 - $core_x0) / $column_width) }]
  set column_area($i) [expr { $column_area($i) + $area }]
}
set band_height [expr { $band_y1 - $core_y0 }]
puts [format "band: logic band %.1f um high, %.0f um2 of cells, %.1f%% full" \
  $band_height $band_cells [expr { 100.0 * $band_cells / ($band_height * ($core_x1 - $core_x0)) }]]
puts [format "%-18s %10s %8s" band_column cells_um2 density]
set occupied {}
for { set i 0 } { $i < $columns } { incr i } {
  set x0 [expr { $core_x0 + $i * $column_width }]
  set x1 [expr { min($core_x1, $x0 + $column_width) }]
  set density [expr { 100.0 * $column_area($i) / (($x1 - $x0) * $band_height) }]
  puts [format "%7.0f to %7.0f %10.0f %7.1f%%" $x0 $x1 $column_area($i) $density]
  if { $density >= 10.0 } {
    lappend occupied $x0 $x1
  }
}
puts [format "band: columns over 10%% full span x %.0f to %.0f um of the core's %.0f to %.0f um" \
  [tcl::mathfunc::min {*}$occupied] [tcl::mathfunc::max {*}$occupied] $core_x0 $core_x1]

# sample pads, two per channel
set pad_x {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] != "pad" || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if { [regexp {^samp_d\[(\d+)\]$} [$bterm getName] -> bit] } {
        set box [$inst getBBox]
        dict set pad_x $bit [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      }
    }
  }
}
if { [dict size $pad_x] != 32 } {
  error "band: [dict size $pad_x] sample pads found, 32 expected"
}

# each channel's slice against its pads
puts [format "%-7s %8s %8s %-17s %-17s %-17s %8s" channel pads_um capture deskew_span glitch_span \
  deskew_clock offset_um]
set offsets {}
for { set c 0 } { $c < 16 } { incr c } {
  set pads [expr { ([dict get $pad_x [expr { 2 * $c }]] + [dict get $pad_x [expr { 2 * $c + 1 }]]) / 2 }]
  foreach group {capture deskew glitch} {
    set xs($group) {}
  }
  set deskew_clock 0
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 kind group channel
    if { $channel != $c || $group ni {capture deskew glitch} } {
      continue
    }
    if { $kind == "clock" } {
      if { $group == "deskew" } {
        incr deskew_clock
      }
      continue
    }
    lappend xs($group) [expr { ($x0 + $x1) / 2 }]
  }
  foreach group {capture deskew glitch} {
    if { $xs($group) == {} } {
      error "band: no $group cells of channel $c"
    }
  }
  set capture [expr { [tcl::mathop::+ {*}$xs(capture)] / [llength $xs(capture)] }]
  set deskew [expr { [tcl::mathop::+ {*}$xs(deskew)] / [llength $xs(deskew)] }]
  lappend offsets [expr { $deskew - $pads }]
  puts [format "%-7d %8.0f %8.0f %7.0f to %7.0f %7.0f to %7.0f %8d %8.0f" $c $pads $capture \
    [tcl::mathfunc::min {*}$xs(deskew)] [tcl::mathfunc::max {*}$xs(deskew)] \
    [tcl::mathfunc::min {*}$xs(glitch)] [tcl::mathfunc::max {*}$xs(glitch)] $deskew_clock \
    [expr { $deskew - $pads }]]
}
set absolute [lmap offset $offsets { expr { abs($offset) } }]
puts [format "band: deskew centres lie %.0f to %.0f um from their pads, %.0f um on average" \
  [tcl::mathfunc::min {*}$absolute] [tcl::mathfunc::max {*}$absolute] \
  [expr { [tcl::mathop::+ {*}$absolute] / 16.0 }]]

# the other units, by the middle 80% of their cells
puts [format "%-15s %6s %17s %8s" unit cells x_span_um y_mean]
foreach unit {capture compressor record_buffer drain spi regs mbist} {
  set unit_xs {}
  set unit_ys {}
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 kind group channel
    if { $group == $unit && $channel < 0 && $kind != "clock" } {
      lappend unit_xs [expr { ($x0 + $x1) / 2 }]
      lappend unit_ys [expr { ($y0 + $y1) / 2 }]
    }
  }
  if { $unit_xs == {} } {
    error "band: no cells of u_$unit"
  }
  set unit_xs [lsort -real $unit_xs]
  set count [llength $unit_xs]
  puts [format "%-15s %6d %7.0f to %7.0f %8.0f" $unit $count [lindex $unit_xs [expr { $count / 10 }]] \
    [lindex $unit_xs [expr { $count * 9 / 10 }]] [expr { [tcl::mathop::+ {*}$unit_ys] / $count }]]
}

# tiles: cell area over the area left by macros and their halos
set tiles_x [expr { int(ceil(($core_x1 - $core_x0) / $tile)) }]
set tiles_y [expr { int(ceil(($core_y1 - $core_y0) / $tile)) }]
for { set i 0 } { $i < $tiles_x } { incr i } {
  for { set j 0 } { $j < $tiles_y } { incr j } {
    set tx0 [expr { $core_x0 + $i * $tile }]
    set ty0 [expr { $core_y0 + $j * $tile }]
    set tx1 [expr { min($core_x1, $tx0 + $tile) }]
    set ty1 [expr { min($core_y1, $ty0 + $tile) }]
    set free [expr { ($tx1 - $tx0) * ($ty1 - $ty0) }]
    foreach box $macros {
      set dx [expr { min($tx1, [$box xMax] / $dbu + $halo) - max($tx0, [$box xMin] / $dbu - $halo) }]
      set dy [expr { min($ty1, [$box yMax] / $dbu + $halo) - max($ty0, [$box yMin] / $dbu - $halo) }]
      if { $dx > 0 && $dy > 0 } {
        set free [expr { $free - $dx * $dy }]
      }
    }
    set tile_free($i,$j) $free
    set tile_area($i,$j) 0.0
    set tile_clock($i,$j) 0
    set tile_deskew($i,$j) 0
    set tile_deskew_clock($i,$j) 0
  }
}
foreach cell $cells {
  lassign $cell x0 y0 x1 y1 kind group
  set i [expr { min($tiles_x - 1, int((($x0 + $x1) / 2 - $core_x0) / $tile)) }]
  set j [expr { min($tiles_y - 1, int((($y0 + $y1) / 2 - $core_y0) / $tile)) }]
  set tile_area($i,$j) [expr { $tile_area($i,$j) + ($x1 - $x0) * ($y1 - $y0) }]
  if { $kind == "clock" } {
    incr tile_clock($i,$j)
  }
  if { $group == "deskew" } {
    if { $kind == "clock" } {
      incr tile_deskew_clock($i,$j)
    } else {
      incr tile_deskew($i,$j)
    }
  }
}
set rows {}
foreach key [array names tile_area] {
  if { $tile_free($key) < 0.25 * $tile * $tile } {
    continue
  }
  lassign [split $key ,] i j
  lappend rows [list [expr { 100.0 * $tile_area($key) / $tile_free($key) }] $tile_clock($key) \
    $tile_deskew($key) $tile_deskew_clock($key) [expr { $core_x0 + $i * $tile }] [expr { $core_y0 + $j * $tile }]]
}
proc print_tiles { title rows } {
  puts $title
  puts [format "  %-20s %8s %7s %8s %13s" tile_origin_um density clocks deskew deskew_clocks]
  foreach row $rows {
    lassign $row density clocks deskew deskew_clocks x y
    puts [format "  %8.0f %8.0f    %7.1f%% %7d %8d %13d" $x $y $density $clocks $deskew $deskew_clocks]
  }
}
print_tiles "band: densest $tile um tiles" [lrange [lsort -real -decreasing -index 0 $rows] 0 9]
print_tiles "band: tiles with the most clock buffers" [lrange [lsort -integer -decreasing -index 1 $rows] 0 9]
set history [lsearch -all -inline -not -exact -index 2 $rows 0]
print_tiles "band: densest tiles over the deskew history" [lrange [lsort -real -decreasing -index 0 $history] 0 9]
set densities [lmap row $history { lindex $row 0 }]
set clock_counts [lmap row $history { lindex $row 1 }]
set all_clocks [lmap row $rows { lindex $row 1 }]
puts [format "band: %d tiles hold the deskew history, density %.1f%% on average and %.1f%% at most" \
  [llength $history] [expr { [tcl::mathop::+ {*}$densities] / [llength $history] }] \
  [tcl::mathfunc::max {*}$densities]]
puts [format "band: clock buffers per tile, %.2f on average over the deskew history, %.2f over every tile, %d at most" \
  [expr { double([tcl::mathop::+ {*}$clock_counts]) / [llength $history] }] \
  [expr { double([tcl::mathop::+ {*}$all_clocks]) / [llength $rows] }] [tcl::mathfunc::max {*}$all_clocks]]

# static ir drop of the sign-off's own run, per instance
set names_group [dict create]
foreach cell $cells {
  dict set names_group [lindex $cell 7] [lindex $cell 5]
}
foreach {rail csv} [list VDD $::env(TCF_IR_DIR)/VDD.voltage.csv VSS $::env(TCF_IR_DIR)/VSS.voltage.csv] {
  set handle [open $csv]
  gets $handle header
  if { ![string match Instance,Terminal,*Voltage $header] } {
    error "band: $csv does not start with the instance voltage header"
  }
  set worst(all) 0.0
  set worst(deskew) 0.0
  set worst_name(all) ""
  set worst_name(deskew) ""
  set lines 0
  while { [gets $handle line] >= 0 } {
    lassign [split $line ,] name terminal layer x y volts
    if { ![string is double -strict $volts] } {
      error "band: unparsed line in $csv: $line"
    }
    incr lines
    set drop [expr { $rail == "VDD" ? 1.2 - $volts : $volts }]
    set group [expr { [dict exists $names_group $name] ? [dict get $names_group $name] : "other" }]
    foreach key [list all $group] {
      if { [info exists worst($key)] && $drop > $worst($key) } {
        set worst($key) $drop
        set worst_name($key) "$name at ($x, $y)"
      }
    }
  }
  close $handle
  if { $lines == 0 || $worst_name(deskew) == "" } {
    error "band: $csv holds no deskew instance"
  }
  puts [format "band: ir %s worst %.3f mV (%.3f%%) at %s" $rail [expr { 1000 * $worst(all) }] \
    [expr { 100 * $worst(all) / 1.2 }] $worst_name(all)]
  puts [format "band: ir %s worst over the deskew history %.3f mV (%.3f%%) at %s" $rail \
    [expr { 1000 * $worst(deskew) }] [expr { 100 * $worst(deskew) / 1.2 }] $worst_name(deskew)]
}
