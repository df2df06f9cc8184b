set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set ::tcf_trunk_master [[ord::get_db] findMaster $::env(TCF_TRUNK_BUFFER)]
set ::tcf_trunk_cells {}

# a trunk buffer centred on x y, driving a new net named after it; a net and
# an instance of one name make the extracted spef ambiguous
proc tcf_trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master $::tcf_trunk_master
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] \
    [expr { round($y * $dbu) - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::tcf_trunk_cells $inst
  return $output
}

# balanced tree along a row: each level halves the span and puts a buffer at
# the centre of each half, so every tap sees the same buffers and wire
proc tcf_row_tree { prefix input x0 x1 y levels } {
  set nodes [list [list $input $x0 $x1]]
  for { set level 1 } { $level <= $levels } { incr level } {
    set next {}
    set index 0
    foreach node $nodes {
      lassign $node net low high
      set middle [expr { ($low + $high) / 2.0 }]
      foreach {a b} [list $low $middle $middle $high] {
        set tap [tcf_trunk_buffer "${prefix}_${level}_$index" [expr { ($a + $b) / 2.0 }] $y $net]
        lappend next [list $tap $a $b]
        incr index
      }
    }
    set nodes $next
  }
  return $nodes
}

# clock root net of a clock port: the core side of its input pad
# core-side pin of the pad on a port, p2c of an input or c2p of an output;
# the bond pad on the same net has neither
proc tcf_pad_pin { port } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    foreach name {p2c c2p} {
      set pin [[$iterm getInst] findITerm $name]
      if { [[$iterm getMTerm] getName] == "pad" && $pin != "NULL" } {
        return $pin
      }
    }
  }
  utl::error FLW 411 "port $port reaches no pad"
}

proc tcf_clock_root { port } {
  return [[tcf_pad_pin $port] getNet]
}

proc tcf_location { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc tcf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# loads of a root net, without the given instances
proc tcf_loads { net skip } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $skip [$iterm getInst]] < 0 } {
      lappend loads $iterm
    }
  }
  return $loads
}

# each load moves to the tap nearest in x among the taps of its region
proc tcf_move_to_taps { loads taps } {
  foreach iterm $loads {
    lassign [tcf_location $iterm] x y
    set best ""
    foreach tap $taps {
      lassign $tap net low high
      if { $x >= $low && $x <= $high } {
        set best $net
      }
    }
    if { $best == "" } {
      set best [lindex $taps [expr { $x < [lindex $taps 0 1] ? 0 : "end" }] 0]
    }
    $iterm disconnect
    $iterm connect $best
  }
}

# taps left without a load go, together with their buffer, and so does each
# buffer of the row above that drove only such taps (samp_clk_row_2_2 was
# left as a buf_16 without a load in run r13 b)
proc tcf_prune_taps { taps } {
  set kept {}
  foreach tap $taps {
    set net [lindex $tap 0]
    if { [llength [$net getITerms]] > 1 } {
      lappend kept $tap
      continue
    }
    tcf_remove_trunk_buffer [[lindex [$net getITerms] 0] getInst]
  }
  for { set removed 1 } { $removed } {} {
    set removed 0
    foreach driver $::tcf_trunk_cells {
      set net [[$driver findITerm X] getNet]
      if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        tcf_remove_trunk_buffer $driver
        set removed 1
      }
    }
  }
  return $kept
}

proc tcf_remove_trunk_buffer { driver } {
  set net [[$driver findITerm X] getNet]
  set ::tcf_trunk_cells [lsearch -all -inline -not -exact $::tcf_trunk_cells $driver]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# banks and their halos bound the logic band and the sram channel
set band_top $core_y1
set channel_top $core_y0
set gap_low $core_x0
set gap_high $core_x1
set centre_x [expr { ($core_x0 + $core_x1) / 2.0 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set x1 [expr { [$box xMax] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  set band_top [expr { min($band_top, $y0 - $::env(TCF_SRAM_HALO)) }]
  set channel_top [expr { max($channel_top, $y0) }]
  if { $x1 <= $centre_x } {
    set gap_low [expr { max($gap_low, $x1) }]
  } elseif { $x0 >= $centre_x } {
    set gap_high [expr { min($gap_high, $x0) }]
  }
}
set channel_bottom $band_top
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set y1 [expr { [[$inst getBBox] yMax] / double($dbu) }]
    if { $y1 < $channel_top } {
      set channel_bottom [expr { max($channel_bottom, $y1) }]
    }
  }
}
set gap_x [expr { ($gap_low + $gap_high) / 2.0 }]
set band_y [expr { ($core_y0 + $band_top) / 2.0 }]
set channel_y [expr { ($channel_bottom + $channel_top) / 2.0 }]

# core_clk: from the north pad down the central gap between the banks to the
# middle of the logic band, where it splits into a balanced row over the band
# and a branch back up the gap into the sram channel. Both reach their taps
# through the same number of buffers and about the same length of wire.
set core_root [tcf_clock_root core_clk]
set core_loads [tcf_loads $core_root {}]
set drop [tcf_trunk_buffer core_clk_drop $gap_x [expr { $core_y1 - $row_height }] $core_root]
set split [tcf_trunk_buffer core_clk_split $gap_x $band_y $drop]
set channel_root [tcf_trunk_buffer core_clk_channel_entry $gap_x $channel_y $split]
set band_taps [tcf_row_tree core_clk_band $split $core_x0 $core_x1 $band_y $::env(TCF_CORE_BAND_LEVELS)]
set channel_taps [tcf_row_tree core_clk_channel $channel_root $core_x0 $core_x1 $channel_y \
  [expr { $::env(TCF_CORE_BAND_LEVELS) - 1 }]]
set band_loads {}
set channel_loads {}
foreach iterm $core_loads {
  if { [lindex [tcf_location $iterm] 1] > $band_top } {
    lappend channel_loads $iterm
  } else {
    lappend band_loads $iterm
  }
}
tcf_move_to_taps $band_loads $band_taps
tcf_move_to_taps $channel_loads $channel_taps
set taps [concat [tcf_prune_taps $band_taps] [tcf_prune_taps $channel_taps]]
puts [format "core_clk trunk: gap at x %.1f, band row at y %.1f, channel row at y %.1f, %d band and %d channel loads" \
  $gap_x $band_y $channel_y [llength $band_loads] [llength $channel_loads]]

# samp_clk: a balanced row along the south pad row over the span of its
# loads, entered at the middle of the span from the pad
set samp_root [tcf_clock_root samp_clk]
set rec_clk_pin [tcf_pad_pin rec_clk]
set samp_loads [tcf_loads $samp_root [list [$rec_clk_pin getInst]]]
set low $core_x1
set high $core_x0
foreach iterm $samp_loads {
  set x [lindex [tcf_location $iterm] 0]
  set low [expr { min($low, $x) }]
  set high [expr { max($high, $x) }]
}
set samp_y [expr { $core_y0 + $row_height }]
set pad_x [lindex [tcf_location [tcf_pad_pin samp_clk]] 0]
set entry [tcf_trunk_buffer samp_clk_entry $pad_x $samp_y $samp_root]
set centre [tcf_trunk_buffer samp_clk_centre [expr { ($low + $high) / 2.0 }] $samp_y $entry]
set samp_taps [tcf_row_tree samp_clk_row $centre $low $high $samp_y $::env(TCF_SAMP_ROW_LEVELS)]

# the record output registers and the rec_clk pad driver share one leaf:
# a buffer at the level of the taps, beside the output registers, feeds two
# twin leaf buffers, since nine registers and the pad exceed a fanout of 8
set output_registers {}
foreach port {rec_valid rec_d[0] rec_d[1] rec_d[2] rec_d[3] rec_d[4] rec_d[5] rec_d[6] rec_d[7]} {
  set pad [[tcf_pad_pin $port] getInst]
  set chain [[$pad findITerm c2p] getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [tcf_driver $chain]
    if { $driver == "" } {
      utl::error FLW 412 "$port has no driver"
    }
    if { [[$driver getMaster] isSequential] } {
      break
    }
    set chain [[$driver findITerm A] getNet]
  }
  set clock_pin [$driver findITerm CLK]
  if { [$clock_pin getNet] != $samp_root } {
    utl::error FLW 413 "the $port register is not clocked straight from the samp_clk pad"
  }
  lappend output_registers $clock_pin
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $output_registers {
  lassign [tcf_location $iterm] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set leaf_x [expr { $sum_x / [llength $output_registers] }]
set leaf_y [expr { $sum_y / [llength $output_registers] }]
set parent_tap [lindex $samp_taps 0 0]
foreach tap $samp_taps {
  lassign $tap net tap_low tap_high
  if { $leaf_x >= $tap_low && $leaf_x <= $tap_high } {
    set parent_tap $net
  }
}
set parent_net [[[tcf_driver $parent_tap] findITerm A] getNet]
set pair [tcf_trunk_buffer rec_clk_leaf $leaf_x $leaf_y $parent_net]
set leaf_a [tcf_trunk_buffer rec_clk_leaf_a [expr { $leaf_x - 5.0 }] $leaf_y $pair]
set leaf_b [tcf_trunk_buffer rec_clk_leaf_b [expr { $leaf_x + 5.0 }] $leaf_y $pair]
set index 0
foreach iterm $output_registers {
  $iterm disconnect
  $iterm connect [expr { $index < 4 ? $leaf_a : $leaf_b }]
  incr index
}
$rec_clk_pin disconnect
$rec_clk_pin connect $leaf_a
set remaining {}
foreach iterm $samp_loads {
  if { [lsearch -exact $output_registers $iterm] < 0 } {
    lappend remaining $iterm
  }
}
tcf_move_to_taps $remaining $samp_taps
set taps [concat $taps [tcf_prune_taps $samp_taps]]
puts [format "samp_clk row: %.1f to %.1f um at y %.1f, %d loads; record leaf at %.1f %.1f" \
  $low $high $samp_y [llength $remaining] $leaf_x $leaf_y]

global_connect
foreach inst $::tcf_trunk_cells {
  $inst setDoNotTouch 1
}

# the tree builder grows leaf trees below the taps, below every clock gate and
# from the spi_sclk pad, and leaves the trunks and the record leaf as built
set clock_nets {}
foreach tap $taps {
  lappend clock_nets [[lindex $tap 0] getName]
}
lappend clock_nets [[tcf_clock_root spi_sclk] getName]
foreach inst [$block getInsts] {
  if { [regexp {gcp} [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
puts "clock trunks: [llength $::tcf_trunk_cells] buffers, [llength $clock_nets] nets left to the tree builder"
