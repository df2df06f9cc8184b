read_db $::env(TCF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
if { [info exists ::env(TCF_TOP_LAYER_CASE)] && $::env(TCF_TOP_LAYER_CASE) != "" } {
  source $::env(TCF_TOP_LAYER_CASE)
}

# every layer above the top signal layer, cuts included
set top_signal_layer [$tech findLayer Metal5]
if { $top_signal_layer == "NULL" } {
  puts "FAIL top layer: no layer Metal5 in the technology"
  exit 1
}
set limit [$top_signal_layer getNumber]
set counted_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
    lappend counted_layers [$layer getName]
    set segments([$layer getName]) 0
    set vias([$layer getName]) 0
    set patches([$layer getName]) 0
  }
}

proc location { x y } {
  return [format "(%.3f, %.3f) um" [expr { $x / $::dbu }] [expr { $y / $::dbu }]]
}

set failures 0
proc report_shape { net layer detail } {
  incr ::failures
  if { $::failures <= 50 } {
    puts "FAIL net [$net getName] on [$layer getName]: $detail"
  }
}

# a via is named by its cut layer, which lies between its two metals
proc via_cut { via } {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] == "CUT" } {
      return $layer
    }
  }
  return [[$via getTopLayer] getLowerLayer]
}

# routed wires of every net that is not a supply: segments, vias and patches
# decoded from each net's wire, and the shapes of its special wires. Port
# pins, cell masters, obstructions and fill are not wires of a net and are
# not read.
set nets_read 0
set nets_routed 0
set supply_nets 0
set special_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    incr supply_nets
    continue
  }
  incr nets_read
  set wire [$net getWire]
  if { $wire != "NULL" } {
    incr nets_routed
    $decoder begin $wire
    set previous {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
           || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
        set previous {}
      } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [expr { $opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext] }] 0 1]
        set layer [$decoder getLayer]
        if { $previous != {} && $point != $previous } {
          incr segments([$layer getName])
          if { [$layer getNumber] > $limit } {
            report_shape $net $layer "wire from [location {*}$previous] to [location {*}$point]"
          }
        }
        set previous $point
      } elseif { $opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set via [expr { $opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
        set cut [via_cut $via]
        incr vias([$cut getName])
        if { [[$via getTopLayer] getNumber] > $limit } {
          report_shape $net $cut "via [$via getName] at [location {*}$previous]"
        }
      } elseif { $opcode == $odb::dbWireDecoder_RECT } {
        set layer [$decoder getLayer]
        incr patches([$layer getName])
        if { [$layer getNumber] > $limit } {
          lassign [$decoder getRect] x0 y0 x1 y1
          lassign $previous x y
          report_shape $net $layer \
            "patch from [location [expr { $x + $x0 }] [expr { $y + $y0 }]] to [location [expr { $x + $x1 }] [expr { $y + $y1 }]]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special_shapes
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layer [via_cut $via]
        set top [[$via getTopLayer] getNumber]
        incr vias([$layer getName])
      } else {
        set layer [$box getTechLayer]
        set top [$layer getNumber]
        incr segments([$layer getName])
      }
      if { $top > $limit } {
        report_shape $net $layer "special wire from [location [$box xMin] [$box yMin]] to [location [$box xMax] [$box yMax]]"
      }
    }
  }
}

# counts per layer
puts [format "%-10s %9s %9s %9s" layer segments vias patches]
set total_segments 0
foreach name $counted_layers {
  if { $segments($name) + $vias($name) + $patches($name) > 0 } {
    puts [format "%-10s %9d %9d %9d" $name $segments($name) $vias($name) $patches($name)]
  }
  incr total_segments $segments($name)
}
set counts "$nets_read signal nets read, $nets_routed routed, $total_segments wire segments, $special_shapes special shapes, $supply_nets supply nets left aside"

if { $nets_routed == 0 || $total_segments == 0 } {
  puts "FAIL top layer: no routed wires read ($counts)"
  exit 1
}
if { $failures > 0 } {
  puts "FAIL top layer: $failures wires or vias of signal nets above Metal5 ($counts)"
  exit 1
}
puts "PASS top layer: no signal wire or via above Metal5 ($counts)"
