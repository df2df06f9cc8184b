set core_period 7.5
set samp_period 10.0
set spi_period 50.0

# the flow reads a copy of this file from its results folder, so the common
# file is found through the flow folder when it is not beside the copy
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints tcf_chip_common.sdc]]} {
  set constraints [file join $::env(TCF_FLOW) .. constraints]
}
source [file join $constraints tcf_chip_common.sdc]

# scan_en stays free here so that the shift paths, the scan enable tree and the
# reset bypasses get repaired with the functional paths
set_input_delay -clock core_clk -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

# scan_en changes only between shift and capture, while the tester runs every
# clock at the 50 ns shift period, so that period bounds it in all three
# domains and its hold check stays
set_max_delay 50.0 -from [get_ports scan_en]

# the tester strobes scan_out only during shift at 50 ns, which the shift mode
# times; the flow keeps only their hold check at the functional periods
set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
