Placement after the RTL fixes
=============================

The first placement of the full design at DESKEW_DEPTH 48, after the RTL
changes that r02_trial_placement called for, with the five scan chains
stitched after global placement. It was repeated at commit "Flow after
placement: clock trees, global and detailed routing, GDS with seal ring and
fill, clock and TM2 checks" on a new machine, with the same figures.

.. image:: r03_fixed_placement.png
   :width: 100%

The flow's own report after detailed placement (slow corner, ideal clocks,
before any timing repair)::

   detailed place report_tns
   tns max -559.02
   detailed place report_wns
   wns max -7.80
   Design area 1123112 um^2 53% utilization.

The worst path is the core reset from ``u_core_reset`` to the deskew
histories, a recovery check through ten fanout buffers of drive 1 that the
placement's repair left weak (``fanout3474`` has a slew of 1.49 ns). The
worst data path ran from the BIST clear flag to ``record_total``. Neither is
logic depth: both are repaired after the clock tree, as r04_clock_trees shows
(-0.15 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (depth 32)
     - r03 (depth 48)
   * - WNS, slow, before repair (ns)
     - -9.09
     - -7.80
   * - TNS (ns)
     - -1,811.85
     - -559.02
   * - Utilization
     - 52.8%
     - 52.6%
   * - SRAM channel density
     - 26.8%
     - 27.4%

The floorplan and scan check passed on all 21 items (cells 377,667 um2,
macros 745,444 um2, core 2,136,712 um2, 3,888 scan flops in 5 chains).

Open
----

The logic band is not spread over one slice per channel above its two pads,
as the plan lays it out. The placer packs the deskew histories towards the
middle of the band. The placement meets timing after repair, so no fence was
added, but the clock buffers over the deskew history cluster where the plan
wanted them spread.
