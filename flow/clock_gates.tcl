set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr { $::env(TCF_GATE_SPAN) * $dbu }]

# a clock gate whose registers spread wider than the span limit is cloned,
# one copy for each stretch of that width, because a single gate ahead of a
# tree that crosses the die arrives far later than the other gated groups
set cloned 0
set clones 0
foreach inst [$block getInsts] {
  if { ![regexp {gcp} [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    }
  }
  if { [llength $loads] < 2 } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set span [expr { [lindex $loads end 0] - [lindex $loads 0 0] }]
  set parts [expr { int(ceil(double($span) / $span_limit)) }]
  if { $parts < 2 } {
    continue
  }

  # equal counts of registers, in order along x
  set size [expr { int(ceil(double([llength $loads]) / $parts)) }]
  for { set part 1 } { $part < $parts } { incr part } {
    set group [lrange $loads [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
    if { [llength $group] == 0 } {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$part"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # the original keeps the first stretch and moves to its middle
  set sum_x 0
  set sum_y 0
  set first [lrange $loads 0 [expr { $size - 1 }]]
  foreach load $first {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  $inst setLocation [expr { $sum_x / [llength $first] }] [expr { $sum_y / [llength $first] }]
  incr cloned
}
global_connect
puts "clock gates: $cloned gates over [expr { $span_limit / $dbu }] um cloned into $clones more"
