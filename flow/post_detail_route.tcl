# antenna diodes need free sites, so the fill cells make way for them and come
# back before the router mends the nets that changed
for { set round 0 } { $round < $::env(TCF_ANTENNA_ITERATIONS) && [check_antennas] > 0 } { incr round } {
  remove_fillers
  repair_antennas -ratio_margin $::env(TCF_ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
}
