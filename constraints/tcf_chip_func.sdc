set core_period 7.5
set samp_period 10.0
set spi_period 50.0
source [file join [file dirname [info script]] tcf_chip_common.sdc]

# scan_en is held low in the instrument, so every scan flop takes D, every
# clock gate follows its enable and the reset synchronizers drive their domains
set_case_analysis 0 [get_ports scan_en]

# the banks stay on their functional ports, and the bist mode times the others
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]

# the tester strobes scan_out only during shift, which the shift mode times at
# 50 ns; here the ports carry functional registers that nothing samples, and
# their hold check stays
set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
