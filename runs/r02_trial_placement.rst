Trial placement at DESKEW_DEPTH 32
==================================

The first placement of ``tcf_chip`` on its floorplan (pad ring, SRAM band of
two facing rows with a 130 um channel, first power grid, scan flops swapped
in) ran at DESKEW_DEPTH 32, from a copy of the RTL of that time. Timing is
read at the slow corner with ideal clocks after global placement, before any
timing repair.

.. image:: r02_trial_placement.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - core_clk
     - -9.09
     - -1,811.85
     - 702
   * - rec_clk
     - -0.11
     - -0.11
     - 1
   * - samp_clk
     - +3.61
     - 0
     - 0
   * - spi_sclk
     - +18.2
     - 0
     - 0

Utilization was 52.8%, the SRAM channel 26.8% dense, and a trial global
route had no overflow (13.5% usage).

Cause
-----

The worst paths were logic depth, not placement:

- ``u_mbist`` state to the record buffer's bank controls (``bank_men``,
  ``bank_ren``, ``bank_addr``): 16.0 ns, 12 logic levels plus 6 fanout
  buffers across the SRAM band, and ``fill_level`` from the same start
  (-8.1 to -8.5 ns).
- The sample FIFO pop loop (Gray read pointer, Gray decode, not-empty, pop,
  next pointer): 12.2 ns, because the pop also drove the 16 deskew clock
  gates and the read-word mux.
- The record buffer's read select through the 8:1 read mux into the record
  FIFO words: 9.46 ns.

Fix
---

The RTL was changed at the cause (commit "Shorten the paths the first
placement could not close"): BIST control from flops, registered fill
conditions, a binary pointer beside each Gray pointer, a registered popped
word common to all lanes, and a registered read word after the bank mux, with
the drain credit widened for a read latency of four cycles. Unit estimates
without wires after the change: bank controls 4.21 ns, sample pop 3.44 ns,
record FIFO write 0.27 ns. The placement that followed is in
r03_fixed_placement.rst.

The ``rec_clk`` figure is not meaningful with ideal clocks, since the
forwarded clock's latency is only real after the clock tree.
