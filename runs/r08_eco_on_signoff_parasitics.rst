Second ECO round on the sign-off's own parasitics
=================================================

Run a: the database of r07 a's ECO, repaired once more against the
sign-off's own parasitics of it, with only the touched nets routed again
(``make eco-timing``), then the GDS and the whole ``signoff run`` in every
mode, ``drc`` included (commit "Second ECO round on the sign-off's own
parasitics, touched nets routed again"). Run r is the same whole run with
``--record``.

.. image:: r08_eco_on_signoff_parasitics.png
   :width: 100%

The picture shows the final layout of run a; it differs from r07 a by 41
hold buffers, 3 resized cells and 9 grown clock buffers.

Why
---

In r07 the ECO repaired against the flow's extraction, which uses one set
of wire rules for every corner. On the worst setup path of r07 a
(``changed_early[0]`` to ``rec0_body[0]``) OpenROAD, one corner loaded,
read +0.145 ns on the flow's SPEF and -0.360 ns on the sign-off's
slow-corner SPEF; the sign-off read -0.243 ns. 'signoff help closing'
reads the sign-off's parasitics into an ECO round.

The round
---------

``make eco-timing`` runs ``signoff run --only parasitics -D layout=eco``
on the first round's database (the configuration's layout is
``build/tcf_chip/$layout.odb``, ``final`` by default), and reads its slow
and fast SPEF into OpenROAD with ``read_spef -corner``. Loaded so, the
session read setup -0.24 ns, hold -0.03 ns and TNS -0.95 ns: the sign-off's
own figures. Then, in flow/eco_timing.tcl:

- each buffer that drives a clock pin over 0.2 ns at the slow corner grows
  one size (10 drivers over, 9 grown; the tenth was already a
  ``buf_16``);
- ``repair_timing``, setup margin 0.05 ns and hold margin 0.05 ns, buffer
  removal left out: 11 setup endpoints repaired by 3 resized cells and one
  pin swap (worst +0.065 ns in the session), 51 hold endpoints by 41 hold
  buffers;
- ``repair_design`` stopped at once, as in the attempt on the flow's
  extraction: ``[ERROR RSZ-0074] Failed to build tree from global routes
  for pin '_17185_/Y' and net '_01837_'``, a net that the first round's
  antenna diodes joined after its global route. The script prints the
  error and goes on, so the slew and load misses stay as they were;
- unchanged cells are locked during the legalization, and only the nets of
  the 53 new, resized or moved cells (164 nets) lose their wires and are
  routed again. The router ended with no violation; one antenna round
  mended 4 nets.

An earlier try of this script removed the wires of 23,798 nets, since it
compared each cell's nets with and without the supply nets; it was stopped
and mended before this run.

Sign-off, run a
---------------

The whole run passed every group but these, in the tool's own lines::

   OPEN  electrical   16 of 28 items passed
     fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_record_buffer.g_bank[7].bank_din[45]$_DFF_PN0_/D 2.721 ns (at most 2.507), _15770_/Y 2.718 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 9 pins over; worst _14970_/Y 393.7 fF (at most 300), fanout3671/X 689 fF (at most 600)
     fail capacitance/func/typ_1p20V_25C: 5 pins over; worst _14970_/Y 354.1 fF (at most 300), fanout6771/X 324.1 fF (at most 300)
     fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst _14970_/Y 314.7 fF (at most 300)
   FAIL  slack        57 of 58 items passed
     fail pending/*: nothing fails under the pending row tcf_chip:slack: remove the row
   OPEN  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 153.86 ps (at most 150), u_core.u_drain.u_record_fifo.g_slot[1].entry[61]$_DFF_P_/CLK; 2 of 4025 pins over
   OPEN  routing      4 of 5 items passed
     fail top_layer: 61 nets above Metal5: ...

Setup, hold, recovery and removal are met in every mode at every corner;
the only miss of ``slack`` was the pending row that no longer covered a
miss, which is now removed. The shift and bist lines of ``electrical`` and
``clocks`` repeat the func ones. ``record`` failed on the moved figures
against r07 r. Run r, with the row removed, wrote them again and ended
``SIGNOFF OPEN tcf_chip (not signed off): 26 passed; open: routing,
clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 a
     - r08 a
   * - Setup WNS, slow (ns)
     - -0.243 (9 endpoints)
     - +0.005 (``rec0_valid`` to ``bank_addr[5]`` of bank 0)
   * - Setup TNS, slow (ns)
     - -0.95
     - 0
   * - Hold WNS, fast (ns)
     - -0.027 (2 endpoints)
     - +0.041
   * - Recovery, slow (ns)
     - met
     - +2.717
   * - Slew, load pins over (slow)
     - 5, 9
     - 6, 9
   * - Clock pins over 150 ps (typ)
     - 9, worst 160.3 ps
     - 2, worst 153.9 ps
   * - drc group
     - pass
     - pass (757 s)
   * - Power, core and banks (mW)
     - 28.25
     - 28.29 (62.61 with the pads)
   * - Static IR drop, VDD and VSS
     - 0.127%, 0.142%
     - 0.127%, 0.142%
   * - Cell area (um2), utilization
     - 484,178, 57.5%
     - 485,040, 57.6%

Power and IR
------------

Sign-off's power run of ``+test=virus`` gives 28.29 mW in the core and
banks, and 0.127% of drop on VDD and 0.142% on VSS. The project's IR map
(``make ir-map``, simulated again on this final netlist):

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst at bank pins (VDD, VSS)
   * - ``virus``
     - 28.55
     - 2.39 mV, 0.200%
     - 2.70 mV, 0.225%
     - 0.86, 0.78 mV
   * - ``virus_data``
     - 39.60
     - 3.07 mV, 0.256%
     - 3.58 mV, 0.298%
     - 1.20, 1.15 mV

The bank pin figures rest on the typical SRAM view alone and are estimates.

.. image:: r08_ir_virus_data_VDD.png
   :width: 100%

.. image:: r08_ir_virus_data_VSS.png
   :width: 100%

.. image:: r08_ir_virus_VDD.png
   :width: 100%

.. image:: r08_ir_virus_VSS.png
   :width: 100%

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - pass in every mode at both corners: core_clk skew 0.527 ns at the
       slow corner and 0.360 ns at the fast, samp_clk 0.420 and 0.190 ns,
       spi_sclk 0.284 and 0.124 ns; insertion at most 3.140 ns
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

Still open
----------

- 6 slew and 9 load pins at the slow corner: ``repair_design`` cannot run
  in the second round (RSZ-0074). Its nets with stale global routes need
  new guides first, or the drivers a round of sizing of their own.
- 2 clock pins at 153.9 ps at the typical corner.
- The routing 'tool:' row, the kit's extra DRC rules, the utilization and
  channel density on the final layout, and the logic band per channel, as
  in r07.
