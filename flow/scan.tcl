set_dft_config -max_chains $::env(TCF_SCAN_CHAINS) -clock_mixing no_mix
scan_replace
report_dft_config

# scan_replace puts new instances in place of the flops, which empties every
# exception that names a register; the constraints are read again onto the new cells
sta::clear_sta
read_sdc $::env(TCF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
