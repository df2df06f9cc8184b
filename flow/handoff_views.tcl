# corner-free views: abstract, netlists with and without the physical cells
source $::env(TCF_ROOT)/flow/handoff_common.tcl
read_db $::env(TCF_DB)
set out $::env(TCF_OUT)

write_abstract_lef $out/tcf_chip.lef

set physical [physical_masters]
puts "handoff: left out of the logic netlist: [lsort $physical]"
write_verilog -remove_cells $physical $out/tcf_chip.v
write_verilog -include_pwr_gnd $out/tcf_chip_physical.v
