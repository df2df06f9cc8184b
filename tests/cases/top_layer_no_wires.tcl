# every routed wire of the signal nets removed, so that nothing is left to read
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "case: signal wires removed"
