read_db $::env(SCAN_DB)

if { [info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) != "" } {
  source $::env(SCAN_CASE)
}

write_verilog $::env(SCAN_NETLIST)
