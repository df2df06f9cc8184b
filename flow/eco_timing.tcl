# second ECO round on the database of the first, against sign-off's own
# parasitics of that database, one SPEF per corner: setup, hold, slew and
# load are repaired in place, and only the nets whose pins were changed or
# moved are routed again, so that the rest of the routing stays as
# sign-off read it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TCF_FLOW)/order.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TCF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(TCF_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TCF_ECO_SPEF_FAST)

# with both corners in one session the forwarded clock's latency mixes them
# (rec_valid read -0.51 ns of setup, met at every corner alone), so the
# record ports are judged one corner at a time after this step
set_false_path -to [get_ports {rec_d[*] rec_valid}]

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# a name that no cell of the block has yet, since a later pass of the round
# finds the cells of the one before
proc eco_free_name { prefix } {
  set block [ord::get_db_block]
  for { set index 0 } { [$block findInst ${prefix}_$index] != "NULL" || [$block findNet ${prefix}_${index}_net] != "NULL" } { incr index } {}
  return ${prefix}_$index
}

# what every cell is before the repair: master, place and the nets of its pins
proc eco_signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [eco_signal_nets $inst]]
}

remove_fillers
set_global_routing_layer_adjustment Metal2 $::env(TCF_ECO_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(TCF_ECO_METAL3_ADJUSTMENT)
global_route -start_incremental

# clock-pin slew at this round's tighter limit: each buffer that drives a
# clock pin over it grows one size a round; the trees keep their balance
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set grown_drivers {}
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $::env(TCF_ECO_TIMING_CLOCK_SLEW) } {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  set grown 0
  foreach inst [tcf_by_name $drivers] {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if { $index >= 0 && $index < [llength $sizes] - 1 && ![$inst isDoNotTouch] } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $index + 1 }]]]
      lappend grown_drivers $inst
      incr grown
    }
  }
  puts "eco: clock slew round $round, [llength [lsort -unique $drivers]] drivers over, $grown grown"
  if { $grown == 0 } {
    break
  }
}

# clock pins over the limit at the typical corner, listed from sign-off's
# parasitics of that corner in a session of its own: a driver that the
# rounds above left alone grows one size, and one that is the largest
# buffer is split, also when the rounds above made it so, a second buffer of
# its master on the same input net taking the listed sinks at their centre,
# so that they stay at the same level of the tree. In run r11 a the rounds
# above had grown the leaf of record FIFO slot 0 to buf_16, it was skipped
# here, and its one sink north of bank 7, reached around the macro's end,
# stayed at 152.1 ps. A driver that the rounds above grew is left unless it
# is now the largest and a listed pin is over sign-off's own 150 ps: in that
# run bank 3's clock delay buffer, grown to a smaller size, and the leaf of
# record_rest, grown to buf_16 with its pins at 145 to 149 ps, were left and
# their pins passed, while a split of the latter cost 0.02 ns of hold at the
# fast corner on the record_rest scan inputs in a trial build
set over [dict create]
set worst [dict create]
set list [open $::env(TCF_ECO_CLOCK_TYPICAL) r]
foreach line [split [string trim [read $list]] "\n"] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if { [llength $pin] == 1 } {
    set load [sta::sta_to_db_pin $pin]
    set name [[$load getNet] getName]
    dict lappend over $name $load
    if { ![dict exists $worst $name] || [lindex $line 1] > [dict get $worst $name] } {
      dict set worst $name [lindex $line 1]
    }
  }
}
close $list
set split 0
dict for {name loads} $over {
  set net [[lindex $loads 0] getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if { $index < 0 || [$inst isDoNotTouch] } {
    continue
  }
  if { [lsearch -exact $grown_drivers $inst] >= 0
       && ($index < [llength $sizes] - 1 || [dict get $worst $name] <= $::env(TCF_ECO_TIMING_CLOCK_SLEW_SIGNOFF)) } {
    continue
  }
  if { $index < [llength $sizes] - 1 } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $index + 1 }]]]
    puts "eco: clock driver [$inst getName] grown for [llength $loads] pins at the typical corner"
    continue
  }
  if { [llength $loads] >= [llength [$net getITerms]] - 1 } {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr { $x + $load_x / [llength $loads] }]
    set y [expr { $y + $load_y / [llength $loads] }]
  }
  set master [$inst getMaster]
  set clone_name [eco_free_name eco_timing_clock_split]
  set clone [odb::dbInst_create $block $master $clone_name]
  $clone setLocation [expr { round($x) - [$master getWidth] / 2 }] [expr { round($y) - [$master getHeight] / 2 }]
  $clone setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${clone_name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set input [[$inst findITerm A] getNet]
  [$clone findITerm A] connect $input
  [$clone findITerm X] connect $output

  # the clone's input wire runs out to the sinks' centre, which a small
  # buffer above cannot drive: in run r14 c a buf_2 of the tree's balance
  # chain drove 0.24 pF at 0.76 ns of slew to a split beside bank 3, whose
  # clock pin became core_clk's latest, 0.946 ns after its earliest sink
  set parent [$input getFirstOutput]
  if { $parent != "NULL" } {
    set parent_inst [$parent getInst]
    set parent_index [lsearch -exact $sizes [[$parent_inst getMaster] getName]]
    if { $parent_index >= 0 && $parent_index < 3 && ![$parent_inst isDoNotTouch] } {
      $parent_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      puts "eco: clock driver [$parent_inst getName] grown to sg13g2_buf_8 ahead of a split"
    }
  }
  puts "eco: clock split $split, [llength $loads] sinks of $name at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um"
  incr split
}

# slew and load ahead of timing: after repair_timing in this session,
# repair_design could not follow the global route of a net that the timing
# repair had not changed ("[ERROR RSZ-0074] Failed to build tree from global
# routes", net _01837_ in run r09 a), and ahead of it the repair runs
# through. A net that it still cannot follow is routed again and the repair
# repeated; any other error stops the round
for { set attempt 0 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { repair_design -slew_margin $::env(TCF_SLEW_MARGIN) -cap_margin $::env(TCF_CAP_MARGIN) -verbose } message]
  set text [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= 10 || ![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $text -> name] } {
    error "eco: repair_design stopped: $message"
  }
  puts "eco: repair_design retried with net $name routed again"
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}

# then timing, while every other net still has sign-off's wires; buffer
# removal is left out, since it crashed in its slew estimate on this design
repair_timing -setup_margin $::env(TCF_ECO_TIMING_SETUP_MARGIN) -hold_margin $::env(TCF_ECO_TIMING_HOLD_MARGIN) \
  -repair_tns 100 -skip_buffer_removal -verbose

# an endpoint that repair_timing leaves under the hold margin gets a delay
# cell of its own beside its pin, where its setup slack covers one: the
# repair rolls its hold buffers back once any setup path degrades (RSZ-0064).
# In run r16 c the second pass left the scan input of bank 4's
# read_register[49], fed from scan_in[2], at +0.011 ns in its session, and
# the sign-off read +0.011 ns there in shift at the fast corner, against the
# 0.05 ns aimed at. Clock, reset and gate pins are left to the repair.
# The endpoints are listed before any slack is asked for, since that
# search frees the paths (an assertion in OpenSTA's edge tables in a trial
# of run r16 e).
set hold_cell [lindex [get_lib_cells */$::env(TCF_ECO_TIMING_HOLD_CELL)] 0]
set mended 0
set refused 0
set pins {}
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $::env(TCF_ECO_TIMING_HOLD_MARGIN)] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
foreach end [lsort -unique $ends] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  if { [llength $pin] != 1 } {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if { $db_pin eq "NULL" || $db_pin eq "" } {
    continue
  }
  set name [[$db_pin getMTerm] getName]
  if { [lsearch -exact {CLK GATE RESET_B SET_B} $name] >= 0 || [[$db_pin getInst] isDoNotTouch] } {
    continue
  }
  set setup [get_property $pin slack_max]
  if { $setup < $::env(TCF_ECO_TIMING_HOLD_SETUP_FLOOR) } {
    puts "eco: hold endpoint [get_full_name $pin] left, setup slack $setup ns"
    continue
  }
  lappend pins $pin
}
foreach pin [tcf_by_name $pins] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  set cell_name [eco_free_name eco_timing_hold]
  # the resizer refuses some loads (RSZ-3017 on three of record_rest's scan
  # inputs in run r16 e); such an endpoint is listed and left to the repair
  if { [catch { insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
                  -buffer_name $cell_name -net_name ${cell_name}_net } message] } {
    puts "eco: no delay cell at [get_full_name $pin]: $message"
    incr refused
    continue
  }
  puts "eco: delay cell $cell_name at [get_full_name $pin]"
  incr mended
}
puts "eco: $mended hold endpoints under the margin given a delay cell, $refused refused"

# each hold cell goes beside its sinks. repair_timing puts it by the driver,
# and across a bank its net is routed around the macro's end: in run r11 a
# hold6687, a dlygate4sd3_1 above bank 7, drove 1,535 um of wire to a record
# FIFO register 190 um away below the bank, 311.7 fF against 300, and the
# kit has that cell in size 1 only. Beside its sinks the cell drives a short
# wire, and the long one stays with the driver that sign-off passed on it
# before the round. Chained cells are moved from the sinks back, one pass
# each.
proc eco_beside_sinks { inst } {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    return
  }
  set master [$inst getMaster]
  set x [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) - [$master getWidth] / 2 }]
  set y [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) - [$master getHeight] / 2 }]
  $inst setLocation $x $y
}
set hold_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [string match hold* [$inst getName]] } {
    lappend hold_cells $inst
  }
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $hold_cells {
    eco_beside_sinks $inst
  }
}
puts "eco: [llength $hold_cells] hold cells placed beside their sinks"

# the new buffers have no extracted wires in this session, so their load
# reads as pin capacitance alone: each is sized for the half-perimeter of its
# net at the capacitance per um that sign-off read on two such nets of an
# earlier build of this round (fanout6828, a buf_1 at 354.9 fF over about
# 1,450 um), against the kit's 0.3 pF for each
# unit of drive less the cap margin
set resized 0
foreach inst [$block getInsts] {
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if { [dict exists $before [$inst getName]] || $index < 0 } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 }]
  set load [expr { $length * $::env(TCF_ECO_TIMING_WIRE_CAP) }]
  set size $index
  while { $size < [llength $sizes] - 1 && $load > 0.3 * (1 << $size) * (1 - $::env(TCF_CAP_MARGIN) / 100.0) } {
    incr size
  }
  if { $size != $index } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
    incr resized
  }
}
puts "eco: $resized new buffers sized for their wire"

# drivers of pins still over their slew or load limit grow one size a
# round, the slew limit searched 5% below the library's; the pads' pins
# carry the board load and are left to sign-off's macro_pin entries
proc eco_violator_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] && ![string match u_pad_* $name] } {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc eco_larger { master } {
  if { ![regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> base size] } {
    return "NULL"
  }
  foreach next [list [expr { $size * 2 }] [expr { $size + 1 }]] {
    set larger [[ord::get_db] findMaster ${base}_$next]
    if { $larger != "NULL" } {
      return $larger
    }
  }
  return "NULL"
}

# a delay cell, which the kit has in size 1 only, goes beside its sinks
# when its load is within the margin of its limit, as a new hold cell does
# above: in run r11 a the first round's hold6687 drove 1,535 um of wire
# around bank 7 at 280 fF on the parasitics of the first round's database,
# under its 300 fF, and sign-off read 311.7 fF after this round had routed
# nets beside it again
proc eco_net_cap { name } {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low range high] } {
    error "eco: no capacitance read for net $name"
  }
  return [expr { $range == "" ? $low : $high }]
}
set moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    continue
  }
  set cap [eco_net_cap [$net getName]]
  if { $cap > $::env(TCF_ECO_TIMING_DELAY_CAP) * (1 - $::env(TCF_ECO_TIMING_DELAY_CAP_MARGIN)) } {
    eco_beside_sinks $inst
    puts "eco: delay cell [$inst getName] moved beside its sinks, $cap pF on its net"
    incr moved
  }
}
puts "eco: $moved delay cells moved beside their sinks for their load"

# a gate that is already its largest size drives its net through a buffer
# beside it: in run r14 b two nand4_1 drove record buffer registers 170 um
# away at 3.07 and 2.56 ns of slew, and the rounds could not grow them
proc eco_buffer_output { inst name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TCF_ECO_TIMING_BUFFER)]
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set buffer [odb::dbInst_create $block $master $name]
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return 1
}

set_max_transition $::env(TCF_ECO_TIMING_SLEW_SEARCH) [current_design]
set output_buffers 0
set buffered {}
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  set names [eco_violator_pins]
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  set grown 0
  set moved 0
  foreach inst [tcf_by_name $drivers] {
    if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
      continue
    }
    set larger [eco_larger [$inst getMaster]]
    if { $larger != "NULL" } {
      $inst swapMaster $larger
      incr grown
    } elseif { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
      eco_beside_sinks $inst
      incr moved
    } elseif { [lsearch -exact $buffered $inst] < 0 && [eco_buffer_output $inst [eco_free_name eco_output_buffer]] } {
      # the driver's net keeps its extracted wire until it is routed again,
      # so it reads over the limit in later rounds and is buffered once only
      lappend buffered $inst
      incr output_buffers
      incr grown
    }
  }
  puts "eco: electrical round $round, [llength $names] pins over, $grown drivers grown or buffered, $moved delay cells moved beside their sinks"
  if { $grown == 0 } {
    break
  }
}

# only new and changed cells move in the legalization
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
       && [lindex [dict get $before $name] 1] == [$inst getLocation] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: those of every new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets [eco_signal_nets $inst]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location old_nets
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] && $nets == $old_nets } {
      continue
    }
    set nets [concat $nets $old_nets]
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
set removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: $changed new or resized cells, wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/eco_timing_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_timing_maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source $::env(TCF_FLOW)/post_detail_route.tcl

check_antennas
orfs_write_db $::env(RESULTS_DIR)/eco_timing.odb
