# worst paths of one mode at one corner, with only that corner's views loaded,
# as sign-off times them
set corner $::env(TCF_CORNER)
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_$::env(TCF_MODE).sdc
if { [info exists ::env(TCF_SPEF)] && $::env(TCF_SPEF) != "" } {
  read_spef $::env(TCF_SPEF)
} elseif { [info exists ::env(TCF_PARASITICS)] && $::env(TCF_PARASITICS) == "global_routing" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set count [expr { [info exists ::env(TCF_PATHS)] ? $::env(TCF_PATHS) : 1 }]
foreach clock {core_clk samp_clk rec_clk spi_sclk} {
  foreach delay {max min} {
    puts "== $::env(TCF_MODE) $corner $clock $delay"
    report_checks -path_group $clock -path_delay $delay -group_path_count $count -format end
  }
}
foreach delay {max min} {
  puts "== $::env(TCF_MODE) $corner worst $delay"
  report_checks -path_delay $delay -group_path_count $count -fields {slew cap fanout} -digits 3
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
