# liberty of one corner alone: cells, pads and banks, from the same files as
# sign-off reads (the flow platform's cells and banks, the kit's pads). The
# kit's own cell liberty is a later revision (0.1.4 against 0.1.3), against
# which the worst setup path of run r09 a reads -0.167 ns; it is not closed
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
}
foreach view [dict get $views $::env(TCF_CORNER)] {
  if { [string match sg13g2_io_* $view] } {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$view.lib
  } else {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$view.lib
  }
}
