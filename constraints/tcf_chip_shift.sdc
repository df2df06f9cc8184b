set core_period 50.0
set samp_period 50.0
set spi_period 50.0
source [file join [file dirname [info script]] tcf_chip_common.sdc]

# shift puts every scan flop on SCD, opens every clock gate and passes the
# reset pads straight to their domains
set_case_analysis 1 [get_ports scan_en]

# the tester holds both reset pads high while it shifts, so no domain is in reset
set_case_analysis 1 [get_ports rst_n]

# as for rst_n, the tester holds io_rst_n high during shift
set_case_analysis 1 [get_ports io_rst_n]
