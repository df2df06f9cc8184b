set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(TCF_DB)
read_spef $::env(TCF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_func.sdc

# activity: the power-virus run's own where a dump of it is given, else a
# vectorless estimate with every register output and the sample and spi
# inputs toggling at a set activity, and resets and scan held
if { [info exists ::env(TCF_ACTIVITY)] && $::env(TCF_ACTIVITY) != "" } {
  if { [string match *.saif $::env(TCF_ACTIVITY)] } {
    read_saif -scope $::env(TCF_ACTIVITY_SCOPE) $::env(TCF_ACTIVITY)
  } else {
    read_vcd -scope $::env(TCF_ACTIVITY_SCOPE) $::env(TCF_ACTIVITY)
  }
  set source "activity of $::env(TCF_ACTIVITY)"
} else {
  # activities set ahead of the first power update came out about a thousand
  # times too high in this OpenSTA, so the power is updated once before
  sta::design_power [sta::cmd_scene]
  foreach clock {core_clk samp_clk spi_sclk} {
    set_power_activity -pins [all_registers -clock $clock -output_pins] -activity $::env(TCF_REGISTER_ACTIVITY) \
      -duty 0.5 -clock $clock
  }
  set_power_activity -input_ports [get_ports {samp_d[*]}] -activity 0.5 -duty 0.5 -clock samp_clk
  set_power_activity -input_ports [get_ports {spi_mosi spi_cs_n}] -activity 0.5 -duty 0.5 -clock spi_sclk
  set_power_activity -input_ports [get_ports {rst_n io_rst_n scan_en scan_in[*]}] -activity 1e-4 -duty 0.5 -clock core_clk
  set source "vectorless estimate, register outputs at activity $::env(TCF_REGISTER_ACTIVITY), sample inputs 0.5"
}
report_power
set total 0.0
set pads 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr { $total + $power }]
  if { [string match sg13g2_IOPad* [get_property $inst ref_name]] } {
    set pads [expr { $pads + $power }]
  }
}
puts [format "power: %.1f mW in the core and banks, %.1f mW in the pads (%s)" \
  [expr { ($total - $pads) * 1e3 }] [expr { $pads * 1e3 }] $source]

# feeds: each supply pad's straps between the pad and the core ring, made the
# rail's pins, since the solver feeds a net over its pins
set block [ord::get_db_block]
set pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
foreach {rail master} $pads {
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

# pads draw mostly from their own supply, so their power stays out of the grid
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# each rail is solved and drawn in the viewer, one picture a rail with its drop
# over metal1
set script [open $::env(TCF_OUT)/ir_pictures.tcl w]
puts $script "gui::fit"
puts $script {gui::set_display_controls "*" visible false}
puts $script {gui::set_display_controls "Instances/Macro" visible true}
foreach rail {VDD VSS} {
  puts $script "analyze_power_grid -net $rail -voltage_file $::env(TCF_OUT)/ir_$rail.csv -error_file $::env(TCF_OUT)/ir_$rail.rpt"
  puts $script {gui::set_display_controls "Heat Maps/IR Drop" visible true}
  puts $script "gui::set_heatmap IRDrop Net $rail"
  puts $script "gui::set_heatmap IRDrop Layer Metal1"
  puts $script "gui::set_heatmap IRDrop ShowLegend 1"
  puts $script "gui::set_heatmap IRDrop rebuild"
  puts $script "save_image -resolution 1.5 $::env(TCF_OUT)/ir_$rail.png"
}
close $script
gui::show "source $::env(TCF_OUT)/ir_pictures.tcl" false
