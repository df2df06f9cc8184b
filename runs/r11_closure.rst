Closure from an empty build
===========================

Run a: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit "Every row of the rules where requests meet driven by a directed
test…" (the flow as of commit "Second ECO round: repair_design ahead of
timing repair…"), with an empty ``build/`` and 8 threads (``NUM_CORES``),
signoff 1.6d. The whole build from synthesis to GDS took 62 min.

Run b: the two misses of run a mended in the second ECO round (commit
"Second ECO round places delay cells beside their sinks…"), the round and
the GDS redone on run a's first-round database, then
``signoff run --only parasitics,slack,electrical,clocks`` and
``make check-clocks``.

Run a
-----

``SIGNOFF FAIL tcf_chip (not signed off): 25 passed; failed: clocks,
electrical; open: routing``. ``lock``, ``frozen``, ``rebuilt`` and
``record`` did not apply (``--record`` wrote runs/signoff.csv instead of
comparing with it). The misses::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold6687/X 311.7 fF (at most 300)
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 152.06 ps (at most 150), u_core.u_drain.u_record_fifo.g_slot[0].entry[52]$_DFF_P_/CLK; 1 of 4025 pins over
   OPEN  routing      4 of 5 items passed
     fail top_layer: 61 nets above Metal5: ... [open: tool: ...]

The shift and bist lines repeat the func ones. The slew at bank 7's write
data and the two clock pins of r09 a are gone, and ``repair_design`` ran
through in the round. Setup +0.114 ns at the slow corner, hold +0.045 ns
at the fast. The project's own checks: 13 passed, 0 failed, among them
``make antenna-strict`` (no marker in 31 rules) and ``make check-top-layer``
(no signal wire or via above Metal5).

Causes
------

Both misses lie at bank 7, whose macro blocks Metal1 to Metal4 and which
the record FIFO's registers sit on both sides of.

- ``hold6687`` is a ``dlygate4sd3_1`` that the first ECO round put beside
  its driver, ``read_record[19]``, above bank 7, while its sink, a record
  FIFO register, lies 190 um away below the bank. Its net goes around the
  east end of the macro: 1,535 um of wire. Sign-off read 280 fF on it in
  the first round's database, under 300, so the second round did not see
  it; after the round had routed nets beside it again, sign-off read
  311.7 fF. The kit has the cell in size 1 only.
- The leaf of record FIFO slot 0's clock stands below bank 7 and one of
  its sinks above it. The round's slow-corner pass grew the leaf to
  ``buf_16``, and the typical-corner list then skipped every driver that
  pass had grown, so the sink stayed at 152.1 ps.

Fixes
-----

In the second ECO round (flow/eco_timing.tcl):

- each hold cell that ``repair_timing`` inserts goes beside its sinks, so
  that it drives a short wire and the long one stays with the driver that
  sign-off passed;
- a delay cell whose load is within 15% of its 0.3 pF goes beside its
  sinks too (only ``hold6687`` of the design's 1,913 delay cells, at
  284.7 fF), and a moved cell is legalized and its nets routed again;
- a clock leaf that the slow-corner pass grew to ``buf_16`` is split when
  a listed pin is over sign-off's own 150 ps at the typical corner. A
  leaf grown to a smaller size, or with pins under 150 ps, is left: a
  trial build that also split the leaf of ``record_rest`` (pins at 145 to
  149 ps) lost 0.02 ns of hold on its scan inputs at the fast corner.

Run b
-----

The round's log::

   eco: clock split 0, 1 sinks of clknet_3_7_0_u_core.u_drain.u_record_fifo.g_slot\[0\].slot_clk_1 at (3466.037, 772.755) um
   eco: clock split 1, 2 sinks of clknet_3_7_0_u_core.u_drain.u_record_fifo.g_slot\[1\].slot_clk_1 at (3418.036, 548.099) um
   eco: 42 hold cells placed beside their sinks
   eco: delay cell hold6687 moved beside its sinks, 0.2847 pF on its net
   eco: 107 new or resized cells, wires of 1071 nets removed

The sign-off's groups on it::

   PASS  parasitics   3 of 3 items passed, 36 s
   PASS  electrical   28 of 28 items passed, 37 s
   PASS  slack        57 of 57 items passed, 37 s
   PASS  clocks       33 of 33 items passed, 64 s
   figures: period_ns=7.5 setup_slack_ns=0.11793 hold_slack_ns=0.044513

``make check-clocks`` passes in every mode at both corners: core_clk skew
0.563 ns at the slow corner and 0.365 ns at the fast, insertion at most
3.149 ns; samp_clk 0.412 and 0.189 ns, spi_sclk 0.281 and 0.122 ns. The new
leaf above bank 7 adds 25 ps to core_clk's skew at the slow corner.

The release run (r13 a) builds the same flow from an empty ``build/``. Its
layout is not the same as run b's: placement, clock trees and the routed
database of the two clean builds (r11 a and r13 a) hold every instance at
the same place, but the first ECO round's incremental detailed route
diverges at track assignment ("Done with 16463 vertical wires" against
16453, 8 threads both times), and from there 288 instances of the first
round's database differ. The flow does not repeat exactly at a fixed
thread count, and this is open; r13 a is judged on its own.

The drc group with the kit's extra rules (signoff/tcf_chip_drc.toml, its own
output folder) ran on run b's GDS::

   PASS  drc          3 of 3 items passed, 11579 s
     note: not counted: 935 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every extra deck, the flat front-end and latch-up decks among them, has no
marker.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 a
     - r11 a
     - r11 b
   * - Setup WNS, slow (ns)
     - +0.008
     - +0.114
     - +0.118
   * - Hold WNS, fast (ns)
     - +0.044
     - +0.045
     - +0.045
   * - Slew and load pins over (slow)
     - 2, 0 (bank 7's write data, 2.721 ns)
     - 0, 1 (hold6687, 311.7 fF)
     - 0, 0
   * - Clock pins over 150 ps (typical)
     - 2, worst 153.6 ps
     - 1, 152.1 ps
     - 0
   * - core_clk skew, slow and fast (ns)
     - 0.533, 0.363
     - 0.538, 0.366
     - 0.563, 0.365
   * - core_clk insertion from the pad (ns)
     - 3.146
     - 3.124
     - 3.149
