# antenna ECO on the base's final database. OpenROAD's check_antennas
# counts metal area a little lower than the kit's deck made stricter (make
# antenna-strict), so a gate just under a limit here can be over it in the
# GDS: in release 1.1 the input of fanout4004 read 199.79 against 200 here
# and 200.51 on the stricter deck. Every gate pin within TCF_ANTENNA_ECO_MARGIN
# percent of a limit gets a diode in filler sites beside it. No cell of the
# base moves, and only the fillers under a diode are removed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(TCF_ANTENNA_ECO_DIODE)]
set margin [expr { 1.0 - $::env(TCF_ANTENNA_ECO_MARGIN) / 100.0 }]
set report $::env(REPORTS_DIR)/antenna_eco.rpt

# a pin as check_antennas names it, instance/terminal
proc antenna_eco_iterm { block name } {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    error "antenna eco: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm == "NULL" } {
    error "antenna eco: no pin $name in the database"
  }
  return $iterm
}

# pins within the margin of a limit, from the verbose report; a line with a
# ratio that is not read stops the step
proc antenna_eco_pins { report margin } {
  check_antennas -verbose -report_file $report
  set pins [dict create]
  set ratio ""
  set read 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^Pin:\s+(\S+)} $line -> pin] } {
      continue
    } elseif { [regexp {area ratio:\s+([-0-9.eE+]+)$} $line -> ratio] } {
      incr read
    } elseif { [regexp {^Required ratio:\s+([-0-9.eE+]+)\s+\((.*)\)$} $line -> required kind] } {
      if { $ratio == "" } {
        error "antenna eco: a limit without its ratio in $report: $line"
      }
      if { $required > 0 && $ratio >= $margin * $required } {
        if { ![dict exists $pins $pin] || $ratio / $required > [lindex [dict get $pins $pin] 0] / [lindex [dict get $pins $pin] 1] } {
          dict set pins $pin [list $ratio $required $kind]
        }
      }
      set ratio ""
    } elseif { [regexp {ratio} $line] } {
      error "antenna eco: line not read in $report: $line"
    }
  }
  close $file
  if { $read == 0 } {
    error "antenna eco: no ratio in $report"
  }
  foreach pin [lsort [dict keys $pins]] {
    lassign [dict get $pins $pin] ratio required kind
    puts "antenna eco: $pin at $ratio against $required ($kind)"
  }
  return $pins
}

proc antenna_eco_nets { block pins } {
  set nets {}
  foreach pin [dict keys $pins] {
    lappend nets [[[antenna_eco_iterm $block $pin] getNet] getName]
  }
  return [lsort -unique $nets]
}

# the nets of the given pins routed again, after a diode beside each pin.
# Every cell of the base is locked while the legalizer puts the diodes in
# the free sites nearest their pins, and the fillers are placed again after
# the route, so that only those under a diode go. The diodes join their nets
# inside the global router's incremental session. With the router's jumper
# pass (repair_antennas -jumper_only) in each round and the fillers kept in
# place, rounds 1 to 3 of run r18 b left their nets on their old wires (the
# same six pins read the same ratios each time); this is the sequence of
# run r17 c, whose three rounds in one session each routed their nets again
proc antenna_eco_round { block pins diode first } {
  remove_fillers
  set_global_routing_layer_adjustment Metal2 $::env(TCF_ECO_METAL2_ADJUSTMENT)
  set_global_routing_layer_adjustment Metal3 $::env(TCF_ECO_METAL3_ADJUSTMENT)
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index $first
  foreach pin [lsort [dict keys $pins]] {
    set iterm [antenna_eco_iterm $block $pin]
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode antenna_eco_$index]
    $inst setLocation [expr { ([$box xMin] + [$box xMax] - [$diode getWidth]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax] - [$diode getHeight]) / 2 }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    incr index
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  for { set index $first } { [$block findInst antenna_eco_$index] != "NULL" } { incr index } {
    set inst [$block findInst antenna_eco_$index]
    set box [$inst getBBox]
    puts "antenna eco: diode antenna_eco_$index at ([expr { [$box xMin] / 1000.0 }], [expr { [$box yMin] / 1000.0 }]) um on [[[$inst findITerm A] getNet] getName]"
  }
  set nets [antenna_eco_nets $block $pins]
  foreach name $nets {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_eco.rpt
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/antenna_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/antenna_eco_maze.log -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return $nets
}

# each round puts a diode beside every pin within the margin and routes
# its net again, until no pin is left
set fillers [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_fill_}]]
set pins [antenna_eco_pins $report $margin]
set diodes 0
set rerouted {}
for { set round 0 } { [dict size $pins] > 0 } { incr round } {
  if { $round == $::env(TCF_ANTENNA_ECO_ROUNDS) } {
    error "antenna eco: [dict size $pins] pins still within the margin after $round rounds"
  }
  puts "antenna eco: round $round, [dict size $pins] pins within $::env(TCF_ANTENNA_ECO_MARGIN)% of a limit"
  set nets [antenna_eco_round $block $pins $diode $diodes]
  incr diodes [dict size $pins]
  set rerouted [lsort -unique [concat $rerouted $nets]]
  set pins [antenna_eco_pins $report $margin]
}
set fillers [expr { $fillers - [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_fill_}]] }]
puts "antenna eco: $diodes diodes, $fillers fewer fillers, [llength $rerouted] nets routed again"
if { [check_antennas] > 0 } {
  error "antenna eco: check_antennas finds violations"
}
orfs_write_db $::env(RESULTS_DIR)/antenna.odb
