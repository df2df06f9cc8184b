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

# core-rail groups of the pads' liberty, in pW and pJ
# A pad cell draws from vdd, vss, iovdd and iovss. Only the groups whose
# related_pg_pin is vdd come from the core rails, and the largest entry of each
# is kept, so the share given to the pads is an upper bound.
set io_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set core_leakage {}
set core_energy {}
set outputs {}
set groups {}
set handle [open $io_liberty]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*(\w+)\s*\(\s*"?(\w*)"?\s*\)\s*\{} $line -> kind name] } {
    lappend groups [list $kind $name]
    if { $kind in {leakage_power internal_power} } {
      set related_pg_pin ""
      set largest 0.0
    } elseif { $kind == "pin" } {
      set direction ""
    }
  } elseif { [regexp {^\s*\}} $line] } {
    set cell [lindex [lsearch -index 0 -inline $groups cell] 1]
    set pin [lindex [lsearch -index 0 -inline $groups pin] 1]
    set kind [lindex $groups end 0]
    set groups [lrange $groups 0 end-1]
    if { $kind == "leakage_power" && $related_pg_pin == "vdd" } {
      set known [expr { [dict exists $core_leakage $cell] ? [dict get $core_leakage $cell] : 0.0 }]
      dict set core_leakage $cell [expr { max($largest, $known) }]
    } elseif { $kind == "internal_power" && $related_pg_pin == "vdd" } {
      set known [expr { [dict exists $core_energy $cell $pin] ? [dict get $core_energy $cell $pin] : 0.0 }]
      dict set core_energy $cell $pin [expr { max($largest, $known) }]
    }
  } elseif { [regexp {^\s*(related_pg_pin|direction)\s*:\s*"?(\w+)} $line -> key value] } {
    set $key $value
  } elseif { [regexp {^\s*related_power_pin\s*:\s*(\w+)} $line -> pg_pin] } {
    if { $direction in {output inout} } {
      dict lappend outputs [lindex [lsearch -index 0 -inline $groups cell] 1] $pg_pin
    }
  } elseif { [regexp {^\s*value\s*:\s*([-+.\deE]+)} $line -> number] } {
    set largest [expr { max($largest, $number) }]
  } elseif { [regexp {^\s*"([-+.\deE, ]+)"} $line -> row] } {
    foreach number [split $row ,] {
      set largest [expr { max($largest, $number) }]
    }
  }
}
close $handle
if { [llength $groups] != 0 || [dict size $core_leakage] == 0 } {
  error "[file tail $io_liberty] was not read to its end: [llength $groups] groups open"
}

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
  set pads_core 0.0
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage inst_power
    if { ![[[sta::sta_to_db_inst $inst] getMaster] isPad] } {
      set power [expr { $power + $inst_power }]
      continue
    }
    set pads [expr { $pads + $inst_power }]

    # core-rail share of the pad
    # A pad's outputs switch on the supply of their related_power_pin, so the
    # output stages driving the board from iovdd are left out and p2c, driving
    # the core from vdd, is counted.
    set cell [get_property $inst ref_name]
    if { ![dict exists $core_leakage $cell] } {
      if { $inst_power > 0.0 } {
        error "$cell draws [expr { $inst_power * 1e3 }] mW, but [file tail $io_liberty] gives it no vdd group"
      }
      continue
    }
    set share [expr { 1e-12 * [dict get $core_leakage $cell] }]
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if { [dict exists $core_energy $cell $name] } {
        set density [lindex [get_property $pin activity] 0]
        set share [expr { $share + 1e-12 * [dict get $core_energy $cell $name] * $density }]
      }
    }
    set supplies [expr { [dict exists $outputs $cell] ? [lsort -unique [dict get $outputs $cell]] : {} }]
    if { $supplies == "vdd" } {
      set share [expr { $share + $switching }]
    } elseif { [llength $supplies] > 1 } {
      error "$cell has outputs on $supplies, whose switching power cannot be told apart"
    }

    # psm adds the power given here to the power that it takes from sta, so
    # each pad is given its share less its sta power. Its report's total power
    # counts the given power alone and reads low by the pads' sta power.
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr { $share - $inst_power }]
    set pads_core [expr { $pads_core + $share }]
  }
  set power_mw [expr { $power * 1e3 }]
  set pads_core_mw [expr { $pads_core * 1e3 }]
  puts [format "%s: %.1f mW in the core and banks, %.1f mW in the pads" $workload $power_mw [expr { $pads * 1e3 }]]
  puts [format "%s: %.3f mW of the pads on the core rails, %.3f mW to the solver" $workload $pads_core_mw \
    [expr { $power_mw + $pads_core_mw }]]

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

    # worst drop of the core, and of the pad ring apart
    # Nodes on any other terminal than the cells' and banks' supply pins belong
    # to the pad ring (pad cells, fillers, corners and bond pads). They carry
    # the pads' core-rail share and are held to the same limit.
    set worst -1.0
    set worst_all 0.0
    set bank_worst -1.0
    set pad_worst -1.0
    set handle [open $csv]
    gets $handle
    while { [gets $handle line] >= 0 } {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr { $rail == "VDD" ? $supply - $voltage : $voltage }]
      set worst_all [expr { max($worst_all, $drop) }]
      if { $terminal ni {VDD VSS VDD! VDDARRAY! VSS!} } {
        if { $drop > $pad_worst } {
          set pad_worst $drop
          set pad_at $inst
        }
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
    if { $worst < 0.0 || $bank_worst < 0.0 || $pad_worst < 0.0 } {
      error "$csv lacks the cells', the banks' or the pads' supply pins of $rail"
    }
    set drop_pct [expr { 100.0 * $worst / $supply }]
    set pad_pct [expr { 100.0 * $pad_worst / $supply }]
    lappend results [list $workload $rail $power_mw [expr { $worst * 1e3 }] $drop_pct \
      [expr { $bank_worst * 1e3 }] {*}$worst_at $annotated_pct $pads_core_mw [expr { $pad_worst * 1e3 }] \
      $pad_pct $pad_at]

    # the colour range is given in percent of the map's own range, which
    # reaches the pad nodes
    set title [format "%s %s on %s: %.1f mW in the core and banks, worst drop %.2f mV (%.2f %% of %.1f V)" \
      $workload $rail [file tail $::env(TCF_DB)] $power_mw [expr { $worst * 1e3 }] $drop_pct $supply]
    append title [format ", pads %.2f mV" [expr { $pad_worst * 1e3 }]]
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
lappend lines [format "%-12s %-4s %9s %8s %8s %13s %7s %7s %13s  %-20s %12s %12s %12s  %s" workload rail \
  power_mw drop_mv drop_pct bank_drop_mv x_um y_um annotated_pct worst_instance pad_power_mw pad_drop_mv \
  pad_drop_pct worst_pad]
set highest {}
set highest_power -1.0
foreach result $results {
  lassign $result workload rail power_mw drop_mv drop_pct bank_mv inst x y annotated_pct pads_core_mw pad_mv \
    pad_pct pad_at
  lappend lines [format "%-12s %-4s %9.2f %8.2f %8.3f %13.2f %7.1f %7.1f %13.1f  %-20s %12.3f %12.2f %12.3f  %s" \
    $workload $rail $power_mw $drop_mv $drop_pct $bank_mv $x $y $annotated_pct $inst $pads_core_mw $pad_mv \
    $pad_pct $pad_at]
  if { $power_mw > $highest_power } {
    set highest $workload
    set highest_power $power_mw
  }
}

set misses 0
foreach result $results {
  lassign $result workload rail power_mw drop_mv drop_pct bank_mv inst x y annotated_pct pads_core_mw pad_mv \
    pad_pct
  if { $workload == $highest && $drop_pct > $limit_pct } {
    lappend lines [format "MISS %s %s: %.2f mV is %.3f %% of %.1f V, over %.2f %%" $workload $rail $drop_mv \
      $drop_pct $supply $limit_pct]
    incr misses
  }
  if { $workload == $highest && $pad_pct > $limit_pct } {
    lappend lines [format "MISS %s %s at the pads: %.2f mV is %.3f %% of %.1f V, over %.2f %%" $workload $rail \
      $pad_mv $pad_pct $supply $limit_pct]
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
