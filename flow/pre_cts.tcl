source $::env(TCF_FLOW)/record_delay.tcl
source $::env(TCF_FLOW)/clock_gates.tcl
source $::env(TCF_FLOW)/clock_trunks.tcl
