# repairs that repair_design leaves to the project: the banks' outputs and the
# asynchronous reset trees; the procedures come from eco_clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# bank outputs may drive 64 fF; an output whose net spans more than a short
# wire gets a buffer beside the pin
set bank_buffers 0
set bank_cell [$db findMaster $::env(TCF_ECO_BANK_BUFFER)]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach other [$net getITerms] {
      set box [$other getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    if { ($x1 - $x0) + ($y1 - $y0) < $::env(TCF_ECO_BANK_SPAN) * 1000 } {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        lappend loads $other
      }
    }
    set box [$iterm getBBox]
    eco_buffer $bank_cell $net $loads [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2000.0 }] eco_bank_out_$bank_buffers
    incr bank_buffers
  }
}
puts "eco: $bank_buffers bank outputs buffered"

# the reset synchronizers drive their domains through fanout buffers that
# placement sized for slew alone, and the recovery checks behind them fail;
# every buffer of those trees grows to the reset size
set reset_cell [$db findMaster $::env(TCF_ECO_RESET_BUFFER)]
set grown 0
foreach inst [$block getInsts] {
  if { ![string match *_reset.sync_q* [$inst getName]] } {
    continue
  }
  set queue [list [[$inst findITerm Q] getNet]]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [lsearch -exact $::eco_sizes $name] >= 0 || [string match sg13g2_a21o_* $name] } {
        if { [lsearch -exact $::eco_sizes $name] >= 0 && [lsearch -exact $::eco_sizes $name] < [lsearch -exact $::eco_sizes $::env(TCF_ECO_RESET_BUFFER)] && ![$sink isDoNotTouch] } {
          $sink swapMaster $reset_cell
          incr grown
        }
        foreach output [$sink getITerms] {
          if { [$output isOutputSignal] } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
puts "eco: $grown reset tree buffers grown"
