Driver sizing in the second ECO round
=====================================

Run a: the second ECO round of r08 with one step more (commit "Second ECO
round grows the drivers of slew and load misses"), then the GDS, the whole
``signoff run`` in every mode, ``drc`` included, and the project's own
checks (``make signoff``).

.. image:: r09_eco_driver_sizing.png
   :width: 100%

Why and what
------------

In r08 the round's ``repair_design`` stopped at once (RSZ-0074), so its 6
slew and 9 load misses stayed. The round now reads the violators from
``report_check_types -max_slew -max_capacitance -violators``, with the
design's slew limit set 5% below the library's 2.507 ns at the slow
corner for this search, and grows each driver one size a round (the pads'
pins, which carry the board load, are left out). The log::

   eco: electrical round 0, 37 pins over, 11 drivers grown
   eco: electrical round 1, 5 pins over, 1 drivers grown
   eco: electrical round 2, 5 pins over, 1 drivers grown
   eco: 64 new or resized cells, wires of 192 nets removed

Sign-off, run a
---------------

``SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing,
clocks, electrical``. ``record`` passed: every main figure lies within 2%
of runs/signoff.csv (r08 r). The open lines::

   OPEN  electrical   25 of 28 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_record_buffer.g_bank[7].bank_din[45]$_DFF_PN0_/D 2.721 ns (at most 2.507), _15770_/Y 2.718 ns (at most 2.507)
   OPEN  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 153.56 ps (at most 150), u_core.u_drain.u_record_fifo.g_slot[1].entry[61]$_DFF_P_/CLK; 2 of 4025 pins over
   OPEN  routing      4 of 5 items passed
     fail top_layer: 61 nets above Metal5: ...

The shift and bist lines repeat the func ones. ``_15770_`` is an
``sg13g2_o21ai_1``, which the kit has in no larger size, so sizing cannot
mend that net; a buffer behind it can. The two clock pins are the latest
sinks of core_clk, behind a ``buf_16``: by estimate a buffer of their
own would mend the slew but add about 0.1 ns to the latest arrival, and
take core_clk skew (0.533 ns at the slow corner) past the project's
0.6 ns; this was reasoned, not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 a
     - r09 a
   * - Setup WNS, slow (ns)
     - +0.005
     - +0.008
   * - Hold WNS, fast (ns)
     - +0.041
     - +0.044
   * - Slew, load pins over (slow)
     - 6, 9
     - 2, 0
   * - Load pins over (typical, fast)
     - 5, 1
     - 0, 0
   * - Clock pins over 150 ps (typ)
     - 2, worst 153.9 ps
     - 2, worst 153.6 ps
   * - drc group
     - pass
     - pass (761 s)
   * - Power with the pads (mW)
     - 62.61
     - 62.61
   * - Static IR drop, VDD and VSS
     - 0.127%, 0.142%
     - 0.127%, 0.142%
   * - Cell area (um2), utilization
     - 485,040, 57.6%
     - 485,083, 57.6%

Power, IR and the project's own checks
--------------------------------------

Sign-off's power run gives 28.29 mW in the core and banks and 0.127% of
drop on VDD, 0.142% on VSS. The project's IR map (``make ir-map``):
``virus`` 28.55 mW, 0.200% on VDD and 0.225% on VSS; ``virus_data``
39.58 mW, 0.256% and 0.298% (bank pins 1.20 and 1.15 mV, estimates on the
typical SRAM view alone).

.. image:: r09_ir_virus_data_VDD.png
   :width: 100%

.. image:: r09_ir_virus_data_VSS.png
   :width: 100%

.. image:: r09_ir_virus_VDD.png
   :width: 100%

.. image:: r09_ir_virus_VSS.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - pass in every mode at both corners: core_clk skew 0.533 ns at the
       slow corner and 0.363 ns at the fast, samp_clk 0.420 and 0.192 ns,
       spi_sclk 0.284 and 0.124 ns; insertion at most 3.146 ns
   * - ``make scan-final``
     - shift 25 of 25, capture 16 of 16, capture with reset 32 of 32,
       reset glitch 1,092 of 1,092, four-state 11 of 11; the broken chain,
       the unreset flop and the glitching reset mux are rejected
   * - ``make check-tm2``, ``test-check-tm2``
     - no TopMetal2 pair under 5 um; the ring and strap case is rejected
   * - ``make check-floorplan-final``
     - 19 of 21 items; utilization 57.6% and channel density 50.4% miss the
       placement targets
   * - ``make ir-map``, ``test-ir-map``
     - pass at 39.6 mW; the low-limit case is rejected

``make signoff`` ended with ``own checks: 6 passed, 1 failed`` (the
floorplan check on the final layout) and the sign-off's ``SIGNOFF OPEN``
line.

Still open
----------

- 2 slew pins behind the ``o21ai_1`` ``_15770_``; 2 clock pins at
  153.6 ps.
- The routing 'tool:' row, the kit's extra DRC rules (not run on this
  GDS), the utilization and channel density on the final layout, and the
  logic band per channel.
