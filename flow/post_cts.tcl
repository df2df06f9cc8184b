# port budgets and hold checks follow the built tree, so the constraints are
# read again with propagated clocks before the trees are balanced and timing
# is repaired
set ::clock_tree_built 1
read_sdc $::env(TCF_SDC)
source $::env(TCF_FLOW)/clock_balance.tcl

# slew and load are repaired with a margin ahead of timing repair, since
# global routing found an o21ai_1 of the bank read mux driving 800 um at
# 3.5 ns of slew, over the 2.5 ns limit
estimate_parasitics -placement
repair_design -slew_margin $::env(TCF_SLEW_MARGIN) -cap_margin $::env(TCF_CAP_MARGIN) -verbose

# setup is repaired with a margin, since global routing reads about 0.5 ns
# worse than placement here, and sizing is free of the platform's footprint
# rule because the legalization below makes room for larger cells
repair_timing -setup_margin $::env(TCF_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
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
