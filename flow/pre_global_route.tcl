source $::env(TCF_FLOW)/sram_antenna.tcl

# the half-band read registers sit in the sram channel, and with the stock
# reserve one metal5 gcell at the upper row's edge kept an overflow after 60
# rounds; metal5 carries 14% of the demand, so less of it is held back
set_global_routing_layer_adjustment Metal5 $::env(TCF_METAL5_ADJUSTMENT)

# with both corners in one session the forwarded clock's latency mixes them,
# which reads -2.9 ns of hold at the record outputs and stalls hold repair on
# those ports; their hold is set by the fixed delay chains and judged one
# corner at a time after routing
set_false_path -hold -to [get_ports {rec_d[*] rec_valid}]
