# port budgets and hold checks follow the built tree, so the constraints are
# read again with propagated clocks before the trees are balanced and timing
# is repaired
set ::clock_tree_built 1
read_sdc $::env(TCF_SDC)
source $::env(TCF_FLOW)/clock_balance.tcl

# long nets are buffered ahead of timing repair, since global routing found
# an o21ai_1 of the bank read mux driving 800 um at 3.5 ns of slew
estimate_parasitics -placement
repair_design -max_wire_length $::env(TCF_MAX_WIRE_LENGTH) -slew_margin $::env(TCF_SLEW_MARGIN) \
  -cap_margin $::env(TCF_CAP_MARGIN) -verbose
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
