# the banks' abstracts carry no antenna values, so the ratio gets a margin
repair_antennas -iterations $::env(TCF_ANTENNA_ITERATIONS) -ratio_margin $::env(TCF_ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# worst slacks with global-route parasitics, which decide whether detailed
# routing may start; the forwarded clock is left out here, since with both
# corners in one session its latency mixes them, and it is judged one corner
# at a time after routing
estimate_parasitics -global_routing
set gate [open $::env(REPORTS_DIR)/5_1_grt_slack.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach clock {core_clk samp_clk spi_sclk rec_clk} {
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
    if { [llength $path] == 0 } {
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    puts $gate "${kind}_$clock $slack"
    if { $clock != "rec_clk" } {
      set worst_$kind [expr { min([set worst_$kind], $slack) }]
    }
  }
}
puts $gate "setup $worst_setup"
puts $gate "hold $worst_hold"
if { $worst_setup >= $::env(TCF_ROUTE_SETUP_LIMIT) && $worst_hold >= $::env(TCF_ROUTE_HOLD_LIMIT) } {
  puts $gate "gate pass"
} else {
  puts $gate "gate fail"
}
close $gate
