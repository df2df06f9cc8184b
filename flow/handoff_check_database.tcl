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

# spef view. Every net with wire must have parasitics. Drivers without them
# are counted by kind: outputs on no net (the clock tree's dummy loads), pad
# ring nets, which abutment joins without wire, and nets with no load
set spef $::env(TCF_SPEF)
read_view read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> unannotated names] } {
  error "no annotation figure after reading $spef"
}
set kinds {unconnected {} pad_ring {} unloaded {} routed {} unrouted {}}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  if { [get_ports -quiet $name] != "" } {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  }
  if { $net == "NULL" } {
    set kind unconnected
  } elseif { [$net getWire] != "NULL" } {
    set kind routed
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    set kind unloaded
  } else {
    set kind pad_ring
    foreach pin [$net getITerms] {
      if { ![regexp {^(PAD|COVER)} [[[$pin getInst] getMaster] getType]] } {
        set kind unrouted
      }
    }
  }
  dict lappend kinds $kind $name
}
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    incr routed
  }
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output || direction == tristate"]]
incr drivers [llength [all_inputs]]
set count [dict map {kind names} $kinds { llength $names }]
puts $record "spef $corner [file tail $spef]: [expr { $routed - [dict get $count routed] }] of $routed routed nets annotated;\
  $unannotated of $drivers drivers without parasitics: [dict get $count unconnected] on no net,\
  [dict get $count pad_ring] on pad ring nets without wire, [dict get $count unloaded] with no load"
set missing [concat [dict get $kinds routed] [dict get $kinds unrouted]]
if { [llength $missing] > 0 } {
  error "spef view $spef has no parasitics for [llength $missing] driven nets, among them [lrange $missing 0 9]"
}

# func sdc view
set ::clock_tree_built 1
read_view read_sdc $::env(TCF_SDC)
puts $record "sdc func [file tail $::env(TCF_SDC)]: [llength [all_clocks]] clocks on the database"
close $record

set figures [open $::env(TCF_PORTS) w]
puts $figures [join [port_slacks] \n]
close $figures
