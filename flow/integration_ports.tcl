# port timing of one corner at the pins, with only that corner's views loaded
set corner $::env(TCF_CORNER)
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_func.sdc
read_spef $::env(TCF_SPEF)

proc ns {seconds} {
  expr { $seconds * 1e9 }
}

proc worst_path {direction port delay {through {}}} {
  set arguments [list -$direction [get_ports $port] -path_delay $delay]
  if { $through != "" } {
    lappend arguments -through [get_pins $through]
  }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if { $path == "" } {
    error "no $delay path $direction $port"
  }
  return $path
}

# register endpoints only, so that spi_cs_n is not judged by its pad enable path
proc worst_register_path {port delay} {
  set found ""
  foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    if { [get_property [get_property $path endpoint] is_port] } {
      continue
    }
    if { $found == "" || [get_property $path slack] < [get_property $found slack] } {
      set found $path
    }
  }
  if { $found == "" } {
    error "no $delay path from $port to a register"
  }
  return $found
}

# data input of the output pad on a port, so that the pad enable path of
# spi_miso is timed apart from its data
proc data_pin {port} {
  foreach pin [get_pins -of_objects [get_nets $port]] {
    set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/c2p]
    if { $data != "" } {
      return [get_full_name $data]
    }
  }
  error "no output pad on $port"
}

# the constraints set no multicycle path, so a setup check captures one
# period of the target clock after the launch
proc capture_edge {path} {
  ns [[$path target_clk] period]
}

proc start_arrival {path} {
  get_property [lindex [get_property $path points] 0] arrival
}

proc end_name {path} {
  get_full_name [get_property $path endpoint]
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

set inputs [concat [port_names {samp_d[*]}] spi_mosi spi_cs_n]
set outputs [concat [port_names {rec_d[*]}] rec_valid spi_miso]
set enable u_pad_spi_miso/c2p_en

proc port_path {port delay} {
  if { $port in $::outputs } {
    return [worst_path to $port $delay [data_pin $port]]
  }
  if { $port == "spi_cs_n" } {
    return [worst_register_path $port $delay]
  }
  return [worst_path from $port $delay]
}

# slack against the port budgets as constrained
set slacks {}
foreach port [concat $inputs $outputs] {
  foreach delay {max min} {
    dict set slacks $port $delay [get_property [port_path $port $delay] slack]
  }
}
foreach delay {max min} {
  dict set slacks enable $delay [get_property [worst_path from spi_cs_n $delay $enable] slack]
}

# The windows at the pins are timed again without clock uncertainty, which is
# the board's allowance for jitter and not a property of the chip. Derates
# and reconvergence pessimism stay, as in sign-off.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

set table [open $::env(TCF_OUT) w]
puts $table "# corner\tport\tcheck\tbudget_ns\tslack_ns\twindow_ns\tpath"

# inputs: setup time needed before the capturing edge at the pins, and hold
# time needed after it
foreach port $inputs {
  foreach delay {max min} check {setup hold} {
    set path [port_path $port $delay]
    set slack [get_property $path slack]
    if { $check == "setup" } {
      set window [expr { [capture_edge $path] - ([start_arrival $path] + $slack) }]
    } else {
      set window [expr { [start_arrival $path] - $slack }]
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $corner $port $check [start_arrival $path] \
      [dict get $slacks $port $delay] $window [end_name $path]]
  }
}

# outputs: latest and earliest change after the launching edge of the
# forwarded clock at its pin (spi_sclk at its pad for spi_miso)
foreach port $outputs {
  foreach delay {max min} check {latest earliest} {
    set path [port_path $port $delay]
    set slack [get_property $path slack]
    set margin [ns [$path margin]]
    if { $check == "latest" } {
      set window [expr { [capture_edge $path] - $margin - $slack }]
    } else {
      set window [expr { $slack + $margin }]
    }
    set budget [expr { $check == "latest" ? $margin : 0.0 - $margin }]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $corner $port $check $budget \
      [dict get $slacks $port $delay] $window [get_full_name [get_property $path startpoint]]]
  }
}

# pad enable of spi_miso: delay from spi_cs_n at its pin to spi_miso at its pin
foreach delay {max min} check {latest earliest} {
  set path [worst_path from spi_cs_n $delay $enable]
  set points [get_property $path points]
  set window [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
  puts $table [format "%s\t%s\t%s\t-\t%.3f\t%.3f\t%s" $corner spi_cs_n_to_spi_miso $check \
    [dict get $slacks enable $delay] $window $enable]
}
close $table
puts "ports: [llength $inputs] inputs and [llength $outputs] outputs timed at the $corner corner"
