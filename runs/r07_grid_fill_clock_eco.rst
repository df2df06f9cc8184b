Grid, fill and clock repairs, and a whole run with drc
======================================================

Run a: the frozen RTL rebuilt from the floorplan with the pad straps laid
as fingers, the ECO with its clock repairs ahead of the timing repair, the
taller poly fill, and the whole ``signoff run`` in every mode, its ``drc``
group included, with the kit's main and density decks (commit "ECO global
route keeps less reserve on metal2 and metal3 for the nets it routes
again"). Run r (same commit and build) is the same whole run with
``--record``, which writes runs/signoff.csv.

.. image:: r07_grid_fill_clock_eco.png
   :width: 100%

The picture shows the final layout of run a (blue banks, orange logic,
green fill cells, magenta the ECO's new cells).

What the r06 GDS broke
----------------------

A drc run of its own on the r06 b GDS (``signoff run --only drc``, with the
kit's extra rules as the tool runs them by default) ended ``FAIL  drc  3 of
9 items passed, 10726 s`` and gave, in the tool's marker files:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Where
   * - main, back end
     - TV2.a 90, TV2.b 453, TM1.b 2 (the tool's counts; its marker file
       holds 170 and 462 TV2 markers)
     - the north supply pads' straps, where their TopVia2 arrays landed on
       the grid's own vias at the ring (x 2,388 and 3,839 um, y 951 to
       970 um), and a TopMetal1 strap 1.08 um from a grid strap of its net
   * - main, back end
     - Pad.fR 935
     - where a bond pad meets its I/O cell; the tool notes them and does
       not count them
   * - density
     - GFil.g 1
     - GatPoly 13.995% of the die against the global minimum of 15%
   * - extra, slits
     - Slt.c.TM1 4, Slt.c.TM2 5
     - pad straps 32 to 63 um wide, over the 30 um that needs slits
   * - extra, latch-up LU.a, LU.d, LU.d1
     - none
     -
   * - extra, front end, and latch-up LU.c and LU.c1
     - none
     - both decks run flat on one thread; they ended after 2 h 56 min and
       2 h 27 min, and the drc run after 10,726 s

The routing group's 'tool:' row was run again under signoff 1.6d: it still
counts the 61 signal pads' port pins on their bond pads (TopMetal2) as
routing above Metal5.

Fixes
-----

- Pad straps (floorplan): each strap is laid as fingers of at most 25 um,
  6 um apart, and keeps clear of the grid's straps of its own net (2 um on
  TopMetal1, 6 um on TopMetal2), so no via lands on another and no notch is
  left. The floorplan stage and everything after it ran again; placement,
  the trees and the first route came out as before (worst setup -2.34 ns on
  the routed database, as in r06).
- Poly fill (GDS): the fill tile's GatPoly bar is 3.0 um tall instead of
  2.4 um.
- ECO (eco_clock.tcl): the clock repairs run ahead of the timing repair,
  against the extracted wires. A leaf net whose sinks still miss the clock
  slew after its driver has grown gets a ``buf_8`` for each group of sinks
  beyond 60 um of the driver (8 buffers on 4 nets: the record FIFO's slots
  had sinks in the bank channel and in the band below on one leaf).
  core_clk is balanced: every sink, or clock gate above it, that arrives
  earlier than 0.35 ns below the latest sink at the slow corner gets a
  share of a chain of ``buf_4`` cells on its net, tapped at its own depth.
  A bank's clock pin takes its delay ahead of the buffer that drives it.
- ECO (eco.tcl): setup margin 0.3 ns instead of 0.05, a second slew and
  load repair after the hold cells, and a global-route reserve of 0.4 on
  Metal2 and 0.25 on Metal3 for the nets it routes again.

ECO attempts
------------

Each attempt was judged at the ECO's global route, before its detailed
route; the dry runs stopped there, on the r06 routed database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Balance
     - Reserve (Metal2, Metal3)
     - Result
   * - 1
     - 631 ``buf_2``, a chain per group of heads
     - 0.65, 0.5
     - stopped: ``[ERROR GRT-0232] Routing congestion too high``
   * - 2
     - 576 ``buf_2``, one chain per net
     - 0.65, 0.5, congestion allowed
     - first detailed route clean; the antenna round stopped:
       ``[ERROR DRT-0352] Input route guides are congested``
   * - dry
     - 494 ``buf_4``, one chain per net
     - 0.5, 0.35
     - overflow 2 (clock edits alone); 0 once the bank pins were moved
       ahead of their drivers
   * - dry
     - the whole ECO
     - 0.4, 0.25
     - no overflow
   * - run a
     - 494 ``buf_4`` for 501 heads
     - 0.4, 0.25
     - routed, no router or antenna violation

On the r06 routed database, before the new route, the balance read a
core_clk skew of 0.47 ns at the slow corner, down from 1.015 ns, with no
clock pin over 0.22 ns. An ECO run with every repair but the balance, on
the new routed database, passed its global route with no overflow; it was
stopped in its detailed route once run a was under way.

The timing repair did little: ``repair_timing`` stopped at -1.18 ns on
``bank_din[41]`` of bank 7 (11 endpoints, "Unable to repair all setup
violations", 21 cells resized). That path runs through a net that
``repair_design`` had just split, and the split net keeps the extracted
load of the whole old wire (451 fF, 6.7 ns of slew), so the figure is not
real and the repair spends itself on it; after the new route that
endpoint met.

Sign-off, run a
---------------

The whole run in ``func``, ``shift`` and ``bist`` at the slow, typical and
fast corners passed lock, design, size (14,098 cells), structure, equiv,
placement, antenna, bench (17 items), crossings, parasitics, corners, grid,
constrained, sdc, exceptions, macros, coverage (99.6% lines, 99.5%
branches), gatesim (24 of 24), power, ir, mutants, rtl, lvs (26 of 26),
goals and **drc** (3 of 3: the GDS holds every shape of the database, and
the kit's main and density decks, 591 rules, left no marker; 935 Pad.fR
markers where a bond pad meets its I/O cell are noted and not counted; the
extra rules were not run). In the tool's own lines::

   OPEN  electrical   16 of 28 items passed
     fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_record_buffer.g_bank[7].bank_din[45]$_DFF_PN0_/D 2.721 ns (at most 2.507), _15770_/Y 2.718 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 9 pins over; worst _14970_/Y 393.7 fF (at most 300), fanout3671/X 689 fF (at most 600)
     fail capacitance/func/typ_1p20V_25C: 5 pins over; worst _14970_/Y 354.1 fF (at most 300), fanout6771/X 325.7 fF (at most 300)
     fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst _14970_/Y 314.7 fF (at most 300)
   OPEN  slack        52 of 57 items passed
     fail setup/func/slow_1p08V_125C: -0.24344 ns (at least 0), u_core.u_compressor.changed_early[0]$_DFF_PN0_/Q to u_core.u_compressor.rec0_body[0]$_DFF_PN0_/D; 9 of 9408 endpoints miss, by 0.9477 ns in all
     fail hold/func/fast_1p32V_m40C: -0.026936 ns (at least 0), u_core.u_record_buffer.east_group[57]$_DFF_PN0_/Q to u_core.u_record_buffer.east_group[62]$_DFF_PN0_/SCD; 2 of 9352 endpoints miss, by 0.03215 ns in all
   OPEN  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 160.26 ps (at most 150), u_core.u_drain.record_rest[44]$_DFF_PN0_/CLK; 9 of 4025 pins over
   OPEN  routing      4 of 5 items passed
     fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 2218.000 1214.000 um, ...
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for tcf_chip: run once with --record, and commit it

The shift and bist lines repeat the func ones. ``record`` is new in
signoff 1.6d; run r wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 b
     - r07 a
   * - Setup WNS, slow (ns)
     - -0.328 (18 endpoints)
     - -0.243 (9 endpoints)
   * - Setup TNS, slow (ns)
     - -1.96
     - -0.95
   * - Hold WNS, fast (ns)
     - met
     - -0.027 (2 endpoints)
   * - Slew, load pins over (slow)
     - 2, 7
     - 5, 9
   * - Clock pins over 150 ps (typ)
     - 14, worst 250.6 ps
     - 9, worst 160.3 ps
   * - drc group
     - not ended in the whole run
     - pass (main and density decks)
   * - Power, core and banks (mW)
     - 25.26
     - 28.25 (62.57 with the pads)
   * - Static IR drop, VDD and VSS
     - 0.11%, 0.12%
     - 0.127%, 0.142%
   * - Cell area (um2), utilization
     - 476,275, 57.2%
     - 484,178, 57.5%

Power and IR
------------

Sign-off's power run of ``+test=virus`` on the final netlist gives
28.25 mW in the core and banks (62.57 mW with the pads), and 0.127% of
drop on VDD and 0.142% on VSS, fed at the supply pads. The balance's
buffers add about 3 mW of clock power. The project's own IR map
(``make ir-map``, the final netlist's activity and the final layout's SPEF
at the typical corner):

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst at bank pins (VDD, VSS)
   * - ``virus``
     - 28.51
     - 2.39 mV, 0.199%
     - 2.70 mV, 0.225%
     - 0.86, 0.78 mV
   * - ``virus_data``
     - 39.53
     - 3.07 mV, 0.256%
     - 3.57 mV, 0.298%
     - 1.20, 1.15 mV

The grid passes at the higher power, ``virus_data``, with a margin of 5.4
times against 1.6% (r06 b: 0.247% and 0.229% at 36.53 mW, with whole pad
straps). The bank pin figures rest on the typical SRAM view alone and are
estimates.

.. image:: r07_ir_virus_data_VDD.png
   :width: 100%

.. image:: r07_ir_virus_data_VSS.png
   :width: 100%

.. image:: r07_ir_virus_VDD.png
   :width: 100%

.. image:: r07_ir_virus_VSS.png
   :width: 100%

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - pass in every mode at both corners: core_clk skew 0.528 ns at the
       slow corner (1.015 ns in r06 b) and 0.360 ns at the fast, samp_clk
       0.434 and 0.210 ns, spi_sclk 0.282 and 0.123 ns; insertion at most
       3.140 ns; the record output registers within 0.04 ns of the rec_clk
       pad's input
   * - ``make scan-final``
     - shift 25 of 25, capture 16 of 16, capture with reset 32 of 32,
       reset glitch 1,092 of 1,092, four-state 11 of 11; the broken chain,
       the unreset flop and the glitching reset mux are rejected
   * - ``make check-tm2``, ``test-check-tm2``
     - no TopMetal2 pair under 5 um among 13,410 merged shapes; the ring
       and strap case is rejected
   * - ``make check-floorplan-final``
     - 19 of 21 items; utilization 57.5% and channel density 50.3% miss the
       placement targets
   * - ``make ir-map``, ``test-ir-map``
     - pass at 39.5 mW; the low-limit case is rejected

Before this run, ``make check-clocks`` stopped after its skew lines on a
command that OpenROAD lacks (``all_fanin``), and its record output lines
were never printed; they are now.

Where the ECO and sign-off part
-------------------------------

The ECO's own figures after its route, with both corners loaded and the
parasitics of OpenROAD's extraction, were setup -0.51 ns (on ``rec_valid``,
whose forwarded clock mixes the corners in such a session) and hold
-0.03 ns. The flow extracts once, with one set of wire rules, for every
corner; sign-off extracts each corner with its own. Read one corner at a
time in OpenROAD with the func SDC, the worst core path (``rec0_body[0]``)
has +0.145 ns of setup on the flow's SPEF of the final layout and -0.360 ns
on sign-off's slow-corner SPEF (sign-off itself reads -0.243 ns). The ECO
therefore repairs against figures that are too kind, and its setup margin
of 0.3 ns was spent on the false bank path above. 'signoff help closing'
reads sign-off's parasitics/CORNER.spef into the ECO, and a second round
that does so, routing only the nets it touches, is the next step. A second round on OpenROAD's extraction was tried and stopped in
``repair_design`` (``[ERROR RSZ-0074] Failed to build tree from global
routes``, on a net that the first round's antenna diodes had joined after
its global route) and, before that, in a crash of ``repair_timing``'s
buffer removal; it is not in the flow.

Still open
----------

- Setup -0.243 ns on 9 endpoints, hold -0.027 ns on 2 scan-data endpoints
  at the fast corner, 5 slew and 9 load pins at the slow corner, and 9
  clock pins over 150 ps at the typical corner (their drivers were under
  the ECO's 0.22 ns at the slow corner).
- The routing 'tool:' row (the pads' port pins on TopMetal2).
- The kit's extra DRC rules: not run in sign-off, since with them the drc
  group takes about three hours; not run on this GDS.
- The logic band is not spread one slice per channel.
