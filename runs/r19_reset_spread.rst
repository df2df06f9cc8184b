Reset assertion at the FIFO partner synchronizers: runs r19 a and b
===================================================================

Each half of ``tcf_async_fifo`` is cleared by its own domain's reset while
the partner half runs. The assertion sets the half's pend flag and clears
its Gray pointer through the flops' preset and clear arcs, and the partner
takes the pointer one register later than the flag. That is safe only while
the flag reaches the partner's synchronizer within one partner period of the
earliest pointer bit (plan, section Crossings). Nothing bounded it. OpenSTA
times through preset and clear arcs only with
``sta_preset_clear_arcs_enabled``, which neither the constraints, the flow
nor the sign-off sets, and the crossing's ``set_max_delay`` bounds only the
clocked launch of these flops. A layout with the flag 7 ns later than a
pointer bit would have passed every check, and the partner would then pop a
slot that was never written (design review, R1 and S4).

The plan now states the bound for the four half pairs, each arrival counted
against the partner clock's arrival at its own flop::

   t_flag - t_pointer <= 0.97 T - t_setup(flag flop) - t_hold(pointer flop)

``make check-reset-spread`` (flow/check_reset_spread.tcl with
constraints/tcf_chip_reset.sdc) times the fall of ``rst_n`` and ``io_rst_n``
from zero at the pads through the preset and clear arcs, at the slow,
typical and fast corners on the sign-off's own parasitics of a layout, with
the modes' on-chip variation, and fails when a pointer bit is over the bound
or a path is not found. ``make signoff`` runs it, and its two bad cases, on
the antenna ECO's layout. No other flop that one domain's reset clears is
read by a synchronizer of a domain that keeps running (plan, section
Crossings), so nothing else changed. The same commits correct or complete
six statements of the interface and the integration notes, whose edge counts
were read off this layout (section Specification figures).

.. image:: r19_reset_spread.png
   :width: 100%

The picture is the antenna ECO's layout of run r19 a, byte for byte the
picture of run r18 d.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What it is
   * - r19 a
     - the development checkout on a new machine, so ``build/`` began
       empty; 8 threads; ``make final antenna-eco`` from 13:37 with the
       flow inputs of commit b789a40 (the check's files were written during
       the run, and no stage reads them), then ``make check-reset-spread
       test-check-reset-spread LAYOUT=antenna`` and ``make signoff`` at
       8fa2f2d from 16:16 to 18:28 (commit 1d0425b, doc/interface.rst
       alone, and the uncommitted README, run record and pending reason
       were written during it)
   * - r19 b
     - a clean clone of 90ef002 with an empty ``build/``, 8 threads,
       ``make signoff`` from 14:46 beside run r19 a; the checkout moved to
       8fa2f2d at 16:16, during the ECO rounds, and that commit changes only
       tests/cases/reset_spread_late_flag.tcl, which only the own checks read

Layout
------

Run r19 a rebuilt run r18 d's layout exactly, so the released layout meets
the bound as it stands and nothing in it changed::

   8b28ebc105a6b2f53e68d8e69bf6cc595e41352ab53a8367ba8f2033bf7c6a69  build/orfs/results/ihp-sg13g2/tcf_chip/base/6_final.def
   d2babd4eef1d8ae5ad9ef7d4def66fc90b14738c79a43ce5467153f5312fe78a  build/orfs/results/ihp-sg13g2/tcf_chip/antenna/6_final.def

The RTL comment on the SPI request register was edited on a line of its own,
so every source line that the netlist records stayed where it was.

Reset spread
------------

``make check-reset-spread LAYOUT=antenna`` on run r19 a, in ns. Flag and
pointer are the arrivals of the assertion less the clock's arrival at each
flop, the pointer column the worst bit of the synchronizer (its number in
the next column)::

   pair         corner   flag_ns pointer_ns bit  spread_ns  bound_ns margin_ns result
   sample_write slow       1.194     0.779 2        0.415     7.180     6.765 PASS
   sample_read  slow       3.415     2.159 0        1.255     9.595     8.340 PASS
   record_write slow       3.231     2.302 1        0.929     9.589     8.660 PASS
   record_read  slow       1.661     0.720 2        0.940     7.225     6.285 PASS
   sample_write typ        0.815     0.531 2        0.284     7.229     6.944 PASS
   sample_read  typ        2.178     1.376 0        0.802     9.649     8.847 PASS
   record_write typ        2.109     1.506 1        0.604     9.645     9.042 PASS
   record_read  typ        1.109     0.506 2        0.604     7.250     6.647 PASS
   sample_write fast       0.595     0.381 2        0.214     7.238     7.025 PASS
   sample_read  fast       1.509     0.963 0        0.546     9.661     9.115 PASS
   record_write fast       1.486     1.066 1        0.420     9.659     9.239 PASS
   record_read  fast       0.795     0.377 2        0.417     7.249     6.832 PASS

The worst margin is 6.285 ns, on the record FIFO's read half at the slow
corner. The flag and pointer flops of each half stand together, and their
reset comes from one tree, so the spread stays under 1.3 ns at every corner.

The check's bad cases (``make test-check-reset-spread``). The first makes
the sample FIFO's write pend register 40 times slower, the second leaves the
preset and clear arcs untimed::

   case: late cell delay derate of 40 on u_core.u_capture.u_sample_fifo.write_pend$_DFFE_PN1P_
   sample_write slow      10.694     0.779 2        9.915     7.180    -2.735 FAIL
   PASS tests/cases/reset_spread_late_flag.tcl was rejected
   FAIL sample_write slow: no path from the fall of io_rst_n through the half's flag register to u_core.u_capture.u_sample_fifo.u_write_state_sync.g_bit[1].sync_meta$_DFF_PN0_/D
   PASS tests/cases/reset_spread_arcs_off.tcl was rejected

The first case was written with a derate of 25, which moved the flag by
7.7 ns on the placed database of run r19 a. On the ECO's layout the flop's
set arc is faster, the derate added 5.84 ns against the pair's margin of
6.77 ns, and the check accepted the case, so ``test-check-reset-spread``
failed (commit 90ef002). Commit 8fa2f2d raised the derate to 40.

Specification figures
---------------------

The edge counts of the corrected statements in the interface come from the
RTL and from the ECO's layout of run r19 a on the sign-off's parasitics
(OpenSTA, scripts outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Statement
     - What it rests on
   * - a request is served on the third or fourth ``core_clk`` edge after
       the ``spi_sclk`` edge that raises it, and a ``core_clk`` edge up to
       1 ns before it can count as the first
     - toggle synchronizer, then the request capture register, then the
       serve cycle (rtl/tcf_regs.v). The toggle reaches the synchronizer
       0.610 ns (late paths, slow), 0.404 (typical) and 0.296 (fast) ahead
       of the core clock, and 1.087 ns with the early toggle against the
       late clock at the slow corner; the flop's hold time there is
       -0.239 ns, so an edge up to 0.85 ns before the ``spi_sclk`` edge can
       take it. On the routed database before the ECO rounds the late
       figure was 0.311 ns
   * - the ``samp_clk`` half of the record FIFO closes two to four
       ``samp_clk`` edges after ``rst_n`` falls
     - the assertion reaches the flag synchronizer 3.231 ns (slow) after the
       ``samp_clk`` edge, so a fall within that time before an edge is taken
       one edge later, and the two-flop synchronizer adds one edge more when
       its first flop resolves late
   * - ``DROPPED`` is complete ten ``core_clk`` cycles after ``io_rst_n``
       falls
     - the flag reaches the core 1.661 ns (slow) after the clock, so the
       synchronized flag rises on the second to fourth edge; the held
       records are added two edges later, and a read issued in the cycle
       that the flag rises arrives four cycles after it and is added two
       edges after that, on the tenth edge at the latest (rtl/tcf_drain.v)
   * - ``spi_sclk`` high time at least 20 ns, and ``spi_cs_n`` rises only
       after the falling edge that follows the frame's last rising edge
     - with the preset and clear arcs timed, the rise of ``spi_cs_n`` clears
       the command and shift registers, and a rise at edge 32 itself would
       reach the 24 request registers 0.452 ns (slow) and 0.137 ns (fast)
       after their hold window, so the 20 ns is margin

Sign-off
--------

Verdicts of run r19 a, signoff 1.6d, the base's configuration and then the
antenna ECO's::

   SIGNOFF FAIL tcf_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tcf_chip (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

Run r19 a ran in the work tree, where the customer's locked limits lie beside
the checkout, so its lock check applied and passed (2 of 2). The ECO's
figures are run r18 d's to the last digit that the sign-off prints: setup
+0.088647 ns, hold +0.062747 ns, cell area 485,475 um\ :sup:`2`, wire
2,174,788 um, power 62.055 mW and IR drop 0.137%, and its record item passes
against runs/signoff.csv (19 of 19). The base fails only its record item, on
the ECO's 4 excepted endpoints, as in run r18 d. The top_layer row was tried
again and fails as before (61 signal pads on TopMetal2).

Own checks of ``make signoff`` on the ECO's layout in run r19 a, the two
reset spread targets new among them, with the same figures as run r18 d
(core_clk skew 0.506 ns and insertion 2.873 ns at the slow corner, IR map
0.417% and 0.259% at ``virus_data``, no signal wire above Metal5, no marker
of the stricter antenna deck, which took 65 minutes)::

   own checks on the antenna ECO's layout: 15 passed, 0 failed

``make signoff`` ended with exit status 2, since the base's verdict is FAIL.

Run r19 b gave the same final and ECO DEF as run r19 a (the sums above), and
``strmcmp`` finds its final and ECO GDS equal to run r19 a's. Its verdicts,
in a clean clone without the locked limits beside it::

   SIGNOFF FAIL tcf_chip (not signed off): 27 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tcf_chip (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults

Run r19 b's own checks were still running when this record was committed
(``ir-map`` from 18:30, with ``antenna-strict`` after it), and the record
does not count them.

Not run
-------

- The drc group with the kit's extra rules (signoff/tcf_chip_drc.toml) was
  not run on the ECO's GDS in this run either; the GDS is the one of run
  r18 d, on which it was not run.
- ``make handoff LAYOUT=antenna`` was not run again, since the layout is the
  one whose views run r18 d wrote and read back.
- The test bench and the reference model were not changed: the corrected
  statements describe what the RTL already does, and neither states them.
