# diodes beside the banks' pins, which their abstracts leave unprotected
export PRE_GLOBAL_ROUTE_TCL = $(TCF_FLOW)/sram_antenna.tcl

# the half-band read registers draw 256 bits into one spot of the sram
# channel, which left one overflow after the stock 30 rounds
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# antennas are repaired after global routing with a margin on the ratio,
# in place of the flow's own repair without one
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TCF_FLOW)/post_global_route.tcl
export TCF_ANTENNA_RATIO_MARGIN = 30
export TCF_ANTENNA_ITERATIONS = 5

# detailed routing starts only from a global route that is nearly met
export TCF_ROUTE_SETUP_LIMIT = -0.3
export TCF_ROUTE_HOLD_LIMIT = -0.05

# fill cells go in before detailed routing; decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(TCF_FLOW)/pre_detail_route.tcl

# the flow's antenna repair after detailed routing finds no free site among
# the fill cells, so the project's own round clears them first
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TCF_FLOW)/post_detail_route.tcl
