# clock pins over the second round's slew limit at the typical corner, where
# sign-off holds them to 150 ps; wire-bound pins there read about 0.79 of
# their slow-corner slew, cell-bound ones about 0.65, so no limit at the slow
# corner alone finds them
set ::env(TCF_CORNER) typ
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
read_spef $::env(TCF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TCF_ROOT)/constraints/tcf_chip_func.sdc

set list [open $::env(TCF_LIST) w]
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $::env(TCF_ECO_TIMING_CLOCK_SLEW_TYPICAL) } {
    puts $list "[get_full_name $pin] $slew"
    incr count
  }
}
close $list
puts "eco: $count clock pins over $::env(TCF_ECO_TIMING_CLOCK_SLEW_TYPICAL) ns at the typical corner"
