# the liberty view of one corner, placed alone under a top of the netlist's
# ports and timed with the func sdc's port constraints
source $::env(TCF_ROOT)/flow/handoff_common.tcl
set corner $::env(TCF_CORNER)
set liberty $::env(TCF_LIBERTY)
set work $::env(TCF_WORK)
set record [open $::env(TCF_RECORD) w]

read_view read_liberty $liberty
set cell [get_lib_cells -quiet */tcf_chip]
if { $cell == "" } {
  error "liberty view $liberty has no cell tcf_chip"
}
set ports 0
foreach pin [get_lib_pins */tcf_chip/*] {
  if { ![$pin is_bus] } {
    incr ports
  }
}
puts $record "liberty $corner [file tail $liberty]: cell tcf_chip, $ports ports, [llength [$cell timing_arc_sets]] timing arcs"

# a top with the ports of the netlist, declarations taken as they stand
set file [open $::env(TCF_NETLIST)]
set header {}
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s} $line] } {
    lappend header $line
  }
  if { [regexp {^\s*wire\s} $line] } {
    break
  }
}
close $file
set names {}
foreach line $header {
  lappend names [lindex [string trimright $line {; }] end]
}
set top [open $work/board_$corner.v w]
puts $top "module tcf_chip_board ([join $names {, }]);"
puts $top [join $header \n]
puts $top " tcf_chip u_chip ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $top endmodule
close $top
read_verilog $work/board_$corner.v
link_design tcf_chip_board

# the func sdc without the commands that name inner objects
set file [open $::env(TCF_SDC)]
set text [read $file]
close $file
set ports [open $work/board_$corner.sdc w]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if { ![info complete $command] || [string index [string trimright $command] end] == "\\" } {
    continue
  }
  if { ![regexp {^\s*(#|current_design|$)} $command] && ![regexp {get_pins|get_cells|get_nets} $command] } {
    puts -nonewline $ports $command
  }
  set command ""
}
close $ports
read_view read_sdc $work/board_$corner.sdc

# against the database's figures of the same corner
set file [open $::env(TCF_PORTS)]
set reference [split [string trim [read $file]] \n]
close $file
puts $record "port timing $corner, func, worst slack in ns: database with spef, then liberty"
foreach line [port_slacks] known $reference {
  lassign $line group check slack
  lassign $known known_group known_check known_slack
  if { "$group $check" != "$known_group $known_check" } {
    error "port figures of the database and the liberty do not pair up at $line"
  }
  set between [lrange $known 3 end]
  if { [string is double -strict $slack] && [string is double -strict $known_slack] } {
    set difference [format %+.3f [expr { $slack - $known_slack }]]
  } else {
    set difference ""
  }
  puts $record [string trimright [format "  %-12s %-5s %8s %8s %7s  %s" $group $check $known_slack $slack $difference $between]]
}
close $record
