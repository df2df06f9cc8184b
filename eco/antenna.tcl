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

# the nets of the given pins routed again, after a diode beside each pin.
# The diodes join their nets inside the global router's incremental
# session, which sees only the changes made in it: a diode connected ahead
# of it kept its net's old guides, and the router left the net as it was
proc antenna_eco_round { block pins diode first } {
  set_global_routing_layer_adjustment Metal2 $::env(TCF_ECO_METAL2_ADJUSTMENT)
  set_global_routing_layer_adjustment Metal3 $::env(TCF_ECO_METAL3_ADJUSTMENT)
  global_route -start_incremental
  set fillers 0
  set index $first
  foreach pin [lsort [dict keys $pins]] {
    incr fillers [antenna_eco_diode $block [antenna_eco_iterm $block $pin] $diode antenna_eco_$index]
    incr index
  }
  check_placement -verbose
  set nets [antenna_eco_nets $block $pins]
  foreach name $nets {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_eco.rpt
  repair_antennas -jumper_only -ratio_margin $::env(TCF_ANTENNA_ECO_MARGIN) -iterations 1
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/antenna_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/antenna_eco_maze.log -verbose 1
  return [list $fillers $nets]
}

proc antenna_eco_nets { block pins } {
  set nets {}
  foreach pin [dict keys $pins] {
    lappend nets [[[antenna_eco_iterm $block $pin] getNet] getName]
  }
  return [lsort -unique $nets]
}

# three filler sites in a row, the nearest to the pin: the fillers of each
# row near it are joined into runs, and the diode goes where a run is wide
# enough, as close to the pin's x as the run allows
proc antenna_eco_site { block pin diode } {
  set box [$pin getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set width [$diode getWidth]
  set reach 40000
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set fill [$inst getBBox]
    if { abs([$fill xMin] - $px) > $reach || abs([$fill yMin] - $py) > $reach } {
      continue
    }
    dict lappend rows [$fill yMin] [list [$fill xMin] [$fill xMax] $inst]
  }
  set best ""
  dict for {y fills} $rows {
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 inst
      if { [llength $runs] > 0 && [lindex $runs end 1] == $x0 } {
        lset runs end 1 $x1
        lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
      } else {
        lappend runs [list $x0 $x1 [list $inst]]
      }
    }
    foreach run $runs {
      lassign $run x0 x1 insts
      if { $x1 - $x0 < $width } {
        continue
      }
      set site [[[lindex $insts 0] getMaster] getWidth]
      set x [expr { min(max($px - $width / 2, $x0), $x1 - $width) }]
      set x [expr { $x0 + ($x - $x0) / $site * $site }]
      set row_height [[[lindex $insts 0] getMaster] getHeight]
      set distance [expr { abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $x $y $insts]
      }
    }
  }
  if { $best == "" } {
    error "antenna eco: no filler run of [expr { $width / 1000.0 }] um within [expr { $reach / 1000.0 }] um of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lrange $best 1 end]
}

# a diode in the fillers' place; the fillers it overlaps are removed
proc antenna_eco_diode { block pin diode name } {
  lassign [antenna_eco_site $block $pin $diode] x y fills
  set x1 [expr { $x + [$diode getWidth] }]
  set removed {}
  set orient ""
  foreach fill $fills {
    set box [$fill getBBox]
    if { [$box xMax] > $x && [$box xMin] < $x1 } {
      set orient [$fill getOrient]
      lappend removed [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  set inst [odb::dbInst_create $block $diode $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$pin getNet]
  puts "antenna eco: diode $name at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um on [[$pin getNet] getName], fillers removed: [join $removed { }]"
  return [llength $removed]
}

# each round puts a diode beside every pin within the margin and routes
# its net again. The global router's jumper pass runs on those nets first,
# so that a net which metal alone can mend gets a jump to a higher layer
set pins [antenna_eco_pins $report $margin]
set diodes 0
set fillers 0
set rerouted {}
for { set round 0 } { [dict size $pins] > 0 } { incr round } {
  if { $round == $::env(TCF_ANTENNA_ECO_ROUNDS) } {
    error "antenna eco: [dict size $pins] pins still within the margin after $round rounds"
  }
  puts "antenna eco: round $round, [dict size $pins] pins within $::env(TCF_ANTENNA_ECO_MARGIN)% of a limit"
  lassign [antenna_eco_round $block $pins $diode $diodes] removed nets
  incr diodes [dict size $pins]
  incr fillers $removed
  set rerouted [lsort -unique [concat $rerouted $nets]]
  set pins [antenna_eco_pins $report $margin]
}

filler_placement -prefix ANTENNA_ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
puts "antenna eco: $diodes diodes in place of $fillers fillers, [llength $rerouted] nets routed again"
if { [check_antennas] > 0 } {
  error "antenna eco: check_antennas finds violations"
}
orfs_write_db $::env(RESULTS_DIR)/antenna.odb
