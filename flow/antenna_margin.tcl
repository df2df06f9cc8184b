# antenna margin on the routed database of the last ECO round: OpenROAD's
# check_antennas counts metal area a little lower than the kit's deck made
# stricter (make antenna-strict), so a gate just under the limit here can be
# over it in the GDS. In run r16 c the input of fanout4004 read 199.79
# against 200 here and 200.51 on the stricter deck, and repair_antennas with
# its ratio margin left it (run r16 f). Every gate pin whose ratio at any
# layer lies within TCF_ANTENNA_CHECK_MARGIN percent of its limit gets a
# diode beside it; only the diodes move in the legalization and only their
# nets are routed again, and the check is repeated on the new wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(TCF_ANTENNA_DIODE)]
set margin [expr { 1.0 - $::env(TCF_ANTENNA_CHECK_MARGIN) / 100.0 }]
set report $::env(REPORTS_DIR)/antenna_margin.rpt

# a pin as check_antennas names it, "instance/terminal", in the database
proc antenna_margin_iterm { block name } {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set term [string range $name [expr { $slash + 1 }] end]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    error "antenna margin: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $term]
  if { $iterm == "NULL" } {
    error "antenna margin: no pin $name in the database"
  }
  return $iterm
}

# pins whose ratio is within the margin of a limit, from the verbose report;
# every line that holds a ratio must be read, or the step fails
proc antenna_margin_pins { report margin } {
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
        error "antenna margin: a limit without its ratio in $report: $line"
      }
      if { $required > 0 && $ratio >= $margin * $required } {
        dict set pins $pin [list $ratio $required $kind]
      }
      set ratio ""
    } elseif { [regexp {ratio} $line] } {
      error "antenna margin: line not read in $report: $line"
    }
  }
  close $file
  if { $read == 0 } {
    error "antenna margin: no ratio in $report"
  }
  return $pins
}

set added 0
for { set round 0 } { $round < $::env(TCF_ANTENNA_ITERATIONS) } { incr round } {
  check_antennas -verbose -report_file $report
  set pins [antenna_margin_pins $report $margin]
  puts "antenna margin round $round: [dict size $pins] pins within $::env(TCF_ANTENNA_CHECK_MARGIN)% of their limit"
  if { [dict size $pins] == 0 } {
    break
  }

  remove_fillers
  set_global_routing_layer_adjustment Metal2 $::env(TCF_ECO_METAL2_ADJUSTMENT)
  set_global_routing_layer_adjustment Metal3 $::env(TCF_ECO_METAL3_ADJUSTMENT)
  global_route -start_incremental
  set nets [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {pin figures} $pins {
    set iterm [antenna_margin_iterm $block $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name antenna_margin_${round}_$added
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation [expr { ([$box xMin] + [$box xMax] - [$diode getWidth]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax] - [$diode getHeight]) / 2 }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set nets [$net getName] $net
    puts "antenna margin: $name at $pin on [$net getName], ratio [lindex $figures 0] against [lindex $figures 1] ([lindex $figures 2])"
    incr added
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_margin.rpt
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/antenna_margin_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/antenna_margin_maze.log -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
if { $round == $::env(TCF_ANTENNA_ITERATIONS) } {
  check_antennas -verbose -report_file $report
  set pins [antenna_margin_pins $report $margin]
  if { [dict size $pins] > 0 } {
    error "antenna margin: [dict size $pins] pins still within the margin after $round rounds: [dict keys $pins]"
  }
}
puts "antenna margin: $added diodes"
if { [check_antennas] > 0 } {
  error "antenna margin: check_antennas finds violations"
}
orfs_write_db $::env(RESULTS_DIR)/antenna_margin.odb
