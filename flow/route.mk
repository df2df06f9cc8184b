# diodes beside the banks' pins, and the metal5 reserve lowered for global
# routing
export PRE_GLOBAL_ROUTE_TCL = $(TCF_FLOW)/pre_global_route.tcl
export TCF_METAL5_ADJUSTMENT = 0.10

# antennas are repaired after global routing with a margin on the ratio,
# in place of the flow's own repair without one
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TCF_FLOW)/post_global_route.tcl
export TCF_ANTENNA_RATIO_MARGIN = 30
export TCF_ANTENNA_ITERATIONS = 5

# detailed routing starts only from a global route that is nearly met; hold
# at the banks' inputs is left to the repair on the extracted wires, since
# here repair_timing rolls back every hold buffer once setup degrades
export TCF_ROUTE_SETUP_LIMIT = -0.3
export TCF_ROUTE_HOLD_LIMIT = -0.35

# fill cells go in before detailed routing; decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(TCF_FLOW)/pre_detail_route.tcl

# the flow's antenna repair after detailed routing finds no free site among
# the fill cells, so the project's own round clears them first
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TCF_FLOW)/post_detail_route.tcl
