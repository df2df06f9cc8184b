# reset assertion of each fifo half at its partner's synchronizers, at one
# corner with only that corner's views loaded
set corner $::env(TCF_CORNER)
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
read_spef $::env(TCF_SPEF)
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_reset.sdc
set sta_preset_clear_arcs_enabled 1

proc meta_inputs { nets } {
  set registers [get_cells -of_objects [get_pins -of_objects [get_nets $nets] -filter "direction == output"]]
  return [get_pins -of_objects $registers -filter "lib_pin_name == D"]
}

# the fall of the reset pad through the half's own preset or clear arc to one
# synchronizer input: arrival less the clock arrival at that flop, the flop's
# setup or hold time, and the register of the half that the path passes
proc reset_arrival { port fifo pin delay } {
  set ends [find_timing_paths -fall_from [get_ports $port] -to $pin -path_delay $delay -group_path_count 1]
  if { [llength $ends] != 1 } {
    return {}
  }
  set end [lindex $ends 0]
  set register ""
  foreach path_pin [[$end path] pins] {
    set name [get_full_name $path_pin]
    if { [string match $fifo.* $name] && [lsearch -exact {RESET_B SET_B} [get_property $path_pin lib_pin_name]] >= 0 } {
      set register [file dirname $name]
    }
  }
  if { $register == "" } {
    return {}
  }
  return [list [expr { 1e9 * ([[$end path] arrival] - [$end target_clk_delay]) }] \
    [expr { 1e9 * [$end margin] }] $register]
}

if { [info exists ::env(TCF_RESET_SPREAD_CASE)] && $::env(TCF_RESET_SPREAD_CASE) != "" } {
  source $::env(TCF_RESET_SPREAD_CASE)
}

set failures 0
puts [format "%-12s %-6s %9s %9s %-4s %9s %9s %9s %s" pair corner flag_ns pointer_ns bit spread_ns bound_ns margin_ns result]
foreach pair $reset_spread_pairs {
  lassign $pair name fifo port partner flag_sync pointer_sync
  set period [get_property [get_clocks $partner] period]

  set flag_pin [meta_inputs "$fifo.$flag_sync.g_bit\\\[1\\\].sync_meta"]
  set pointer_pins [meta_inputs "$fifo.$pointer_sync.g_bit*sync_meta"]
  if { [llength $flag_pin] != 1 || [llength $pointer_pins] < 2 } {
    puts "FAIL $name $corner: synchronizers not found ([llength $flag_pin] flag, [llength $pointer_pins] pointer)"
    incr failures
    continue
  }

  set flag [reset_arrival $port $fifo $flag_pin max]
  if { $flag == {} } {
    puts "FAIL $name $corner: no path from the fall of $port through the half's flag register to [get_full_name $flag_pin]"
    incr failures
    continue
  }
  lassign $flag flag_arrival flag_setup flag_register
  puts "  $name flag [get_full_name $flag_pin] through $flag_register"

  set worst {}
  set missing 0
  foreach pin $pointer_pins {
    set pointer [reset_arrival $port $fifo $pin min]
    if { $pointer == {} } {
      puts "FAIL $name $corner: no path from the fall of $port through the half's pointer register to [get_full_name $pin]"
      incr missing
      continue
    }
    lassign $pointer pointer_arrival pointer_hold pointer_register
    set spread [expr { $flag_arrival - $pointer_arrival }]
    set bound [expr { (1.0 - $reset_spread_uncertainty) * $period - $flag_setup - $pointer_hold }]
    set margin [expr { $bound - $spread }]
    puts [format "  %s pointer %s through %s: %.3f ns, hold %.3f ns" $name [get_full_name $pin] \
      $pointer_register $pointer_arrival $pointer_hold]
    if { $worst == {} || $margin < [lindex $worst 4] } {
      set bit [regsub {.*g_bit\[([0-9]+)\].*} [get_full_name $pin] {\1}]
      set worst [list $pointer_arrival $bit $spread $bound $margin]
    }
  }
  if { $missing > 0 } {
    incr failures
    continue
  }

  lassign $worst pointer_arrival bit spread bound margin
  set result [expr { $margin >= 0 ? "PASS" : "FAIL" }]
  if { $margin < 0 } {
    incr failures
  }
  puts [format "%-12s %-6s %9.3f %9.3f %-4s %9.3f %9.3f %9.3f %s" $name $corner $flag_arrival \
    $pointer_arrival $bit $spread $bound $margin $result]
}

if { $failures > 0 } {
  puts "FAIL check-reset-spread $corner: $failures of [llength $reset_spread_pairs] pairs over the bound or not timed"
  exit 1
}
puts "PASS check-reset-spread $corner: [llength $reset_spread_pairs] pairs within the bound"
