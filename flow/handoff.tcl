# liberty of one corner, in a session with only that corner loaded, because
# with several corners loaded a view takes another corner's delays
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
read_spef $::env(TCF_SPEF)
report_parasitic_annotation

# write_timing_model counts a port's driving cell into every arc, so the view
# is written without any set_driving_cell of the mode's files
set driving_cells 0
set command [namespace origin set_driving_cell]
rename $command {}
foreach name [lsort -unique [list ::set_driving_cell $command]] {
  proc $name {args} {
    incr ::driving_cells
  }
}

set ::clock_tree_built 1
foreach sdc $::env(TCF_SDC) {
  read_sdc $sdc
}
puts "handoff: $driving_cells set_driving_cell commands left out"

set liberty $::env(TCF_LIBERTY)
write_timing_model $liberty

set file [open $liberty]
set text [read $file]
close $file

# index of the brace that closes the group opened after start
proc group_end { text start } {
  set depth 0
  for { set end [string first "\{" $text $start] } { $end < [string length $text] } { incr end } {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    if { $depth == 0 } {
      return $end
    }
  }
  error "group at $start of the liberty view does not close"
}

# write_timing_model sets the session's derates aside, so the checks that it
# writes on the inputs would carry no on-chip variation. Each is measured
# again here as the model measures it (data delay, clock latency and the
# register's check), with the mode's derates, and written over the model's.
# Paths under a set_max_delay (the resets) are not checks there and keep the
# model's values.
set checks {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        if { ![$end is_check] } {
          continue
        }
        set start [lindex [get_property $end points] 0]
        set data [expr { [$end data_arrival_time] * 1e9 - [get_property $start arrival] }]
        set latency [expr { [$end target_clk_delay] * 1e9 }]
        set margin [expr { [$end margin] * 1e9 }]
        if { $delay == "max" } {
          set value [expr { $data - $latency + $margin }]
          set type setup
        } else {
          set value [expr { $latency - $data + $margin }]
          set type hold
        }
        set clock [get_full_name [get_property [$end target_clk] sources]]
        set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
        set key [list $name $clock ${type}_$edge $transition]
        if { ![dict exists $checks $key] || $value > [dict get $checks $key] } {
          dict set checks $key $value
        }
      }
    }
  }
}

set written 0
dict for {key value} $checks {
  lassign $key name clock type transition
  set pin [string first "pin(\"$name\")" $text]
  if { $pin < 0 } {
    error "$liberty has no pin $name"
  }
  set pin_end [group_end $text $pin]
  set found 0
  for { set start [string first "timing()" $text $pin] } { $start >= 0 && $start < $pin_end } \
    { set start [string first "timing()" $text $start] } {
    set end [group_end $text $start]
    set group [string range $text $start $end]
    if { [string first "related_pin : \"$clock\";" $group] >= 0 && [string first "timing_type : $type;" $group] >= 0 } {
      set table [string first "${transition}_constraint(scalar)" $group]
      set first [expr { [string first "values(\"" $group $table] + 8 }]
      if { $table < 0 || $first < 8 } {
        error "pin $name of $liberty has no $transition constraint of its $type check on $clock"
      }
      set last [expr { [string first "\"" $group $first] - 1 }]
      set group [string replace $group $first $last [format %.5f $value]]
      set text [string replace $text $start $end $group]
      set end [expr { $start + [string length $group] - 1 }]
      set pin_end [group_end $text $pin]
      incr found
    }
    set start [expr { $end + 1 }]
  }
  if { $found != 1 } {
    error "pin $name of $liberty has $found $type checks on $clock"
  }
  incr written
}
puts "handoff: $written input checks written with the derates"

# write_timing_model relates a forwarded clock's output to that clock itself,
# which a reader drops (STA-1212), so the top would see the clock without its
# latency. The pin gets a combinational arc from its master clock's port
# instead, with the delays measured here without derates, as the model's own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set forwarded 0
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] && [get_full_name [get_property $clock sources]] == $name } {
      set forwarded 1
    }
  }
  if { !$forwarded } {
    continue
  }

  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set master [get_property $driver clocks]
  if { [llength $driver] != 1 || [llength $master] != 1 } {
    error "forwarded clock $name has no single driver and master clock"
  }
  set source [get_full_name [get_property $master sources]]
  set fall_edge [expr { [lindex [$master waveform] 1] * 1e9 }]

  set start [string first "pin(\"$name\")" $text]
  if { $start < 0 } {
    error "$liberty has no pin $name"
  }
  set end [group_end $text $start]
  if { ![regexp {index_1\("([^"]*)"\)} [string range $text $start $end] -> index] } {
    error "pin $name of $liberty has no load index"
  }

  set tables {cell_rise {} rise_transition {} cell_fall {} fall_transition {}}
  foreach load [split $index ,] {
    set_load [string trim $load] $port
    dict lappend tables cell_rise [format %.5f [get_property $driver arrival_max_rise]]
    dict lappend tables rise_transition [format %.5f [get_property $driver slew_max_rise]]
    dict lappend tables cell_fall [format %.5f [expr { [get_property $driver arrival_max_fall] - $fall_edge }]]
    dict lappend tables fall_transition [format %.5f [get_property $driver slew_max_fall]]
  }

  set group "pin(\"$name\") \{\n      direction : output;\n      capacitance : 0.0000;\n"
  append group "      timing() \{\n        related_pin : \"$source\";\n"
  append group "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
  dict for {table values} $tables {
    append group "        $table\(template_1\) \{\n          index_1(\"$index\");\n"
    append group "          values(\"[join $values ,]\");\n        \}\n"
  }
  append group "      \}\n    \}"
  set text [string replace $text $start $end $group]
  puts "handoff: $name written as a combinational arc from $source"
}

set file [open $liberty w]
puts -nonewline $file $text
close $file
