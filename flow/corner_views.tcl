# liberty of one corner alone: cells, pads and banks, from the same files as
# the flow and the sign-off's corners read, the kit's own views (cells at
# revision 0.1.4); TCF_LIBERTY_SET=platform reads the set that release 1.0
# was signed on instead (the flow platform's older cells, 0.1.3, and banks,
# with the kit's pads), for the record of a database on those
set views {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
  typ {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
}
set platform [expr { [info exists ::env(TCF_LIBERTY_SET)] && $::env(TCF_LIBERTY_SET) eq "platform" }]
foreach view [dict get $views $::env(TCF_CORNER)] {
  if { $platform && ![string match sg13g2_io/* $view] } {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $view].lib
  } else {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$view.lib
  }
}
