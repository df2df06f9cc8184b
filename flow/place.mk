export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export PRE_DETAIL_PLACE_TCL = $(TCF_FLOW)/pre_detail_place.tcl

# five scan chains, stitched in placement order once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(TCF_FLOW)/scan_stitch.tcl
