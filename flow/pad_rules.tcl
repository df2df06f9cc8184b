set ::tcf_supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

proc tcf_pad_entries { side } {
  set entries {}
  foreach item $::env(TCF_PADS_[string toupper $side]) {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last] } {
      for { set i $first } { $i <= $last } { incr i } {
        lappend entries "$base\[$i\]"
      }
    } else {
      lappend entries $item
    }
  }
  return $entries
}

proc tcf_is_supply { entry } {
  return [dict exists $::tcf_supply_masters $entry]
}

# offsets along a packed row: a filler gap sits on each side of a supply pad
# where it meets a corner or another pad, since those abutments break the kit's rules
proc tcf_packed_row { entries pad_width gap } {
  set offsets {}
  set position 0.0
  set previous_supply 1
  foreach entry $entries {
    set supply [tcf_is_supply $entry]
    if { $supply || $previous_supply } {
      set position [expr { $position + $gap }]
    }
    lappend offsets $position
    set position [expr { $position + $pad_width }]
    set previous_supply $supply
  }
  if { $previous_supply } {
    set position [expr { $position + $gap }]
  }
  return [list $offsets $position]
}
