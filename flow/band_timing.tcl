set corner $::env(TCF_CORNER)
set mode $::env(TCF_MODE)
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_$mode.sdc
read_spef $::env(TCF_SPEF)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# routed length of a net, summed over the segments of its wire paths
proc wire_length { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0.0
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { $previous != {} } {
        incr length [expr { abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
      }
      set previous $point
    } elseif { $op == $odb::dbWireDecoder_JUNCTION } {
      set previous [$decoder getPoint]
    } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set previous {}
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [expr { $length / $::dbu }]
}

proc pin_xy { pin } {
  if { [$pin is_top_level_port] } {
    set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr { $x / $::dbu }] [expr { $y / $::dbu }]]
}

# the data part of a path as its cells, its routed wire and the distance
# covered pin to pin
proc path_figures { path_end } {
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name [get_property $path_end startpoint]]]
  set pins [lrange $pins $start end]
  set cells {}
  set wire 0.0
  set distance 0.0
  set previous {}
  foreach pin $pins {
    set xy [pin_xy $pin]
    if { $previous != {} } {
      set distance [expr { $distance + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1]) }]
    }
    set previous $xy
    if { [$pin is_top_level_port] } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      set wire [expr { $wire + [wire_length [[sta::sta_to_db_pin $pin] getNet]] }]
    } elseif { $pin != [lindex $pins 0] } {
      lappend cells [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  return [list $cells $wire $distance [pin_xy [lindex $pins 0]] [pin_xy [lindex $pins end]]]
}

# sample inputs: pad to capture register, hold and setup
puts "== band $mode $corner sample inputs"
puts [format "%-11s %-40s %8s %8s %6s %7s %8s %s" port register hold_ns setup_ns cells wire_um span_um delay_cells]
set delay_total 0
set wires {}
set hold_slacks {}
set setup_slacks {}
for { set bit 0 } { $bit < 32 } { incr bit } {
  set port [get_ports "samp_d\[$bit\]"]
  set hold [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
  if { $hold == "" } {
    error "band: no timed path from samp_d\[$bit\]"
  }
  lassign [path_figures $hold] cells wire distance
  set register [get_full_name [get_cells -of_objects [[$hold vertex] pin]]]
  set hold_slack [$hold slack]

  # a new search frees the path ends of the one before
  set setup_slack [[lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0] slack]
  set inner {}
  foreach {name master} $cells {
    if { ![string match sg13g2_IOPad* $master] } {
      lappend inner $master
    }
  }
  incr delay_total [llength $inner]
  lappend wires $wire
  lappend hold_slacks [expr { $hold_slack * 1e9 }]
  lappend setup_slacks [expr { $setup_slack * 1e9 }]
  puts [format "%-11s %-40s %8.3f %8.3f %6d %7.0f %8.0f %s" "samp_d\[$bit\]" $register \
    [expr { $hold_slack * 1e9 }] [expr { $setup_slack * 1e9 }] [llength $inner] $wire $distance [join $inner ,]]
}
puts [format "band: %s sample inputs, hold slack %.3f ns and setup slack %.3f ns at least, %d delay or buffer cells on 32 paths, routed wire %.0f to %.0f um, %.0f um on average" \
  $corner [tcl::mathfunc::min {*}$hold_slacks] [tcl::mathfunc::min {*}$setup_slacks] $delay_total [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires] [expr { [tcl::mathop::+ {*}$wires] / 32.0 }]]

# port registers: clock arrival of the capture and record output registers
puts "== band $mode $corner port registers"
set capture {}
foreach register [get_cells {u_core.u_capture.g_channel*pad_q*}] {
  lappend capture [get_property [get_pins -of_objects $register -filter "is_clock"] arrival_max_rise]
}
set output {}
foreach port [get_ports {rec_d[*] rec_valid}] {
  foreach register [get_fanin -to [get_nets [get_full_name $port]] -startpoints_only -only_cells] {
    foreach clock_pin [get_pins -of_objects $register -filter "is_clock"] {
      lappend output [get_property $clock_pin arrival_max_rise]
    }
  }
}
if { [llength $capture] != 32 || [llength $output] == 0 } {
  error "band: [llength $capture] capture registers and [llength $output] record output registers found"
}
set domain {}
foreach pin [all_registers -clock samp_clk -clock_pins] {
  lappend domain [get_property $pin arrival_max_rise]
}
set both [concat $capture $output]
set mean [expr { [tcl::mathop::+ {*}$both] / [llength $both] }]
set domain_mean [expr { [tcl::mathop::+ {*}$domain] / [llength $domain] }]
foreach {label values} [list capture $capture record_output $output port_registers $both] {
  set deviation [tcl::mathfunc::max {*}[lmap value $values { expr { abs($value - $mean) } }]]
  puts [format "band: %s %-15s %2d registers, arrival %.3f to %.3f ns, spread %.3f ns, at most %.3f ns from the port registers' mean" \
    $corner $label [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] $deviation]
}
puts [format "band: %s samp_clk domain %d registers, mean arrival %.3f ns, port registers' mean %.3f ns" \
  $corner [llength $domain] $domain_mean $mean]

# worst setup paths, one per endpoint
if { $::env(TCF_WORST) > 0 } {
  puts "== band $mode $corner worst setup paths"
  puts [format "%8s %6s %7s %8s %-17s %-17s %s" slack_ns cells wire_um span_um start_um end_um "start -> end"]
  set first 1
  set worst [find_timing_paths -path_delay max -group_path_count $::env(TCF_WORST) -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange [lsort -real -command { apply {{a b} { expr { [$a slack] < [$b slack] ? -1 : 1 } }} } $worst] 0 [expr { $::env(TCF_WORST) - 1 }]] {
    if { [$path_end check_role] != "setup" } {
      continue
    }
    lassign [path_figures $path_end] cells wire distance start end
    puts [format "%8.3f %6d %7.0f %8.0f %7.0f,%-9.0f %7.0f,%-9.0f %s -> %s" [expr { [$path_end slack] * 1e9 }] \
      [expr { [llength $cells] / 2 }] $wire $distance {*}$start {*}$end [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    if { $first } {
      set summary [format "band: %s worst setup slack %.3f ns, %s at (%.0f, %.0f) um to %s at (%.0f, %.0f) um, %.0f um of wire" \
        $corner [expr { [$path_end slack] * 1e9 }] [get_full_name [get_property $path_end startpoint]] {*}$start \
        [get_full_name [get_property $path_end endpoint]] {*}$end $wire]
      set first 0
    }
  }
  puts $summary
}
