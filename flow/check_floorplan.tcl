# targets of the specification's floorplan and scan plan
set target(south) {IOVSS samp_d[0:15] samp_clk samp_d[16:31] IOVDD IOVSS rec_d[0:3] rec_clk rec_d[4:7] rec_valid IOVDD}
set target(west) {VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso}
set target(east) {VDD VSS scan_en scan_in[3] scan_in[4] scan_out[4]}
set target(north) {VDD VDD VDD VSS VSS VSS IOVDD IOVDD IOVSS IOVSS core_clk rst_n io_rst_n
  scan_in[0:2] scan_out[0:3]}
set target(utilization) 52.0
set target(utilization_tolerance) 2.0
set target(halo) 10.0
set target(channel) 130.0
set target(channel_tolerance) 10.0
set target(gap_min) 100.0
set target(gap_max) 150.0
set target(channel_density) 40.0
set target(upper_orient) R0
set target(lower_orient) MX
set target(chains) 5
set target(min_layer) Metal2
set target(max_layer) Metal5

# the final layout is held to ceilings that routing has been shown to meet; the
# placement targets are reported there, not held
set target(final_utilization) 58.0
set target(final_channel_density) 51.0
set stage [expr { [info exists ::env(TCF_STAGE)] ? $::env(TCF_STAGE) : "placed" }]
if { $stage ni {placed final} } {
  error "TCF_STAGE is $stage, not placed or final"
}

# settings: make assignments, later files overriding earlier ones
proc read_settings { files } {
  set settings [dict create]
  foreach file $files {
    set text [read [open $file]]
    regsub -all {\\\n} $text " " text
    foreach line [split $text "\n"] {
      if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*(\+|\?|:)?=\s*(.*)$} $line -> name op value] } {
        set value [string trim $value]
        if { $op == "+" && [dict exists $settings $name] } {
          set value "[dict get $settings $name] $value"
        }
        if { $op != "?" || ![dict exists $settings $name] } {
          dict set settings $name $value
        }
      }
    }
  }
  return $settings
}

proc expand { items } {
  set entries {}
  foreach item $items {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last] } {
      for { set i $first } { $i <= $last } { incr i } {
        lappend entries "$base\[$i\]"
      }
    } else {
      lappend entries $item
    }
  }
  return $entries
}

set failures 0
proc report_item { name ok detail } {
  puts [format "%-4s %-22s %s" [expr { $ok ? "PASS" : "MISS" }] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}
proc report_figure { name detail } {
  puts [format "%-4s %-22s %s" INFO $name $detail]
}

set settings [read_settings $::env(TCF_SETTINGS)]
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    return ""
  }
  return [dict get $::settings $name]
}

read_db $::env(TCF_PLACED)
set block [ord::get_db_block]
if { [info exists ::env(TCF_CASE)] && $::env(TCF_CASE) != "" } {
  source $::env(TCF_CASE)
}
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { $value / $::dbu }]
}

# pads by side, named as the plan names them
set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach side {north south east west} {
  set placed($side) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  if { [dict exists $supply_names $master] } {
    set entry [dict get $supply_names $master]
  } else {
    set entry "?"
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] == "pad" && [$iterm getNet] != "NULL" } {
        foreach bterm [[$iterm getNet] getBTerms] {
          set entry [$bterm getName]
        }
      }
    }
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y < [$core yMin] } {
    set side south
    set position $x
  } elseif { $y > [$core yMax] } {
    set side north
    set position $x
  } elseif { $x < [$core xMin] } {
    set side west
    set position $y
  } else {
    set side east
    set position $y
  }
  lappend placed($side) [list $position $entry]
}
foreach side {north south east west} {
  set order($side) {}
  foreach item [lsort -integer -index 0 $placed($side)] {
    lappend order($side) [lindex $item 1]
  }
}

set south [expand $target(south)]
report_item south-order [expr { $order(south) == $south }] \
  "[llength $order(south)] pads placed west to east as the plan"
report_item south-order-setting [expr { [expand [setting TCF_PADS_SOUTH]] == $south }] \
  "TCF_PADS_SOUTH as the plan"
foreach side {north east west} {
  set wanted [lsort [expand $target($side)]]
  report_item $side-pads [expr { [lsort $order($side)] == $wanted }] \
    "[llength $order($side)] pads on the $side edge"
  set key TCF_PADS_[string toupper $side]
  report_item $side-pads-setting [expr { [lsort [expand [setting $key]]] == $wanted }] "$key as the plan"
}

set clock_index [lsearch -exact $order(north) core_clk]
set clock_x [lindex [lsort -integer -index 0 $placed(north)] $clock_index 0]
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
report_item core-clock-centre [expr { abs($clock_x - $centre) <= $dbu }] \
  [format "core_clk pad %.1f um from the north centre" [um [expr { $clock_x - $centre }]]]

# sram band
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
  }
}
set top 0
foreach inst $macros {
  set top [expr { max($top, [[$inst getBBox] yMin]) }]
}
set upper {}
set lower {}
foreach inst $macros {
  if { [[$inst getBBox] yMin] == $top } {
    lappend upper $inst
  } else {
    lappend lower $inst
  }
}
set bad {}
foreach inst $upper {
  if { [$inst getOrient] != $target(upper_orient) } {
    lappend bad [$inst getName]
  }
}
foreach inst $lower {
  if { [$inst getOrient] != $target(lower_orient) } {
    lappend bad [$inst getName]
  }
}
report_item macro-orientation [expr { [llength $upper] == 4 && [llength $lower] == 4 && $bad == {} }] \
  "[llength $upper] upper $target(upper_orient), [llength $lower] lower $target(lower_orient), [llength $bad] wrong"
report_item orientation-setting [expr { [setting TCF_SRAM_UPPER_ORIENT] == $target(upper_orient)
  && [setting TCF_SRAM_LOWER_ORIENT] == $target(lower_orient) }] \
  "upper [setting TCF_SRAM_UPPER_ORIENT], lower [setting TCF_SRAM_LOWER_ORIENT]"

set upper_top 0
set upper_bottom [$die yMax]
set lower_top 0
foreach inst $upper {
  set upper_top [expr { max($upper_top, [[$inst getBBox] yMax]) }]
  set upper_bottom [expr { min($upper_bottom, [[$inst getBBox] yMin]) }]
}
foreach inst $lower {
  set lower_top [expr { max($lower_top, [[$inst getBBox] yMax]) }]
}
set channel [um [expr { $upper_bottom - $lower_top }]]
report_item channel-width [expr { abs($channel - $target(channel)) <= $target(channel_tolerance) }] \
  [format "%.1f um between the facing rows" $channel]
report_item channel-setting [expr { abs([setting TCF_SRAM_CHANNEL] - $target(channel)) <= $target(channel_tolerance) }] \
  "TCF_SRAM_CHANNEL [setting TCF_SRAM_CHANNEL]"
report_item north-flush [expr { $upper_top == [$core yMax] }] \
  [format "upper row %.2f um below the core edge" [um [expr { [$core yMax] - $upper_top }]]]

set columns [lsort -integer [lmap inst $upper { [$inst getBBox] xMin }]]
set width [[lindex $upper 0] getBBox]
set gaps {}
for { set i 1 } { $i < [llength $columns] } { incr i } {
  lappend gaps [format %.1f [um [expr { [lindex $columns $i] - [lindex $columns [expr { $i - 1 }]] - [$width getDX] }]]]
}
set gaps_ok [expr { [llength $gaps] == 3 }]
foreach gap $gaps {
  set gaps_ok [expr { $gaps_ok && $gap >= $target(gap_min) && $gap <= $target(gap_max) }]
}
report_item macro-gaps $gaps_ok "gaps $gaps um"

# standard cells: halos, channel density, utilization
set halo [expr { $target(halo) * $dbu }]
set channel_x0 [lindex $columns 0]
set channel_x1 [expr { [lindex $columns end] + [$width getDX] }]
set channel_y0 [expr { $lower_top + $halo }]
set channel_y1 [expr { $upper_bottom - $halo }]
set channel_cells 0.0
set cell_area 0.0
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr { $cell_area + [um [$box getDX]] * [um [$box getDY]] }]
  foreach macro $macros {
    set m [$macro getBBox]
    if { [$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo
      && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo } {
      lappend in_halo [$inst getName]
    }
  }
  set dx [expr { min([$box xMax], $channel_x1) - max([$box xMin], $channel_x0) }]
  set dy [expr { min([$box yMax], $channel_y1) - max([$box yMin], $channel_y0) }]
  if { $dx > 0 && $dy > 0 } {
    set channel_cells [expr { $channel_cells + [um $dx] * [um $dy] }]
  }
}
report_item macro-halos [expr { [llength $in_halo] == 0 && [setting TCF_SRAM_HALO] == $target(halo) }] \
  "[llength $in_halo] cells within $target(halo) um of a macro, TCF_SRAM_HALO [setting TCF_SRAM_HALO]"
foreach name [lrange $in_halo 0 9] {
  puts "     $name"
}
set channel_area [expr { [um [expr { $channel_x1 - $channel_x0 }]] * [um [expr { $channel_y1 - $channel_y0 }]] }]
set density [expr { 100.0 * $channel_cells / $channel_area }]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set areas [format "(cells %.0f um2, macros %.0f um2, core %.0f um2)" $cell_area $macro_area $core_area]
if { $stage == "placed" } {
  report_item channel-density [expr { $density < $target(channel_density) }] \
    [format "%.1f%% of the sram channel" $density]
  report_item utilization [expr { abs($utilization - $target(utilization)) <= $target(utilization_tolerance) }] \
    [format "%.1f%% %s" $utilization $areas]
} else {
  report_item channel-density [expr { $density <= $target(final_channel_density) }] \
    [format "%.1f%% of the sram channel, at most %.1f%%" $density $target(final_channel_density)]
  report_figure channel-sizing [format "%.1f%% against the %.0f%% the channel was sized for" $density $target(channel_density)]
  report_item utilization [expr { $utilization <= $target(final_utilization) }] \
    [format "%.1f%%, at most %.1f%% %s" $utilization $target(final_utilization) $areas]
  report_figure utilization-sizing [format "%.1f%% against the %.0f%% that sized the core" $utilization $target(utilization)]
}

# scan: every flip-flop a scan flop, and the planned chain count
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    incr scan
  } elseif { [string match sg13g2_df* $name] } {
    lappend plain [$inst getName]
  }
}
report_item scan-flops [expr { $scan > 0 && [llength $plain] == 0 }] \
  "$scan scan flops, [llength $plain] plain flops"
foreach name [lrange $plain 0 9] {
  puts "     $name"
}
report_item scan-chains [expr { [setting TCF_SCAN_CHAINS] == $target(chains) }] \
  "TCF_SCAN_CHAINS [setting TCF_SCAN_CHAINS]"

report_item routing-layers [expr { [setting MIN_ROUTING_LAYER] == $target(min_layer)
  && [setting MAX_ROUTING_LAYER] == $target(max_layer) }] \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

if { $failures > 0 } {
  puts "floorplan check ($stage): $failures missed"
  exit 1
}
puts "floorplan check ($stage): all met"
