source $::env(TCF_FLOW)/pad_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows inside the bond pads and seal ring
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

# a signal entry is the pad on that port's net, a supply entry the next pad
# of that kind whose name carries the side letter (u_pad_vdd_n0, u_pad_vss_w)
proc tcf_pad_instance { entry side used_name } {
  upvar $used_name used
  set block [ord::get_db_block]
  if { [tcf_is_supply $entry] } {
    set master [dict get $::tcf_supply_masters $entry]
    set letter [string index $side 0]
    set names {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == $master && [regexp "_${letter}\\d*\$" [$inst getName]] } {
        lappend names [$inst getName]
      }
    }
    foreach name [lsort -dictionary $names] {
      if { ![info exists used($name)] } {
        set used($name) 1
        return [$block findInst $name]
      }
    }
    utl::error FLW 2 "no $entry pad left for the $side edge"
  }
  set bterm [$block findBTerm $entry]
  if { $bterm == "NULL" } {
    utl::error FLW 3 "no port $entry for the $side edge"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" } {
      set used([[$iterm getInst] getName]) 1
      return [$iterm getInst]
    }
  }
  utl::error FLW 4 "port $entry reaches no pad"
}

set pad_width [expr { [[$db findMaster sg13g2_IOPadIn] getWidth] / double($dbu) }]
set corner_size [expr { [[$db findMaster sg13g2_Corner] getHeight] / double($dbu) }]
set die [$block getDieArea]
set edge [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $corner_size }]
set row_length_x [expr { [$die dx] / double($dbu) - 2 * $edge }]
set row_length_y [expr { [$die dy] / double($dbu) - 2 * $edge }]

# south: packed in the order that the board carries over
set entries [tcf_pad_entries south]
lassign [tcf_packed_row $entries $pad_width $::env(TCF_SUPPLY_PAD_GAP)] offsets length
foreach entry $entries offset $offsets {
  set inst [tcf_pad_instance $entry south used]
  place_pad -row IO_SOUTH -location [expr { $edge + $offset }] [$inst getName]
}

# north: fixed pitch with the core clock at the centre
set entries [tcf_pad_entries north]
set centre_index [lsearch -exact $entries $::env(TCF_NORTH_CENTRE_PAD)]
set index 0
foreach entry $entries {
  set inst [tcf_pad_instance $entry north used]
  set centre [expr { $edge + $row_length_x / 2 + ($index - $centre_index) * $::env(TCF_NORTH_PAD_PITCH) }]
  place_pad -row IO_NORTH -location [expr { round($centre - $pad_width / 2) }] [$inst getName]
  incr index
}

# west and east: spread evenly from south to north
# (place_pad takes the pad's lower left offset along the row)
foreach side {west east} {
  set entries [tcf_pad_entries $side]
  set pitch [expr { $row_length_y / [llength $entries] }]
  set index 0
  foreach entry $entries {
    set inst [tcf_pad_instance $entry $side used]
    set centre [expr { $edge + ($index + 0.5) * $pitch }]
    place_pad -row IO_[string toupper $side] -location [expr { round($centre - $pad_width / 2) }] [$inst getName]
    incr index
  }
}

# every pad of the netlist must have found its place
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![info exists used([$inst getName])] } {
    utl::error FLW 5 "pad [$inst getName] is in no side list"
  }
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# bond pads, which also carry the ports and supply terminals
set io_pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend io_pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 -$::env(IO_BONDPAD_SIZE)" $io_pads

remove_io_rows
