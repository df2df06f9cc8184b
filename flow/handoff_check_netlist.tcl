# a netlist view linked against the kit's cells, and a mode's sdc on it
source $::env(TCF_ROOT)/flow/corner_views.tcl
source $::env(TCF_ROOT)/flow/handoff_common.tcl
set netlist $::env(TCF_NETLIST)
set record [open $::env(TCF_RECORD) w]

set file [open $::env(TCF_DATABASE_RECORD)]
while { [gets $file line] >= 0 } {
  if { [lindex $line 0] == "database" } {
    set database([lindex $line 1]) [lindex $line 2]
  }
}
close $file

if { ![file exists $netlist] || [file size $netlist] == 0 } {
  error "netlist view $netlist is missing or empty"
}
# the kit's Liberty has no supply pins, which the physical netlist connects
if { $::env(TCF_PHYSICAL) } {
  suppress_msg 201
}
read_verilog $netlist
if { ![link_design tcf_chip] } {
  error "netlist view $netlist does not link"
}
set instances [llength [get_cells *]]
set ports 0
foreach port [get_ports *] {
  if { ![$port is_bus] } {
    incr ports
  }
}
if { $::env(TCF_PHYSICAL) } {
  set expected $database(instances)
} else {
  set expected [expr { $database(instances) - $database(physical) }]
}
puts $record "netlist [file tail $netlist]: $instances instances (database $expected), $ports ports"
if { $instances != $expected } {
  error "netlist view $netlist has $instances instances, the database $expected"
}

if { [info exists ::env(TCF_SDC)] } {
  set sdc $::env(TCF_SDC)
  read_view read_sdc $sdc
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  puts $record "sdc $::env(TCF_MODE) [file tail $sdc]: clocks [join $clocks {, }] on the netlist"
}
close $record
