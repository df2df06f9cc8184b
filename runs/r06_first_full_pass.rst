First full pass
===============

The frozen RTL taken from synthesis through the clock trees, global route
(r04 run f after the read select fix, with the metal5 reserve at 0.10),
detailed route, the ECO stage, the GDS with seal ring, metal and front-end
fill, and two whole sign-off runs (``make signoff``). Run a is the ECO of
commit "Hold delay at the bank pins in the ECO, metal5 reserve and
record-port hold at global route; outline in the plan"; run b adds the
electrical repairs of commit "ECO: clock-pin slew, clock fanout, bank output
load and reset-tree drive" and writes the database ahead of the extraction.

.. image:: r06_first_full_pass.png
   :width: 100%

The picture shows the routed design of run a (blue banks, orange logic,
green fill cells). The logic still gathers towards the middle of the band
rather than one slice per channel.

Detailed route and ECO
----------------------

The detailed route took 22 minutes and ended with no router violation and
no antenna violation. Extracted, with one corner loaded (``make timing``):

.. list-table::
   :header-rows: 1

   * - Database
     - WNS, slow (ns)
     - TNS, slow (ns)
     - Hold, fast (ns)
   * - routed, before the ECO
     - -2.42
     - -
     - -0.01 (both corners)
   * - after the ECO of run a
     - -0.35
     - -2.77
     - +0.04

Before the ECO the worst paths were the bank data (``bank_din[41]`` at
-2.42 ns) and 119 recovery checks behind the core reset synchronizer; the
read select of r05 no longer appeared.

Sign-off, run a
---------------

The whole run passed lock, design, size, structure, placement, equiv,
crossings, antenna, bench, parasitics, grid, corners, coverage, macros,
constrained, sdc, exceptions, gatesim (24 of 24), power, rtl and lvs (26 of
26). It failed these, in the tool's own lines::

   FAIL  electrical   4 of 28 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_record_buffer.g_bank[5].u_bank.u_macro/A_CLK 0.9941 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_core.u_record_buffer.g_bank[6].u_bank.u_macro/A_DOUT[7] 196.9 fF (at most 64), fanout6771/X 349.3 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_record_buffer.g_bank[0].read_clk/X 16 (at most 8)
   FAIL  slack        53 of 57 items passed
     fail recovery/func/slow_1p08V_125C: -0.81097 ns (at least 0), ... 114 of 3513 endpoints miss, by 29.23 ns in all
     fail setup/func/slow_1p08V_125C: -0.4197 ns (at least 0), ... 15 of 9408 endpoints miss, by 2.431 ns in all
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 303.05 ps (at most 150), u_core.u_record_buffer.read_select[1]$_DFF_PN0_/CLK; 55 of 4025 pins over

The router's checker, run afresh by sign-off, also found 9,863 minimum-area
markers (7,725 on Metal2, 1,431 on Metal3, 707 on Metal4). The ECO had
written its database after the extraction, which drops the router's
patches; it now writes the database first.

Diagnosis and fixes
-------------------

- Clock pins: the tree builder's leaf buffers and the balance chains'
  ``buf_2`` cells drive groups of registers, and nothing in the flow knows
  the sign-off's limit of 150 ps of clock slew at the typical corner. The
  ECO grows each driver of a clock pin over 0.22 ns at the slow corner
  (20, 7 and 3 drivers in three rounds; 4 remain on cells it may not grow)
  and splits clock nets over a fanout of 8 (2 buffers).
- Bank outputs: the read registers are placed up to a millimetre from their
  bank. Each bank output whose net spans 150 um or more gets a ``buf_4``
  beside the pin (106 outputs).
- Reset trees: placement left the core reset on ``buf_1`` fanout buffers
  with 1.7 ns of slew, and repair_timing does not work on recovery checks.
  Every buffer behind the reset synchronizers grows to ``buf_4`` (617).

Sign-off, run b
---------------

The ECO of run b grew 30 clock drivers in three rounds, split 2 clock nets,
buffered 106 bank outputs and grew 617 reset-tree buffers. After the new
route, extracted with both corners loaded, setup was -0.51 ns (TNS
-3.36 ns) and hold +0.06 ns, with no router or antenna violation.

The whole run passed lock, design, size (14,098 cells), structure,
placement, equiv, crossings, parasitics, bench, antenna, grid, corners,
constrained, sdc, exceptions, macros, coverage, gatesim (24 of 24), power,
ir, mutants, rtl and lvs (26 of 26). The recovery misses of run a are gone,
the router's checker found no marker, and the misses shrank to::

   FAIL  electrical   19 of 28 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_record_buffer.g_bank[7].bank_din[45]$_DFF_PN0_/D 2.913 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 7 pins over; worst _14937_/Y 341.1 fF (at most 300), hold6687/X 336.8 fF (at most 300)
   FAIL  slack        55 of 57 items passed
     fail setup/func/slow_1p08V_125C: -0.32847 ns (at least 0), u_core.u_mbist.clear_flag$_DFF_PN0_/Q to u_core.u_record_buffer.record_total[20]$_DFF_PN0_/D; 18 of 9408 endpoints miss, by 1.959 ns in all
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 250.63 ps (at most 150), u_core.u_drain.u_record_fifo.g_slot[3].entry[60]$_DFF_P_/CLK; 14 of 4025 pins over
   FAIL  routing      4 of 5 items passed
     fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 2218.000 1214.000 um, io_rst_n on TopMetal2 at 1858.000 1214.000 um, ...

The ``routing`` miss is the pads' own TopMetal2 pins onto their bond pads,
one for every signal pad, and stands in signoff/pending as a 'tool:' row.
The ``drc`` group (the kit's decks, density included) had not finished when
the session ended, in run a or in run b, so its result is not known.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run a
     - Run b
   * - Setup WNS, slow (ns)
     - -0.420
     - -0.328
   * - Failing setup endpoints
     - 15
     - 18
   * - Recovery WNS, slow (ns)
     - -0.811 (114 endpoints)
     - met
   * - Electrical items passed
     - 4 of 28
     - 19 of 28
   * - Clock pins over 150 ps
     - 55
     - 14
   * - Router's checker markers
     - 9,863
     - 0
   * - Static IR drop, sign-off (VDD, VSS)
     - 0.11%, 0.12%
     - 0.11%, 0.12%

Power and IR
------------

Sign-off's power run of ``+test=virus`` on the final netlist gives
25.26 mW in the core and banks (59.58 mW with the pads), and 0.11% of drop
on VDD and 0.12% on VSS, fed at the supply pads. The project's own IR map
(``make ir-map``) simulates the final netlist under both heavy workloads and
solves each rail with the SPEF of the final layout at the typical corner:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst at bank pins (VDD, VSS)
   * - ``virus``
     - 25.50
     - 2.28 mV, 0.190%
     - 2.13 mV, 0.177%
     - 0.76, 0.68 mV
   * - ``virus_data``
     - 36.53
     - 2.96 mV, 0.247%
     - 2.75 mV, 0.229%
     - 1.09, 1.04 mV

``virus_data`` draws 43% more than ``virus``, so the grid is held to the
limit at its power, and passes with a margin of 6.5 times. The bank pin
figures rest on the typical SRAM view alone and are estimates. The grid has
not changed since the first placement, so these maps are also the first
grid's.

.. image:: r06_ir_virus_data_VDD.png
   :width: 100%

.. image:: r06_ir_virus_data_VSS.png
   :width: 100%

.. image:: r06_ir_virus_VDD.png
   :width: 100%

.. image:: r06_ir_virus_VSS.png
   :width: 100%

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-final``
     - shift 25 of 25, capture 16 of 16, capture with reset 32 of 32,
       reset glitch 1,092 of 1,092, four-state 11 of 11; the broken chain,
       the unreset flop and the glitching reset mux are rejected
   * - ``make check-clocks``
     - samp_clk skew 0.434 ns, spi_sclk 0.283 ns, core_clk 0.557 ns at the
       fast corner but 1.015 ns at the slow corner (miss), insertion at most
       3.134 ns
   * - ``make check-tm2``, ``test-check-tm2``
     - no TopMetal2 pair under 5 um; the ring and strap case is rejected
   * - ``make check-floorplan-final``
     - 19 of 21 items; utilization 57.2% and channel density 49.6% miss the
       placement targets
   * - ``make ir-map``, ``test-ir-map``
     - pass at 36.5 mW; the low-limit case is rejected

Still open
----------

- Setup at the slow corner (-0.328 ns), the slew and load misses, and the
  clock-pin slew on 14 pins, after one ECO round with these repairs. A
  second round was not run.
- core_clk skew at the slow corner: the latest sinks are the record FIFO's
  slot registers, behind their clock gates and the buffers the ECO grew.
- The ``drc`` group did not finish.
- The logic band is not spread one slice per channel.
- Four mutants survive. Survivors 2 and 28 drop the reset of a
  synchronizer's first stage and of the sample FIFO's write acknowledge;
  the stale value is cleared before any release, so no port changes.
  Survivor 99 lets the sample FIFO's read Gray pointer run ahead, which
  shows only with a full sample FIFO, and the FIFO cannot fill while
  ``core_clk`` runs faster than ``samp_clk``. Survivor 107 writes a refused
  second record into bank 4 at a slot that is rewritten before any read.
  The bench does not serve a buffer clear in the same cycle as a record
  write.

