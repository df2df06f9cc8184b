# timing and electrical repair on the routed database, against sign-off's
# parasitics of its wires, then a new detailed route on the updated guides
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TCF_FLOW)/order.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TCF_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# sign-off's own parasitics of the routed database, one SPEF per corner: the
# flow's extraction has one set of wire rules for every corner, and the
# balance below read core_clk's heads from 2.725 to 3.097 ns on it where
# sign-off read the sinks from 2.589 to 3.152 ns after both rounds (run r13 b)
set block [ord::get_db_block]
read_spef -corner slow $::env(TCF_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TCF_ECO_SPEF_FAST)

# with both corners in one session the forwarded clock's latency mixes them,
# which reads -3 ns of hold at the record outputs, and with a SPEF for each
# corner -0.689 ns of setup at rec_valid, on which repair_timing spent the
# round (run r14 b). Their timing is set by the fixed delay chains and judged
# one corner at a time after this step
set_false_path -to [get_ports {rec_d[*] rec_valid}]

report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers

# the global router reserves less of metal2 and metal3 than for the first
# route: only the nets that the repair touches are routed again, and the
# balance's buffers in the bank channel overflowed the first route's reserve
set_global_routing_layer_adjustment Metal2 $::env(TCF_ECO_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(TCF_ECO_METAL3_ADJUSTMENT)
global_route -start_incremental

# the clock trees first, read against the extracted wires, so that the
# timing repair below sees the balanced trees
source $::env(TCF_FLOW)/eco_clock.tcl

repair_design -slew_margin $::env(TCF_SLEW_MARGIN) -cap_margin $::env(TCF_CAP_MARGIN) -verbose
repair_timing -setup_margin $::env(TCF_ECO_SETUP_MARGIN) -hold_margin $::env(TCF_ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
source $::env(TCF_FLOW)/eco_electrical.tcl
repair_timing -setup -setup_margin $::env(TCF_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# the banks' inputs need about 1.3 ns of hold at the slow corner, against a
# clock that reaches the banks up to 0.9 ns after their input registers, and
# repair_timing rolls its hold buffers back once any setup path degrades;
# those pins have over 6 ns of setup slack, so each one that still misses
# hold gets a delay cell of its own beside the pin
set hold_cell [get_lib_cells */$::env(TCF_ECO_HOLD_CELL)]
set hold_cells 0
for { set round 0 } { $round < 3 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $::env(TCF_ECO_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin ne "NULL" && $db_pin ne "" && [[[$db_pin getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin [tcf_by_name $pins] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_${hold_cells}_net
    incr hold_cells
  }
}
puts "eco: $hold_cells hold delay cells at bank pins"

# the hold cells that repair_timing strings at a driver can take its long
# wire with them (a dlygate4sd3_1 read 337 fF after the route, limit 300),
# so slew and load are repaired once more behind every repair
repair_design -slew_margin $::env(TCF_SLEW_MARGIN) -cap_margin $::env(TCF_CAP_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# the router cannot take a routed database as its start (every net has a
# guide, so old and new wires collide), so every signal wire is removed and
# the whole design is routed again on the updated guides
set removed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed"
# the new cells can leave a few global cells over capacity, which the
# detailed router resolves; the overflow is printed by the router
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# sums of what the router starts from and of its result, so that two builds
# can be compared step by step: the clean builds of runs r11 a and r13 a
# routed this step differently behind identical logs
proc eco_sum { name file } {
  puts "eco: $name sum [lindex [exec sha256sum $file] 0]"
}
write_def $::env(RESULTS_DIR)/eco_placed.def
eco_sum placement $::env(RESULTS_DIR)/eco_placed.def
write_guides $::env(RESULTS_DIR)/eco.guide
eco_sum guides $::env(RESULTS_DIR)/eco.guide

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
write_def $::env(RESULTS_DIR)/eco_routed.def
eco_sum routing $::env(RESULTS_DIR)/eco_routed.def
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source $::env(TCF_FLOW)/post_detail_route.tcl

check_antennas

# written ahead of the extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
read_spef $::env(RESULTS_DIR)/eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
