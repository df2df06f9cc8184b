set corner $::env(TCF_CORNER)
set mode $::env(TCF_MODE)

# one corner a session, so that no clock latency mixes two corners
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
read_spef $::env(TCF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_$mode.sdc

# macro clock pins join the domain whose clock reaches them
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_pins {}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      lappend macro_pins $pin
    }
  }
}

set failures 0
puts [format "%-9s %-5s %-6s %6s %8s %8s %8s %8s" clock mode corner sinks early_ns late_ns skew_ns result]
foreach clock {core_clk samp_clk spi_sclk} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $macro_pins {
    foreach source [get_property $pin clocks] {
      if { [get_name $source] == $clock } {
        lappend sinks $pin
      }
    }
  }

  # the latest arrival of the rising edge at each sink, counted from the clock
  # port, so that the pad's own delay is part of the insertion delay
  set earliest 1e9
  set latest -1e9
  set earliest_pin ""
  set latest_pin ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr { $latest - $earliest }]
  set ok [expr { [llength $sinks] > 0 && $skew <= $::env(TCF_SKEW_LIMIT) && $latest <= $::env(TCF_INSERTION_LIMIT) }]
  if { !$ok } {
    incr failures
  }
  puts [format "%-9s %-5s %-6s %6d %8.3f %8.3f %8.3f %8s" $clock $mode $corner [llength $sinks] \
    $earliest $latest $skew [expr { $ok ? "PASS" : "FAIL" }]]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
}

# the forwarded clock leaves beside the record output registers
set output_registers {}
foreach port [get_ports {rec_d[*] rec_valid}] {
  foreach register [get_fanin -to [get_nets [get_full_name $port]] -startpoints_only -only_cells] {
    foreach clock_pin [get_pins -of_objects $register -filter "is_clock"] {
      lappend output_registers [get_property $clock_pin arrival_max_rise]
    }
  }
}
set pad_cell [get_cells -of_objects [get_pins -of_objects [get_nets rec_clk]] -filter "ref_name =~ sg13g2_IOPad*"]
if { [llength $output_registers] == 0 || [llength $pad_cell] != 1 } {
  puts "check-clocks $mode $corner: record output registers or rec_clk pad not found"
  exit 1
}
puts [format "record output registers %.3f to %.3f ns, rec_clk pad input %.3f ns" \
  [tcl::mathfunc::min {*}$output_registers] [tcl::mathfunc::max {*}$output_registers] \
  [get_property [get_pins [get_full_name $pad_cell]/c2p] arrival_max_rise]]

if { $failures > 0 } {
  puts "check-clocks $mode $corner: $failures domains over the limits"
  exit 1
}
puts "check-clocks $mode $corner: all domains within the limits"
