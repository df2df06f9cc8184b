# pad ring of a database, each edge in order: west to east on the south and
# north edges, south to north on the west and east edges
read_db $::env(TCF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_IOPad* [$master getName]] } {
    continue
  }

  # side: the die edge nearest to the pad
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    south [expr { $y - [$die yMin] }] \
    north [expr { [$die yMax] - $y }] \
    west [expr { $x - [$die xMin] }] \
    east [expr { [$die xMax] - $x }]]
  set edge ""
  foreach {side distance} $distances {
    if { $edge == "" || $distance < $nearest } {
      set edge $side
      set nearest $distance
    }
  }
  set position [expr { $edge in {south north} ? $x : $y }]

  # signal: the net on the bond pad, which carries the port or supply pin
  set bond [$block findInst IO_BOND_[$inst getName]]
  if { $bond == "NULL" } {
    error "pad [$inst getName] has no bond pad"
  }
  set net [[$bond findITerm pad] getNet]
  if { $net == "NULL" } {
    error "bond pad of [$inst getName] is not connected"
  }

  # direction: the port's for a signal, the net's kind for a supply
  switch [$net getSigType] {
    POWER {
      set direction supply
    }
    GROUND {
      set direction ground
    }
    default {
      set bterms [$net getBTerms]
      if { [llength $bterms] != 1 } {
        error "net [$net getName] of pad [$inst getName] has [llength $bterms] ports"
      }
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [[lindex $bterms 0] getIoType]]
      if { $direction == "out" && [$master findMTerm c2p_en] != "NULL" } {
        set direction "out, three-state"
      }
    }
  }
  lappend rows [list $edge $position [$inst getName] [$net getName] [$master getName] $direction]
}

set table [open $::env(TCF_OUT) w]
puts $table "# edge\tindex\tpad\tsignal\tcell\tdirection"
set count 0
foreach edge {south west north east} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name signal cell direction
    puts $table [join [list $edge $index $name $signal $cell $direction] \t]
    incr index
    incr count
  }
}
close $table
puts "pads: $count pads of [file tail $::env(TCF_DB)] written"
