# one mode's constraints as the sign-off reads them, on the flat layout with
# the clocks propagated, written out resolved
source $::env(TCF_ROOT)/flow/corner_views.tcl
read_db $::env(TCF_DB)
if { $::env(TCF_SDC) == "" } {
  error "no sdc files for this mode"
}
set ::clock_tree_built 1
foreach sdc $::env(TCF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(TCF_OUT)
