set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(TCF_RECORD_DELAY_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the rec_clk pad switches later than a data pad at the fast corner, so each
# record output reaches its pad through a fixed chain of delay cells that
# timing repair may not remove; the register keeps its other loads
set ports {rec_valid}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend ports "rec_d\[$bit\]"
}

set delay_cells {}
set register_nets {}
set chain_ends {}
foreach port $ports {
  set pad_pin ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pin [[$iterm getInst] findITerm c2p]
    if { [[$iterm getMTerm] getName] == "pad" && $pin != "NULL" } {
      set pad_pin $pin
    }
  }
  if { $pad_pin == "" || [$pad_pin getNet] == "NULL" } {
    utl::error FLW 401 "no output pad drives $port"
  }
  set box [[$pad_pin getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [$core yMin] + $row_height }]

  set net [$pad_pin getNet]
  lappend register_nets $net
  set base [string map {[ _ ] {}} $port]
  for { set stage 0 } { $stage < $::env(TCF_RECORD_DELAY_COUNT) } { incr stage } {
    set inst [odb::dbInst_create $block $master "${base}_delay_$stage"]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y + $stage * $row_height }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${base}_delayed_$stage"]
    [$inst findITerm X] connect $net
    lappend delay_cells $inst
  }
  $pad_pin disconnect
  $pad_pin connect $net
  lappend chain_ends "${base}_delay_0" [[$pad_pin getInst] getName]
}
global_connect
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}

# repair may not buffer ahead of a chain, whose first cell it cannot move
foreach net $register_nets {
  $net setDoNotTouch 1
}

# the chain must give its delay at the fast corner, where the hold check binds;
# the earliest arrivals are the fast corner's
estimate_parasitics -placement
set shortest 1e9
foreach {first pad} $chain_ends {
  foreach edge {rise fall} {
    set delay [expr { [get_property [get_pins $pad/c2p] arrival_min_$edge]
      - [get_property [get_pins $first/A] arrival_min_$edge] }]
    set shortest [expr { min($shortest, $delay) }]
  }
}
puts [format "record output delay chains: %d cells, shortest delay %.3f ns" [llength $delay_cells] $shortest]
if { $shortest < $::env(TCF_RECORD_DELAY_MIN) } {
  utl::error FLW 402 [format "record output delay %.3f ns is below %.2f ns" $shortest $::env(TCF_RECORD_DELAY_MIN)]
}
