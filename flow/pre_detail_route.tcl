# fill cells before detailed routing, so that the router works around their rails
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
