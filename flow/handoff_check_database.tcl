# reference timing of one corner: the final database with the handed-off
# spef and func sdc of that corner
source $::env(TCF_ROOT)/flow/corner_views.tcl
source $::env(TCF_ROOT)/flow/handoff_common.tcl
read_db $::env(TCF_DB)
set corner $::env(TCF_CORNER)
set record [open $::env(TCF_RECORD) w]

# design counts
set block [ord::get_db_block]
set physical [physical_masters]
set instances 0
set removed 0
set pads 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if { [$master getName] in $physical } {
    incr removed
  }
  if { [string match PAD* [$master getType]] && [$master getType] != "PAD_SPACER" } {
    incr pads
  }
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
puts $record "database instances $instances"
puts $record "database physical $removed"
puts $record "database ports [llength [$block getBTerms]]"
puts $record "database pads $pads"
puts $record "database die [expr { [$die xMax] / double($micron) }] [expr { [$die yMax] / double($micron) }]"

# spef view
set spef $::env(TCF_SPEF)
read_view read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "no annotation figure after reading $spef"
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
incr drivers [llength [all_inputs]]
puts $record "spef $corner [file tail $spef]: $unannotated of $drivers drivers unannotated"
if { $unannotated > 0.1 * $drivers } {
  error "spef view $spef leaves $unannotated of $drivers drivers unannotated"
}

# func sdc view
set ::clock_tree_built 1
read_view read_sdc $::env(TCF_SDC)
puts $record "sdc func [file tail $::env(TCF_SDC)]: [llength [all_clocks]] clocks on the database"
close $record

set figures [open $::env(TCF_PORTS) w]
puts $figures [join [port_slacks] \n]
close $figures
