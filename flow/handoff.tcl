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

# write_timing_model relates a forwarded clock's output to that clock itself,
# which a reader drops (STA-1212), so the top would see the clock without its
# latency. The pin gets a combinational arc from its master clock's port
# instead, with the delays measured here without derates, as the model's own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set file [open $liberty]
set text [read $file]
close $file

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
  set depth 0
  for { set end [string first "\{" $text $start] } { $end < [string length $text] } { incr end } {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    if { $depth == 0 } {
      break
    }
  }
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
