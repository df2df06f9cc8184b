set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# supply pins of cells and banks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the logic band ends below the lower bank row and its halo
set band_top $core_y1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set band_top [expr { min($band_top, [[$inst getBBox] yMin] / double($dbu) - $::env(TCF_SRAM_HALO)) }]
  }
}

# core ring; the supply pads on the north, east and west edges are joined to it
# afterwards by their own straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 18.0 -spacings 5.0 -core_offsets 4.0

# rails and straps; the south band draws most current furthest from the pads,
# so its topmetal2 straps are twice as dense as those over the banks
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring

# topmetal2 straps stay at 5 um so that only the ring is a wide line; every strap
# keeps 5 um from the ring and from its neighbour all the same (TM2.bR)
set south_pitch 30.0
set south_count [expr { int(($band_top - $core_y0 - 10.0) / $south_pitch) }]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch $south_pitch -offset 10.0 \
  -number_of_straps $south_count -extend_to_core_ring
set band_pitch 60.0
set band_offset [expr { 10.0 + $south_count * $south_pitch }]
set band_count [expr { int(($core_y1 - $core_y0 - $band_offset - 10.0) / $band_pitch) + 1 }]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch $band_pitch -offset $band_offset \
  -number_of_straps $band_count -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks: metal5 straps across each macro join its metal4 VDD!, VDDARRAY! and VSS! pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
