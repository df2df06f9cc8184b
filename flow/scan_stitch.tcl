set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port of each chain, in chain order
set tcf_chain_clocks {core_clk core_clk core_clk samp_clk spi_sclk}

proc tcf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock port and edge of a clock pin, traced through buffers, inverters,
# clock gates and the input pad
proc tcf_clock_source { iterm } {
  set inverted 0
  set gated 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return [list "" 0 $gated]
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [[lindex $bterms 0] getName] $inverted $gated]
    }
    set driver [tcf_driver $net]
    if { $driver == "NULL" } {
      return [list "" $inverted $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set iterm [$inst findITerm A]
    } elseif { [regexp {^sg13g2_inv} $master] } {
      set inverted [expr { !$inverted }]
      set iterm [$inst findITerm A]
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^sg13g2_IOPadIn} $master] } {
      set iterm [$inst findITerm pad]
    } else {
      return [list "[$inst getName] ($master)" $inverted $gated]
    }
  }
  return [list "" $inverted $gated]
}

proc tcf_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# core-side net of a scan pad, made if the pad pin is open
proc tcf_pad_core_net { port core_pin } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 301 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    set core [$pad findITerm $core_pin]
    if { [[$iterm getMTerm] getName] == "pad" && $core != "NULL" } {
      set net [$core getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_core"]
        $core connect $net
      }
      return [list $pad $net]
    }
  }
  utl::error FLW 302 "port $port reaches no pad: keep its pad through synthesis"
}

# serpentine over strips of the region that the units cover, as rows or as
# columns; strips skip empty space, so the pitch and the direction are tried
# and the shortest path from the scan_in pad is kept
proc tcf_strips { units start axis pitch } {
  set along [expr { $axis == "rows" ? 0 : 1 }]
  set across [expr { 1 - $along }]
  set lows {}
  set highs {}
  foreach unit $units {
    lappend lows [lindex [dict get $unit xy] $across]
    lappend highs [lindex [dict get $unit xy] $along]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$lows]
  set middle [expr { ([tcl::mathfunc::min {*}$highs] + [tcl::mathfunc::max {*}$highs]) / 2.0 }]
  set from_high [expr { abs([lindex $start $across] - $high) < abs([lindex $start $across] - $low) }]
  set strips [dict create]
  foreach unit $units {
    set position [lindex [dict get $unit xy] $across]
    set strip [expr { $from_high ? int(($high - $position) / $pitch) : int(($position - $low) / $pitch) }]
    dict lappend strips $strip $unit
  }
  set forward [expr { [lindex $start $along] < $middle }]
  set ordered {}
  foreach strip [lsort -integer [dict keys $strips]] {
    set keyed {}
    foreach unit [dict get $strips $strip] {
      lappend keyed [list [lindex [dict get $unit xy] $along] $unit]
    }
    foreach pair [lsort -integer -index 0 [expr { $forward ? "-increasing" : "-decreasing" }] $keyed] {
      lappend ordered [lindex $pair 1]
    }
    set forward [expr { !$forward }]
  }
  return $ordered
}

proc tcf_path_length { units start } {
  set length 0
  set here $start
  foreach unit $units {
    lassign [dict get $unit xy] x y
    set length [expr { $length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
    set here [list $x $y]
  }
  return $length
}

proc tcf_serpentine { units start } {
  if { [llength $units] < 2 } {
    return $units
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set bin [expr { 20 * $micron }]
  set occupied [dict create]
  foreach unit $units {
    lassign [dict get $unit xy] x y
    dict set occupied "[expr { $x / $bin }],[expr { $y / $bin }]" 1
  }
  set pitch [expr { sqrt(3.0 * [dict size $occupied] * $bin * $bin / [llength $units]) }]
  set best {}
  set best_length 0
  foreach axis {rows columns} {
    foreach scale {0.5 0.7 1.0 1.4 2.0 3.0} {
      set ordered [tcf_strips $units $start $axis [expr { max(2.0 * $micron, $pitch * $scale) }]]
      set length [tcf_path_length $ordered $start]
      if { $best == {} || $length < $best_length } {
        set best $ordered
        set best_length $length
      }
    }
  }
  return $best
}

# scan flops and their domains
set tcf_flops [dict create]
set tcf_unscanned {}
set tcf_unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [regexp {gcp} [$master getName]] } {
    continue
  }
  if { [$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL" } {
    lappend tcf_unscanned "[$inst getName] ([$master getName])"
    continue
  }
  lassign [tcf_clock_source [$inst findITerm CLK]] clock inverted gated
  if { [lsearch -exact $tcf_chain_clocks $clock] < 0 } {
    lappend tcf_unknown "[$inst getName] from $clock"
    continue
  }
  set q [$inst findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  set has_reset 0
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      set driver [tcf_driver [$iterm getNet]]
      if { $driver == "NULL" || ![regexp {tie} [[[$driver getInst] getMaster] getName]] } {
        set has_reset 1
      }
    }
  }
  dict set tcf_flops [$inst getName] [dict create inst $inst clock $clock \
    edge [expr { $inverted ? "fall" : "rise" }] gated $gated reset $has_reset \
    register [[$q getNet] getName] xy [tcf_centre $inst]]
}
if { [llength $tcf_unscanned] > 0 } {
  utl::error FLW 303 "[llength $tcf_unscanned] flops have no scan input, first [lindex $tcf_unscanned 0]"
}
if { [llength $tcf_unknown] > 0 } {
  utl::error FLW 304 "[llength $tcf_unknown] flops are clocked from no chain clock, first [lindex $tcf_unknown 0]"
}

# a synchronizer's first stage is kept with the flop that it feeds, so that
# no chain can end on it
set tcf_units [dict create]
set tcf_second {}
dict for {name flop} $tcf_flops {
  set register [dict get $flop register]
  if { ![string match *sync_meta* $name] && ![string match *sync_meta* $register] } {
    continue
  }
  set next ""
  foreach iterm [[[[dict get $flop inst] findITerm Q] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if { [[$iterm getMTerm] getName] == "D" && [dict exists $tcf_flops $load]
         && [dict get $tcf_flops $load clock] == [dict get $flop clock]
         && [dict get $tcf_flops $load edge] == [dict get $flop edge] } {
      set next $load
    }
  }
  if { $next == "" } {
    utl::error FLW 305 "synchronizer stage $register feeds no second stage"
  }
  dict set tcf_units $name [dict create flops [list $name $next] xy [dict get $flop xy] \
    clock [dict get $flop clock] edge [dict get $flop edge] reset [dict get $tcf_flops $next reset]]
  lappend tcf_second $next
}
dict for {name flop} $tcf_flops {
  if { [dict exists $tcf_units $name] || [lsearch -exact $tcf_second $name] >= 0 } {
    continue
  }
  dict set tcf_units $name [dict create flops [list $name] xy [dict get $flop xy] \
    clock [dict get $flop clock] edge [dict get $flop edge] reset [dict get $flop reset]]
}

# domain report
set tcf_falling 0
foreach clock [lsort -unique $tcf_chain_clocks] {
  set count 0
  set gated 0
  dict for {name flop} $tcf_flops {
    if { [dict get $flop clock] == $clock } {
      incr count
      incr gated [dict get $flop gated]
      if { [dict get $flop edge] == "fall" } {
        incr tcf_falling
      }
    }
  }
  puts "scan domain $clock: $count flops, $gated behind clock gates"
}
puts "scan flops on the falling edge: $tcf_falling"

# split each domain's units over its chains; core_clk is cut by x into
# slabs of equal flop count, matched to the chains' pads from west to east
set scan_en_net [lindex [tcf_pad_core_net scan_en p2c] 1]
set tcf_chains [dict create]
foreach clock [lsort -unique $tcf_chain_clocks] {
  set pad_x {}
  for { set n 0 } { $n < [llength $tcf_chain_clocks] } { incr n } {
    if { [lindex $tcf_chain_clocks $n] == $clock } {
      set in_pad [lindex [tcf_pad_core_net "scan_in\[$n\]" p2c] 0]
      set out_pad [lindex [tcf_pad_core_net "scan_out\[$n\]" c2p] 0]
      lappend pad_x [list $n [expr { ([lindex [tcf_centre $in_pad] 0] + [lindex [tcf_centre $out_pad] 0]) / 2 }]]
    }
  }
  set chains {}
  foreach pair [lsort -integer -index 1 $pad_x] {
    lappend chains [lindex $pair 0]
  }
  set keyed {}
  set total 0
  dict for {name unit} $tcf_units {
    if { [dict get $unit clock] == $clock } {
      lappend keyed [list [lindex [dict get $unit xy] 0] $name]
      incr total [llength [dict get $unit flops]]
    }
  }
  set keyed [lsort -integer -index 0 $keyed]
  set index 0
  set placed 0
  foreach chain $chains {
    incr index
    set target [expr { ($total * $index + [llength $chains] - 1) / [llength $chains] }]
    set members {}
    while { [llength $keyed] > 0 } {
      set name [lindex $keyed 0 1]
      set size [llength [dict get $tcf_units $name flops]]
      if { $placed + $size > $target && $placed + $size - $target > $target - $placed && [llength $members] > 0 } {
        break
      }
      lappend members $name
      incr placed $size
      set keyed [lrange $keyed 1 end]
    }
    dict set tcf_chains $chain $members
  }
}

# order, stitch and close each chain on its scan_out pad
set tcf_chain_file scan_chains.txt
if { [info exists ::env(RESULTS_DIR)] } {
  set tcf_chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
if { [info exists ::env(TCF_SCAN_CHAINS_FILE)] } {
  set tcf_chain_file $::env(TCF_SCAN_CHAINS_FILE)
}
file mkdir [file dirname $tcf_chain_file]
set chain_handle [open $tcf_chain_file w]
puts $chain_handle "# chain order instance register clock edge reset"
set tcf_lengths {}
for { set n 0 } { $n < [llength $tcf_chain_clocks] } { incr n } {
  lassign [tcf_pad_core_net "scan_in\[$n\]" p2c] in_pad in_net
  set out_pad [lindex [tcf_pad_core_net "scan_out\[$n\]" c2p] 0]
  set start [tcf_centre $in_pad]

  # falling-edge units shift first, so that every flop holds its own bit
  set ordered {}
  foreach edge {fall rise} {
    set units {}
    foreach name [dict get $tcf_chains $n] {
      set unit [dict get $tcf_units $name]
      if { [dict get $unit edge] == $edge } {
        lappend units $unit
      }
    }
    set ordered [concat $ordered [tcf_serpentine $units $start]]
  }
  if { [llength $ordered] == 0 } {
    utl::error FLW 306 "chain $n has no flops"
  }

  # the chain ends on a flop with a reset, so that scan_out is known after reset
  set end [dict get [lindex $ordered end] xy]
  set best -1
  set best_distance 0
  for { set i 0 } { $i < [llength $ordered] } { incr i } {
    set unit [lindex $ordered $i]
    if { ![dict get $unit reset] || [dict get $unit edge] != [dict get [lindex $ordered end] edge] } {
      continue
    }
    lassign [dict get $unit xy] x y
    set distance [expr { abs($x - [lindex $end 0]) + abs($y - [lindex $end 1]) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  if { $best < 0 } {
    utl::error FLW 307 "chain $n has no flop with a reset to end on"
  }
  set last [lindex $ordered $best]
  set ordered [concat [lreplace $ordered $best $best] [list $last]]

  set previous $in_net
  set order 0
  set path [list $start]
  foreach unit $ordered {
    foreach name [dict get $unit flops] {
      set flop [dict get $tcf_flops $name]
      set inst [dict get $flop inst]
      lappend path [dict get $flop xy]
      foreach {pin net} [list SCD $previous SCE $scan_en_net] {
        set iterm [$inst findITerm $pin]
        if { [$iterm getNet] != "NULL" } {
          $iterm disconnect
        }
        $iterm connect $net
      }
      set previous [[$inst findITerm Q] getNet]
      puts $chain_handle "$n $order $name [dict get $flop register] [dict get $flop clock] [dict get $flop edge] [dict get $flop reset]"
      if { $order == 0 } {
        set first_name [dict get $flop register]
      }
      incr order
    }
  }

  # the last Q replaces the tie that held scan_out low
  set c2p [$out_pad findITerm c2p]
  $c2p disconnect
  $c2p connect $previous
  lappend path [tcf_centre $out_pad]

  set wire 0
  set longest 0
  for { set i 1 } { $i < [llength $path] } { incr i } {
    lassign [lindex $path [expr { $i - 1 }]] x0 y0
    lassign [lindex $path $i] x1 y1
    set step [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set wire [expr { $wire + $step }]
    set longest [expr { max($longest, $step) }]
  }
  lappend tcf_lengths $order
  puts [format "scan chain %d on %s: %d flops, %.1f mm between centres, longest hop %.0f um" $n \
    [lindex $tcf_chain_clocks $n] $order [expr { $wire / 1000.0 / $dbu }] [expr { $longest / double($dbu) }]]
  puts "  first $first_name, last [$previous getName]"
}
close $chain_handle

# ties left without a load go, the scan_out ties among them
foreach inst [$block getInsts] {
  if { [regexp {tie} [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

set core_lengths [lrange $tcf_lengths 0 2]
puts "scan chains written to $tcf_chain_file, core_clk spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]"
