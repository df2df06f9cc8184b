set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tcf_delay_master [[ord::get_db] findMaster $::env(TCF_BALANCE_CELL)]

proc tcf_driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# where a sink's arrival can be moved: the clock input of its clock gate, the
# input of the record output leaf, or else the sink pin itself
proc tcf_head { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [tcf_driver_iterm $net]
    if { $driver == "" } {
      return $iterm
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {gcp} $master] } {
      return [$inst findITerm CLK]
    }
    if { [string match rec_clk_leaf_* [$inst getName]] } {
      set pair [tcf_driver_iterm [[$inst findITerm A] getNet]]
      return [[$pair getInst] findITerm A]
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] || [$inst isDoNotTouch] } {
      return $iterm
    }
    set net [[$inst findITerm A] getNet]
  }
  return $iterm
}

# latest arrival behind each head, per domain, at the slowest corner loaded
proc tcf_heads { clock } {
  set pins [all_registers -clock $clock -clock_pins]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        foreach source [get_property $pin clocks] {
          if { [get_name $source] == $clock } {
            lappend pins $pin
          }
        }
      }
    }
  }
  set heads [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set head [tcf_head [sta::sta_to_db_pin $pin]]
    if { ![dict exists $heads $head] || [dict get $heads $head] < $arrival } {
      dict set heads $head $arrival
    }
  }
  return $heads
}

# each group of heads on one net that needs the same number of stages gets
# its own chain of delay buffers, placed at the group's centre
proc tcf_delay_group { net heads stages index } {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach head $heads {
    set box [[$head getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $sum_x / [llength $heads] }]
  set y [expr { $sum_y / [llength $heads] }]
  set input $net
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set name "clock_balance_${index}_$stage"
    set inst [odb::dbInst_create $block $::tcf_delay_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_net]
    $input setSigType CLOCK
    [$inst findITerm X] connect $input
  }
  foreach head $heads {
    set inst [$head getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $head disconnect
    $head connect $input
    $inst setDoNotTouch $held
  }
}

# every head that arrives earlier than the window below the domain's latest
# arrival is moved up into it; a second pass tops up what the first left short
set ::tcf_balance_index 0
set stage_delay $::env(TCF_BALANCE_STAGE)
for { set pass 0 } { $pass < 2 } { incr pass } {
  estimate_parasitics -placement
  set inserted 0
  foreach clock $::env(TCF_BALANCE_CLOCKS) {
    set heads [tcf_heads $clock]
    set latest [tcl::mathfunc::max {*}[dict values $heads]]
    set floor [expr { $latest - $::env(TCF_BALANCE_WINDOW) }]
    set groups [dict create]
    dict for {head arrival} $heads {
      if { $arrival >= $floor } {
        continue
      }
      set stages [expr { int(ceil(($floor - $arrival) / $stage_delay)) }]
      dict lappend groups "[[$head getNet] getName] $stages" $head
    }
    dict for {key members} $groups {
      set stages [lindex $key end]
      set net [[lindex $members 0] getNet]
      tcf_delay_group $net $members $stages [incr ::tcf_balance_index]
      incr inserted $stages
    }
    puts [format "clock balance pass %d, %s: latest %.3f ns, %d groups below %.3f ns, %d delay cells" \
      $pass $clock $latest [dict size $groups] $floor $inserted]
  }
}
global_connect
