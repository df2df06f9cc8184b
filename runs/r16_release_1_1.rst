The candidate for release 1.1: run r16 c
========================================

Release 1.1 was made from run r17 a, a clean build of a later commit (run
record r17); this record keeps the candidate and the trials that led to it.

The candidate for release 1.1 is run c: a clean clone of commit af6691d with an empty
``build/`` folder and 8 threads (``NUM_CORES``), ``make final``, signoff
1.6d, then moved to commit 7d0d4c3 (two rows of signoff/pending removed, a
paragraph of the plan; neither read by the flow), ``make signoff
SIGNOFF_FLAGS=--record``, ``make handoff``, and the drc group with the kit's
extra rules (signoff/tcf_chip_drc.toml, its own ``--out``) on the same GDS.
Run d, a second clean clone of af6691d built beside it, gave the same final
DEF and GDS. The verdict::

   SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The design is not signed off: the sign-off's top_layer row, whose reason
starts with 'tool:', is its only open item, as in release 1.0. Release 1.1
was not made: the extra DRC rules passed on the GDS (see Extra DRC rules
below) only at the end of the session. Runs t, a
and b below are the trials that led to it.

.. image:: r16_release_1_1.png
   :width: 100%

Run t: the first-pass balance on run r15 c's database
-----------------------------------------------------

Commit 33ba3d3 balanced core_clk again in the second ECO round's first pass
only, so that the second pass would list and repair the new buffers (run
r15 e had balanced in every pass). It was tried on a copy of run r15 c's
build folder, ``make -o build/tcf_chip/eco.odb final`` in a clone of that
commit's flow on r15 c's RTL, so that both passes and the GDS were redone
from r15 c's first-round database. The first pass balanced 153 heads with 62
buffers (sinks 2.491 to 2.874 ns in its session). The timing groups of the
sign-off (``--only corners,parasitics,slack,clocks,electrical``) and ``make
check-clocks`` then read::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_compressor.rec0_body[2]$_DFF_PN0_/Q 311.4 fF (at most 300)
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 184.84 ps (at most 150), u_core.u_record_buffer.west_group[38]$_DFF_PN0_/CLK; 6 of 4025 pins over
   figures: period_ns=7.5 setup_slack_ns=-0.17266 hold_slack_ns=0.071124
   core_clk  func  slow     3586    2.486    3.036    0.550     PASS

The setup miss is r15 c's BIST compare path, whose RTL this run kept. Skew
fell from 0.597 to 0.550 ns only, since the latest sink moved from 2.874 to
3.036 ns. The six clock pins share one leaf, ``clkbuf_2_0_0_group_clk``: the
second pass's typical-corner list had four of them at 146 to 148 ps, the
pass grew the leaf from buf_8 to buf_16, and legalization moved it 45 um
further from its sinks, which lie 150 to 200 um below it. Run r15 c, without
the balance, had met both groups, so the change was reverted (1778ae0).

Runs a and b: two registers a bank
----------------------------------

Commit 589deca reduced each bank's read word to two registers (all ones and
any one) beside the bank, which the fail flags compared with the expected
value a cycle later. Two clean builds of 33ba3d3 (that change and the
balance above) stopped at global route, identically::

   Metal3          463883        104815           22.60%             1 /  0 /  5
   Metal5          844460        112978           13.38%             1 /  0 /  5
   Total          2186323        295122           13.50%             2 /  0 / 10
   [ERROR GRT-0116] Global routing finished with congestion.

Each of the ten gcells was over by one track, at x = 2,282 to 2,290 um, where
the channel between the upper and lower banks of the third column opens onto
the central gap, and at x = 2,988 um. Run r15 c had needed 13 of the 30
extra rounds there. The two registers put two wires a bank, eight a side,
across those mouths, where the old compare had put one a bank. Commit af6691d
keeps one: each bank's compare ends in a register of its own
(``bank_mismatch``) in the channel, and the fail flags take it a cycle
later.

Function checks of af6691d
--------------------------

``make function`` in a clean clone: design 14 of 14, bench 17 of 17,
coverage 569 of 569 lines and 211 of 211 branches, mutants 29 of 30 and 19
of 20 (survivors 2 and 107, as before). ``make unit``: 9 of 9 benches; the
BIST bench (14 checks, with the exact cycle trace of a run and four injected
faults) fails 6 checks when the fail flags take the compare a cycle early.
``make proofs``: mutant 2 equivalent (25 min 34 s), mutant 107 equivalent
(5 s), mutant 30 not equivalent, as expected (2 min 17 s).

Runs c and d: clean builds of af6691d
-------------------------------------

Two clean clones of main at commit af6691d, each with an empty ``build/``
folder, 8 threads (``NUM_CORES``), ``make final``, side by side on the
machine; synthesis to GDS took 72 min for each. Global route needed 12 of
its 30 extra rounds and ended with no overflow. Both first ECO rounds gave
the same sums (``eco: placement sum 1f8b591a…``, ``guides sum
ed9e405c…``, ``routing sum c9fe5e62…``), and the final layouts are the
same::

   make compare-build OTHER=.../d/build
   b4ea10b0ce966bf61f6eb3a40c527aa03c0f57067c0ec6bff2eafb7a0e1e6b17  .../c/build/.../6_final.def
   b4ea10b0ce966bf61f6eb3a40c527aa03c0f57067c0ec6bff2eafb7a0e1e6b17  .../d/build/.../6_final.def
   strmcmp .../c/build/tcf_chip/final.gds .../d/build/tcf_chip/final.gds
   PASS .../d/build has the same final DEF and GDS

``make test-compare-build`` in run c rejected the moved cell ("differ: byte
97345, line 2240") and the GDS before seal ring and fill ("Layer 1/22 is not
present in layout b"). The GDS files' checksums differ, since each header
holds the time at which it was written.

The first ``make signoff`` on run c, at af6691d, met every timing check but
failed ``slack`` on the two pending rows of run r15's miss ("nothing fails
under the pending row ...: remove the row"); it was stopped. Commit 7d0d4c3
removes the rows and changes nothing else that the flow reads, so that the
checkout of run c moved to it and ``make signoff SIGNOFF_FLAGS=--record``
redid no stage.

Candidate's sign-off (run c at 7d0d4c3)
---------------------------------------

::

   SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  routing      4 of 5 items passed, 253 s
     fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 2218.000 1214.000 um, ... [open: tool: ...]
   figures: ... synth_cells=15380 die_area_um2=5.8507e+06 core_area_um2=2.1367e+06 cell_area_um2=4.8536e+05 wire_length_um=2.1749e+06 power_mw=62.053 period_ns=7.5 setup_slack_ns=0.051128 hold_slack_ns=0.011356 timed_endpoints=35378 exceptions=34 excepted_endpoints=1015 max_delays_ns=167.5

Every other group passed, among them ``slack`` (57 of 57), ``electrical``
(28 of 28), ``clocks`` (33 of 33), ``drc`` (the kit's main and density
decks, 1,148 s), ``lvs`` (26 of 26), ``gatesim`` (24 of 24), ``bench`` (17
of 17), ``mutants`` and ``ir``. ``lock`` did not apply, since the clean
checkout has no copy of the customer's locked limits beside it. ``record``
did not apply: ``--record`` wrote runs/signoff.csv, which this commit
holds. The top_layer row is the only pending row.

Worst slacks (func and bist alike): setup +0.051 ns at the slow corner, from
``u_mbist.expect_stage[1]`` to ``u_mbist.bank_mismatch[6]`` (the expected
value through bank 6's reduction into the new register); hold +0.011 ns at
the fast corner, from ``scan_in[2]`` to the scan input of bank 4's
``read_register[49]``, which is also shift's worst, and +0.226 ns at the slow
corner. The hold figure is under the 0.05 ns that the ECO rounds aim at:
the second round's second pass read +0.011 ns there in its own session, and
its hold repair ended with "Unable to repair all hold checks within margin"
(RSZ-0064) on that endpoint: the repair rolls its hold buffers back once
any setup path degrades, and this endpoint's setup slack was 1.43 ns in the
round's session.

The project's own checks (``make signoff``) ended ``own checks: 12 passed,
1 failed``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-final``
     - shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, reset
       glitch 1,100 of 1,100, four-state 11 of 11; the broken chain, the
       unreset flop and the glitching reset mux are rejected
   * - ``make check-clocks``
     - pass in every mode at both corners: core_clk skew 0.508 ns at the
       slow corner (2.364 to 2.872 ns) and 0.272 ns at the fast, samp_clk
       0.382 and 0.163 ns, spi_sclk 0.329 and 0.140 ns; insertion at most
       2.872 ns
   * - ``make check-tm2``, ``test-check-tm2``
     - no TopMetal2 pair under 5 um; the ring and strap case is rejected
   * - ``make check-floorplan-final``
     - all met; utilization 57.6% and channel density 42.9% reported
       against the placement figures of 52% and 40%; the crowded case is
       rejected (53.1% and 59.5%)
   * - ``make ir-map``, ``test-ir-map``
     - ``virus`` 26.87 mW, 0.396% on VDD and 0.228% on VSS; ``virus_data``
       38.06 mW, 0.417% and 0.259% (bank pins 1.05 mV, estimates); the
       low-limit case is rejected
   * - ``make check-top-layer``, ``test-check-top-layer``
     - no signal wire or via above Metal5 (23,901 signal nets, 175,855 wire
       segments); the TopMetal1 wire case and the case without wires are
       rejected
   * - ``make check-pinout``, ``test-check-pinout``
     - 79 pads match doc/pinout.rst; the swapped south pads are rejected
   * - ``make antenna-strict``
     - **FAIL**: 10 markers in 5 of 31 rules, all of one net: ``net4004``,
       from ``fanout4005`` (buf_1) to five loads, at the input of
       ``fanout4004`` (buf_1, gate at 1,311.4 to 1,311.6 um by 809.7 to
       812.1 um, in the gap between the first and second columns of banks).
       Its cumulative ratio of metal to gate area is 200.51 against the
       deck's 200 (Metal2 117.03, Metal3 82.76, no diode counted), and the
       same figure is reported once for each rule from Metal3 to TopMetal2
       (Ant.b). The kit's own deck (sign-off ``antenna``) passes it, since
       it counts the driver's diffusion, which only a higher metal joins.
       OpenROAD's ``check_antennas -verbose`` reads 199.79 against 200 at
       Metal3 for that input, so the flow's post-route repair, which runs
       only after a violation, left the net. It was not mended in the
       candidate: a diode and its route would
       change the GDS, and the extra DRC rules on a new GDS take over three
       hours
   * - ``test-antenna-report``
     - the report with one marker is rejected

Timing on the platform's older views
------------------------------------

The candidate's database on the flow platform's older views (``-D cells`` and
``-D banks`` naming the platform's Liberty folder, ``--only
corners,parasitics,slack``, its own ``--out``): setup +0.133 ns and hold
+0.029 ns, 57 of 57 items.

Hand-off views
--------------

``make handoff`` on run c at 7d0d4c3 wrote the GDS with seal ring and fill,
the abstract LEF, the Liberty view of each corner in a session of its own
(154 input checks with the sign-off's derates in each; ``rec_clk`` as a
combinational arc from ``samp_clk``), the netlists with and without
physical cells, the sign-off's SPEF of each corner from a ``signoff run
--only parasitics`` of its own, and the SDC of each mode, and read every
view back in a fresh session (``PASS every view read back``). Each SPEF
annotates 23,840 of 23,840 routed nets; 342 of 24,182 drivers have no
parasitics: 281 on no net (the clock tree's dummy loads) and 61 on pad-ring
nets joined by abutment without wire, none with a load.

Extra DRC rules
---------------

``signoff run signoff/tcf_chip_drc.toml --only drc --out
build/signoff/drc_extra`` started on run c's GDS as soon as it existed
(12:24). Decks 1, 2, 3 and 5 ended within 20 minutes, deck 4 (latch-up
rules) after 10,903 s and deck 0 (front-end rules, flat on one thread) after
14,973 s, all with no marker::

   PASS  drc          3 of 3 items passed, 15167 s
     note: not counted: 935 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

It ended at 16:37, after this record was first written, and the release
commit was not made in that session.

Release 1.0 and the candidate
-----------------------------

.. list-table:: Release 1.0 and the candidate for 1.1 (ns unless named)
   :header-rows: 1

   * - Figure
     - 1.0 (r13 b), platform's views
     - candidate (r16 c), kit's views
   * - Verdict
     - SIGNOFF OPEN, 27 passed; open: routing (top_layer, 'tool:')
     - SIGNOFF OPEN, 27 passed; open: routing (top_layer, 'tool:')
   * - Setup, slow corner
     - +0.113
     - +0.051
   * - Hold, fast corner
     - +0.025
     - +0.011
   * - core_clk skew, slow corner
     - 0.563 (flow's parasitics)
     - 0.508 (sign-off's parasitics)
   * - core_clk insertion, slow corner
     - 3.152
     - 2.872
   * - Cell area (um2)
     - 485,708
     - 485,361
   * - Wire length (um)
     - 2,098,400
     - 2,174,918
   * - Power, virus load (mW)
     - 62.624
     - 62.053
   * - Static IR drop, sign-off, VDD and VSS
     - 0.127%, 0.142%
     - 0.128%, 0.137%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 100%, 100%
   * - Own checks
     - 13 passed, 0 failed
     - 12 passed, 1 failed (antenna-strict)
   * - Rebuilt exactly
     - not shown (r11 a differed)
     - r16 c and d, same final DEF and GDS

What changed, and why: the kit's Liberty views in the flow and at every
sign-off corner (issue's item 1; run record r14), on which release 1.0's
database missed setup by 0.095 ns; both ECO rounds on the sign-off's own
parasitics, and the second in two passes (run record r15); the BIST
compare's register beside each bank, for the miss of run r15 c; the bench's
``reset_all`` and ``reset_io`` runs for mutant 30 and ``DROPPED``
saturation; the hand-off views' derates and their read-back of every routed
net.

Runs e and f: the hold and antenna mends after the candidate
------------------------------------------------------------

Two changes to the flow were tried after the candidate, each for an item
that the candidate leaves open; the first is in release 1.1 (run record
r17), the second was not kept. Both were tried on run d's database (the same
layout as run c), with ``make -o build/tcf_chip/eco.odb final`` in run d's
clone, so that the second ECO round's two passes and the GDS were redone
from its first-round database.

Run e, commit 4615022: an endpoint that the second round's hold repair
leaves under its 0.08 ns margin gets a delay cell (``dlygate4sd3_1``)
beside its pin where its setup slack in the round's session is at least
1.3 ns. In the first pass ``read_register[49]``'s scan input (setup slack
1.43 ns) got one; the resizer refused three scan inputs of
``record_rest`` (RSZ-3017), which are listed in the log and left to the
repair. The second pass began at +0.06 ns of hold on the sign-off's
parasitics of the first. Two earlier trials of the change stopped in the
round's session: one on an assertion in OpenSTA's edge tables, when the
slack of an endpoint was asked for while the list of paths was still in use
(the endpoints are now listed first), and one because ``get_lib_cells``
gave the delay cell of both corners to ``insert_buffer``.

Run f, on top of run e's change and not committed: every routed database
got one ``repair_antennas`` with the flow's 30% margin, also when
``check_antennas`` finds no net over the limit. In run c that check read
``net4004`` at 199.79 against 200 at ``fanout4004``'s input (the stricter
deck read 200.51), so the post-route repair, which runs only after a
violation, had left it. The first pass reported 19 diodes on 7 nets within
the margin, the second 1, but the final database holds one diode more than
run c's, ``net4004`` still reads 199.79 with no diode, and ``make
antenna-strict`` still failed with the same 10 markers. The change was not
kept; a diode placed by the flow at each gate whose cumulative ratio in
``check_antennas -verbose`` lies within the margin is the next step.

The timing groups of the sign-off (``--only
corners,parasitics,slack,clocks,electrical``, and ``antenna`` in run f) and
``make check-clocks``:

.. list-table:: Runs c, e and f (ns)
   :header-rows: 1

   * - Figure
     - c (candidate)
     - e
     - f
   * - Setup, slow corner
     - +0.051
     - +0.050
     - +0.050
   * - Hold, fast corner
     - +0.011
     - +0.063
     - +0.063
   * - Worst hold endpoint
     - ``read_register[49]``, scan input, from ``scan_in[2]``
     - ``record_rest[6]``, scan input, from ``rec_d[3]``
     - ``record_rest[6]``, scan input, from ``rec_d[3]``
   * - electrical, clocks
     - 28 of 28, 33 of 33
     - 28 of 28, 33 of 33
     - 28 of 28, 33 of 33
   * - core_clk skew, slow corner
     - 0.508
     - 0.507
     - 0.507
   * - ``make antenna-strict``
     - 10 markers, one net
     - not run
     - 10 markers, the same net

Neither run is a candidate: the whole sign-off, the other own checks, the
hand-off and the extra DRC rules were not run on them, and no clean build
of run e's commit was made.

Not run, or open
----------------

- Hold at the fast corner is +0.011 ns, under the 0.05 ns that the ECO
  rounds aim at (see the candidate's sign-off above); commit 4615022 after this
  build mends it (run e; a clean build of it is release 1.1, run record r17).
- ``make antenna-strict`` fails on one net at a ratio of 200.51 against 200
  (see the own checks above).
- The top_layer row of the sign-off stays pending with its 'tool:' reason;
  ``make check-top-layer`` stands in and passes.
- ``lock`` did not apply in the clean checkout.
- Release 1.1 was not made from this candidate; the extra DRC rules passed
  at the end of the session (see above), and release 1.1 was made from run
  r17 a.
