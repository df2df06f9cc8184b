# liberty of one corner alone: cells, pads and banks
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach view [dict get $views $::env(TCF_CORNER)] {
  set library [lindex [split $view _] 1]
  if { [string match RM_* $view] } {
    set library sram
  }
  read_liberty $kit/sg13g2_$library/lib/$view.lib
}
