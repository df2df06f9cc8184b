# the flop that drives scan_out[4] loses its reset
set block [ord::get_db_block]
set net [[[$block findInst u_pad_scan_out_4] findITerm c2p] getNet]
while { 1 } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { [[$driver getMaster] isSequential] } {
    break
  }
  set net [[$driver findITerm A] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] unreset_tie]
set high [odb::dbNet_create $block unreset_high]
[$tie findITerm L_HI] connect $high
set reset [$driver findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "[$driver getName] has no reset"
