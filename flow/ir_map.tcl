set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(TCF_DB)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_func.sdc
if { [info exists ::env(TCF_SPEF)] && $::env(TCF_SPEF) != "" } {
  read_spef $::env(TCF_SPEF)
  set parasitics [file tail $::env(TCF_SPEF)]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# limit and case
set supply 1.2
set limit_pct $::env(TCF_IR_LIMIT)
if { [info exists ::env(TCF_IR_CASE)] && $::env(TCF_IR_CASE) != "" } {
  source $::env(TCF_IR_CASE)
}
if { ![string is double -strict $limit_pct] } {
  error "no ir drop limit given"
}

# feeds: each supply pad's straps between the pad and the core ring, made the
# rail's pins, since the solver feeds a net over its pins
set block [ord::get_db_block]
foreach {rail master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $rail]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port == "" } {
    set port [odb::dbBTerm_create $net ${rail}_pads]
  }
  set feeds 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set pad [$inst getBBox]
    set pin [odb::dbBPin_create $port]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin]
             && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin] } {
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $pin setPlacementStatus FIRM
    incr feeds
  }
  puts "$rail fed at $feeds pads"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# pictures: the core and its ring, title above
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin 50.0
set x0 [expr { [$core xMin] / double($dbu) - $margin }]
set y0 [expr { [$core yMin] / double($dbu) - $margin }]
set x1 [expr { [$core xMax] / double($dbu) + $margin }]
set y1 [expr { [$core yMax] / double($dbu) + $margin }]
set title_x [expr { ($x0 + $x1) / 2.0 }]
set title_y [expr { $y1 + 20.0 }]
set area [list $x0 $y0 $x1 [expr { $y1 + 40.0 }]]

set out $::env(TCF_OUT)
set scene [sta::cmd_scene]
set results {}
foreach activity $::env(TCF_ACTIVITY) {
  set workload [file rootname [file tail $activity]]

  # activity of the whole bench run on the netlist
  read_saif -scope $::env(TCF_ACTIVITY_SCOPE) $activity
  set pins [concat [get_pins -hierarchical *] [get_ports *]]
  set origins {}
  foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  set annotated [expr { [dict exists $origins saif] ? [dict get $origins saif] : 0 }]
  set annotated_pct [expr { 100.0 * $annotated / [llength $pins] }]
  puts [format "%s: %d of %d pins from the run (%.1f %%), %s" $workload $annotated [llength $pins] \
    $annotated_pct $origins]
  if { $annotated_pct < $::env(TCF_MIN_ANNOTATED) } {
    error "$workload: $activity gives the activity of $annotated_pct % of the pins, under $::env(TCF_MIN_ANNOTATED) %"
  }

  # power of the core and banks, pads apart
  set power 0.0
  set pads 0.0
  foreach inst [get_cells *] {
    set inst_power [lindex [sta::instance_power $inst $scene] 3]
    if { [[[sta::sta_to_db_inst $inst] getMaster] isPad] } {
      set pads [expr { $pads + $inst_power }]
    } else {
      set power [expr { $power + $inst_power }]
    }
  }
  set power_mw [expr { $power * 1e3 }]
  puts [format "%s: %.1f mW in the core and banks, %.1f mW in the pads" $workload $power_mw [expr { $pads * 1e3 }]]

  # each rail solved, then drawn in the viewer
  set script [open $out/${workload}_pictures.tcl w]
  puts $script {gui::set_display_controls "*" visible false}
  puts $script {gui::set_display_controls "Instances/Macro" visible true}
  puts $script {gui::set_display_controls "Misc/Labels" visible true}
  puts $script {gui::set_display_controls "Heat Maps/IR Drop" visible true}
  puts $script "gui::set_heatmap IRDrop Layer Metal1"
  puts $script "gui::set_heatmap IRDrop ShowLegend 1"
  foreach rail {VDD VSS} {
    set csv $out/${workload}_$rail.csv
    analyze_power_grid -net $rail -voltage_file $csv

    # the worst drop is taken over the cells' and banks' supply pins alone. The
    # solver gives each pad's own current to nodes of that pad, which stand
    # apart from the core grid, so their drop is the pad's and not the grid's.
    # The pads are not zeroed with psm::set_inst_power, because in this
    # openroad it adds to the power taken from sta instead of replacing it.
    set worst -1.0
    set worst_all 0.0
    set bank_worst -1.0
    set handle [open $csv]
    gets $handle
    while { [gets $handle line] >= 0 } {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr { $rail == "VDD" ? $supply - $voltage : $voltage }]
      set worst_all [expr { max($worst_all, $drop) }]
      if { $terminal ni {VDD VSS VDD! VDDARRAY! VSS!} } {
        continue
      }
      if { $drop > $worst } {
        set worst $drop
        set worst_at [list $inst $x $y]
      }
      if { [string index $terminal end] == "!" } {
        set bank_worst [expr { max($bank_worst, $drop) }]
      }
    }
    close $handle
    if { $worst < 0.0 || $bank_worst < 0.0 } {
      error "$csv holds no cell or bank supply pin of $rail"
    }
    set drop_pct [expr { 100.0 * $worst / $supply }]
    lappend results [list $workload $rail $power_mw [expr { $worst * 1e3 }] $drop_pct \
      [expr { $bank_worst * 1e3 }] {*}$worst_at $annotated_pct]

    # the colour range is given in percent of the map's own range, which
    # reaches the pad nodes
    set title [format "%s %s on %s: %.1f mW in the core and banks, worst drop %.2f mV (%.2f %% of %.1f V)" \
      $workload $rail [file tail $::env(TCF_DB)] $power_mw [expr { $worst * 1e3 }] $drop_pct $supply]
    puts $script "gui::clear_labels"
    puts $script [list gui::add_label $title_x $title_y $title]
    puts $script "gui::set_heatmap IRDrop Net $rail"
    puts $script "gui::set_heatmap IRDrop DisplayMin 0"
    puts $script "gui::set_heatmap IRDrop DisplayMax [expr { min(100.0, 100.0 * $worst / $worst_all) }]"
    puts $script "gui::set_heatmap IRDrop rebuild"
    puts $script [list save_image -area $area -resolution 1.5 $out/${workload}_$rail.png]
  }
  close $script
  gui::show "source $out/${workload}_pictures.tcl" false
}

# summary, and the limit at the workload of higher power
set lines [list "database [file tail $::env(TCF_DB)], parasitics $parasitics, limit $limit_pct % at the higher power"]
lappend lines [format "%-12s %-4s %9s %8s %8s %13s %7s %7s %13s  %s" workload rail power_mw drop_mv drop_pct \
  bank_drop_mv x_um y_um annotated_pct worst_instance]
set highest {}
set highest_power -1.0
foreach result $results {
  lassign $result workload rail power_mw drop_mv drop_pct bank_mv inst x y annotated_pct
  lappend lines [format "%-12s %-4s %9.2f %8.2f %8.3f %13.2f %7.1f %7.1f %13.1f  %s" $workload $rail $power_mw \
    $drop_mv $drop_pct $bank_mv $x $y $annotated_pct $inst]
  if { $power_mw > $highest_power } {
    set highest $workload
    set highest_power $power_mw
  }
}

set misses 0
foreach result $results {
  lassign $result workload rail power_mw drop_mv drop_pct
  if { $workload == $highest && $drop_pct > $limit_pct } {
    lappend lines [format "MISS %s %s: %.2f mV is %.3f %% of %.1f V, over %.2f %%" $workload $rail $drop_mv \
      $drop_pct $supply $limit_pct]
    incr misses
  }
}
if { $misses == 0 } {
  lappend lines [format "PASS at %s, %.1f mW" $highest $highest_power]
}
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
if { $misses > 0 } {
  exit 1
}
