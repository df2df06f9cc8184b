# chain 1 skips the flop at position 99: its position 100 shifts from 98
set block [ord::get_db_block]
set names {}
set handle [open $::env(TCF_SCAN_CHAINS_FILE)]
while { [gets $handle line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  if { [lindex $fields 0] == 1 && [lindex $fields 1] in {98 100} } {
    dict set names [lindex $fields 1] [lindex $fields 2]
  }
}
close $handle

set source [$block findInst [dict get $names 98]]
set target [[$block findInst [dict get $names 100]] findITerm SCD]
$target disconnect
$target connect [[$source findITerm Q] getNet]
puts "chain 1: [dict get $names 100] now shifts from [dict get $names 98]"
