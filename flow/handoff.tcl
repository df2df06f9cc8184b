# views of one corner, each corner in a session of its own so that no view
# takes another corner's delays
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
read_spef $::env(TCF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_func.sdc

set out $::env(TCF_OUT)
write_timing_model $out/tcf_chip_$::env(TCF_CORNER).lib

# corner-free views, written once
if { $::env(TCF_CORNER) == "slow" } {
  write_abstract_lef $out/tcf_chip.lef
  write_verilog $out/tcf_chip.v
  write_sdc -no_timestamp $out/tcf_chip_func.sdc
}
