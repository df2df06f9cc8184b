source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TCF_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_item { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# constraints: the source file read afresh, so that a name that no longer
# matches the netlist shows up as a warning
tee -quiet -variable sdc_log [list read_sdc $::env(TCF_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|no match} $line] } {
    lappend unmatched [string trim $line]
  }
}
report_item constraints-match [expr { [llength $unmatched] == 0 }] \
  "[llength $unmatched] warnings about objects not found"
foreach line [lrange $unmatched 0 19] {
  puts "  $line"
}

tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set listing 0
foreach line [split $setup_log "\n"] {
  if { [regexp {unconstrained endpoint} $line] } {
    set listing 1
  } elseif { $listing && [string trim $line] != "" && ![regexp {Warning} $line] } {
    lappend unconstrained [string trim $line]
  }
}
set floating_scan 0
foreach pin $unconstrained {
  if { [regexp {/(SCD|SCE)$} $pin] } {
    incr floating_scan
  }
}
report_item unconstrained-endpoints [expr { [llength $unconstrained] == 0 }] \
  "[llength $unconstrained] endpoints without a constraint, $floating_scan of them scan inputs of unstitched chains"
foreach line [lrange $unconstrained 0 19] {
  puts "  $line"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set fixed [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }]
  if { !$inside || !$on_grid || !$fixed } {
    lappend bad_macros "[$inst getName] inside=$inside grid=$on_grid status=[$inst getPlacementStatus]"
  }
  foreach other $macros {
    set o [$other getBBox]
    if { $other != $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax]
      && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
report_item macros [expr { [llength $macros] > 0 && [llength $bad_macros] == 0 }] \
  "[llength $macros] macros, [llength $bad_macros] placement faults"
foreach line $bad_macros {
  puts "  $line"
}

set placement_ok [expr { ![catch { check_placement -verbose } message] }]
report_item check-placement $placement_ok [expr { $placement_ok ? "legal" : $message }]

# supplies: every supply pin on a net of its kind, core or pad ring
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set io [string match -nocase io* $pin]
    if { $type == "POWER" } {
      set expected [expr { $io ? "IOVDD" : "VDD" }]
    } else {
      set expected [expr { $io ? "IOVSS" : "VSS" }]
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != $expected } {
      lappend unconnected "[$inst getName]/$pin"
    }
  }
}
report_item supply-pins [expr { [llength $unconnected] == 0 }] \
  "[llength $unconnected] supply pins off their net"
foreach line [lrange $unconnected 0 19] {
  puts "  $line"
}

foreach net {VDD VSS} {
  set grid_ok [expr { ![catch { check_power_grid -net $net } message] }]
  report_item power-grid-$net $grid_ok [expr { $grid_ok ? "connected" : $message }]
}

if { $failures > 0 } {
  puts "ci flow checks: $failures failed"
  exit 1
}
puts "ci flow checks: all passed"
