# a TopVia1 up from Metal5 at a pin of the first routed signal net and a 20 um
# TopMetal1 segment from it, appended to that net's wire in memory
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    break
  }
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia TopVia1EWNS]
$encoder addPoint [expr { $x + 20 * [$block getDbUnitsPerMicron] }] $y
$encoder end
puts "case: [$net getName] gets a TopVia1 and a TopMetal1 segment at ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"
