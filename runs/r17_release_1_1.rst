Release 1.1: run r17 a
======================

Release 1.1 is run a: a clean clone of commit e461882 with an empty
``build/`` folder and 8 threads (``NUM_CORES``), ``make final``, signoff
1.6d, ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, and the drc
group with the kit's extra rules (signoff/tcf_chip_drc.toml, its own
``--out``) on the same GDS. Run b, a second clean clone of e461882 built
beside it, gave the same final DEF and GDS. The release commit adds to
e461882 this record, the sign-off's figures (runs/signoff.csv), the run
list of the top_layer row in signoff/pending, the documents' figures and the
trial target ``make antenna-margin`` (runs c and d), which feeds no stage of
``make final``, and changes nothing that ``make final`` reads. The verdict::

   SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The design is not signed off: the sign-off's top_layer row, whose reason
starts with 'tool:', is its only open item, as in release 1.0. The
project's own checks end 12 passed, 1 failed: the stricter antenna deck
marks one net at a ratio of 200.51 against 200 (see Own checks). Runs c and
d below are a mend of that net tried after the candidate; run d, a clean
build of a commit that adds a trial stage after the second ECO round, left
the common path of runs a and b in the first ECO round.

.. image:: r17_release_1_1.png
   :width: 100%

Runs a and b: clean builds of e461882
-------------------------------------

Commit e461882 is the flow of the candidate r16 c (commit af6691d, run
record r16) with one change, commit 4615022: in the second ECO round, an
endpoint that the hold repair leaves under its 0.08 ns margin gets a delay
cell beside its pin where its setup slack in the round's session is at
least 1.3 ns. Two clean clones of e461882, each with an empty ``build/``
folder and 8 threads, ran ``make final`` side by side from 16:46; run a
ended at 17:57:58 (71 min 44 s), run b at 17:58:18. Global route needed 12
of its 30 extra rounds and ended with no overflow. Both first ECO rounds
gave the sums of run r16 c (``eco: placement sum 1f8b591a…``, ``guides sum
ed9e405c…``, ``routing sum c9fe5e62…``). In the second round's first pass,
bank 4's ``read_register[49]`` scan input got the delay cell
``eco_timing_hold_0``; the resizer refused three scan inputs of
``record_rest`` (RSZ-3017), which the log lists and the repair left above
0.05 ns. The final layouts are the same::

   make compare-build OTHER=.../r17b/build
   781a4c6ab844218e1dc943e94006f68a87a1ea4839dcbbda02e776988145d5f3  build/.../6_final.def
   781a4c6ab844218e1dc943e94006f68a87a1ea4839dcbbda02e776988145d5f3  .../r17b/build/.../6_final.def
   strmcmp build/tcf_chip/final.gds .../r17b/build/tcf_chip/final.gds
   PASS .../r17b/build has the same final DEF and GDS

``make test-compare-build`` in run a rejected the moved cell ("differ: byte
97345, line 2240") and the GDS before seal ring and fill ("Layer 1/22 is not
present in layout b"). The GDS files' checksums differ, since each header
holds the time at which it was written.

Release sign-off (run a)
------------------------

::

   SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  routing      4 of 5 items passed, 329 s
     fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 2218.000 1214.000 um, ... [open: tool: ...]
   figures: ... synth_cells=15380 die_area_um2=5.8507e+06 core_area_um2=2.1367e+06 cell_area_um2=4.8535e+05 wire_length_um=2.1749e+06 power_mw=62.053 period_ns=7.5 setup_slack_ns=0.050179 hold_slack_ns=0.063349 timed_endpoints=35378 exceptions=34 excepted_endpoints=1015 max_delays_ns=167.5

Every other group passed, among them ``slack`` (57 of 57), ``electrical``
(28 of 28), ``clocks`` (33 of 33; clock-pin slew at most 132.67 ps at the
typical corner), ``drc`` (the kit's main and density decks, 1,428 s),
``lvs`` (26 of 26), ``gatesim`` (24 of 24), ``bench`` (17 of 17),
``coverage`` (569 of 569 lines, 211 of 211 branches), ``mutants`` (29 of
30, 19 of 20), ``power`` (62.05 mW on ``test=virus``) and ``ir`` (0.128% on
VDD, 0.137% on VSS). ``lock`` did not apply, since the clean checkout has
no copy of the customer's locked limits beside it. ``record`` did not
apply: ``--record`` wrote runs/signoff.csv, which the release commit holds.
The top_layer row is the only pending row.

Worst slacks on the sign-off's parasitics and the kit's Liberty views:

- setup +0.050 ns at the slow corner in ``func`` and ``bist``, from
  ``u_mbist.expect_stage[1]`` to ``u_mbist.bank_mismatch[6]`` (bank 6's
  BIST compare into its register); ``shift`` +16.013 ns;
- hold +0.063 ns at the fast corner in every mode, from
  ``u_drain.rec_d[3]`` to the scan input of ``u_drain.record_rest[6]``, one
  of the three endpoints that the resizer refused a delay cell; +0.133 ns
  at the typical corner and +0.226 ns at the slow;
- recovery +2.651 ns at the slow corner, removal +0.121 ns at the fast.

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
     - pass in every mode at both corners: core_clk skew 0.507 ns at the
       slow corner (2.364 to 2.871 ns) and 0.272 ns at the fast, samp_clk
       0.382 and 0.163 ns, spi_sclk 0.329 and 0.140 ns; insertion at most
       2.871 ns
   * - ``make check-tm2``, ``test-check-tm2``
     - no TopMetal2 pair under 5 um; the ring and strap case is rejected
   * - ``make check-floorplan-final``
     - all met; utilization 57.6% and channel density 42.9% against the
       placement figures of 52% and 40%; the crowded case is rejected (utilization
       59.5%, channel density 53.1%)
   * - ``make ir-map``, ``test-ir-map``
     - ``virus`` 26.87 mW, 0.397% on VDD and 0.228% on VSS; ``virus_data``
       38.06 mW, 0.417% and 0.259% (bank pins 1.05 mV, estimates); the
       low-limit case is rejected
   * - ``make check-top-layer``, ``test-check-top-layer``
     - no signal wire or via above Metal5 (23,900 signal nets, 175,961 wire
       segments); the TopMetal1 wire case and the case without wires are
       rejected
   * - ``make check-pinout``, ``test-check-pinout``
     - 79 pads match doc/pinout.rst; the swapped south pads are rejected
   * - ``make antenna-strict``
     - **FAIL**: 10 markers in 5 of 31 rules, all of one net, at the same
       place as in run r16 c: ``net4004``, from ``fanout4005`` (buf_1) to
       five loads, at the input of ``fanout4004`` (gate at 1,311.42 to
       1,311.55 um by 809.68 to 812.10 um), whose cumulative ratio of metal
       to gate area is 200.51 against the deck's 200, reported once for
       each rule from Metal3 to TopMetal2 (Ant.b). The kit's own deck (sign-off ``antenna``) passes it, since
       it counts the driver's diffusion, which only a higher metal joins;
       OpenROAD's ``check_antennas`` reads 199.79 there, so the flow's
       post-route repair, which runs only after a violation, left it
   * - ``test-antenna-report``
     - the report with one marker is rejected

Timing on the platform's older views
------------------------------------

The release layout on the flow platform's older views (``-D cells`` and
``-D banks`` naming the platform's Liberty folder, ``--only
corners,parasitics,slack``, its own ``--out``, in run b's folder, whose
layout is run a's): setup +0.132 ns and hold +0.076 ns, 57 of 57 items.

Hand-off views
--------------

``make handoff`` on run a (5 min) wrote the GDS with seal ring and fill, the
abstract LEF, the Liberty view of each corner in a session of its own (65
ports, 104 timing arcs each), the netlists with and without physical cells,
the sign-off's SPEF of each corner from a ``signoff run --only parasitics``
of its own, and the SDC of each mode, and read every view back in a fresh
session (``PASS every view read back``). Each SPEF annotates 23,839 of
23,839 routed nets; 342 of 24,181 drivers have no parasitics: 281 on no net
(the clock tree's dummy loads) and 61 on pad-ring nets joined by abutment
without wire, none with a load. The port timing of each Liberty view beside
the database's is in the read-back record; as in release 1.0 the views
cannot hold the ``set_max_delay`` from ``spi_cs_n`` to ``spi_miso``
(``port_to_port setup`` reads -3.923 ns on the fast view against +46.049 ns
on the database), and doc/integration.rst, section Timing views, gives the
bound that a user adds.

Extra DRC rules
---------------

``signoff run signoff/tcf_chip_drc.toml --only drc --out
build/signoff/drc_extra`` started on run a's GDS as soon as it existed
(18:02). Decks 1, 2, 3 and 5 ended within 20 minutes, deck 4 (latch-up
rules) after 12,721 s and deck 0 (front-end rules, flat on one thread) after
16,197 s, all with no marker::

   PASS  drc          3 of 3 items passed, 16476 s
     note: not counted: 935 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

It ended at 22:33, after the record was first committed (93380c4), and the
release commit was written after it. Deck 4 took a sixth longer and deck 0
a twelfth longer than on run r16 c's GDS, with other runs beside them on the
machine.

Release 1.0 and release 1.1
---------------------------

.. list-table:: Release 1.0, the candidate r16 c and release 1.1 (ns unless named)
   :header-rows: 1

   * - Figure
     - 1.0 (r13 b), platform's views
     - candidate (r16 c), kit's views
     - 1.1 (r17 a), kit's views
   * - Verdict
     - SIGNOFF OPEN, 27 passed; open: routing (top_layer, 'tool:')
     - SIGNOFF OPEN, 27 passed; open: routing (top_layer, 'tool:')
     - SIGNOFF OPEN, 27 passed; open: routing (top_layer, 'tool:')
   * - Setup, slow corner
     - +0.113
     - +0.051
     - +0.050
   * - Hold, fast corner
     - +0.025
     - +0.011
     - +0.063
   * - core_clk skew, slow corner
     - 0.563 (flow's parasitics)
     - 0.508 (sign-off's parasitics)
     - 0.507 (sign-off's parasitics)
   * - core_clk insertion, slow corner
     - 3.152
     - 2.872
     - 2.871
   * - Cell area (um2)
     - 485,708
     - 485,361
     - 485,350
   * - Wire length (um)
     - 2,098,400
     - 2,174,918
     - 2,174,861
   * - Power, virus load (mW)
     - 62.624
     - 62.053
     - 62.053
   * - Static IR drop, sign-off, VDD and VSS
     - 0.127%, 0.142%
     - 0.128%, 0.137%
     - 0.128%, 0.137%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 100%, 100%
     - 100%, 100%
   * - Own checks
     - 13 passed, 0 failed
     - 12 passed, 1 failed (antenna-strict)
     - 12 passed, 1 failed (antenna-strict)
   * - Extra DRC rules
     - decks 0 and 4 not ended
     - clean (15,167 s)
     - clean (16,476 s)
   * - Rebuilt exactly
     - not shown (r11 a differed)
     - r16 c and d, same final DEF and GDS
     - r17 a and b, same final DEF and GDS
   * - Platform's older views, setup and hold
     - as signed off
     - +0.133, +0.029
     - +0.132, +0.076

What changed from release 1.0, and why: the kit's Liberty views in the
flow and at every sign-off corner (run record r14), on which release 1.0's
database missed setup by 0.095 ns; both ECO rounds on the sign-off's own
parasitics, and the second in two passes (run record r15); the BIST
compare's register beside each bank, for the miss of run r15 c (run record
r16); a delay cell at each hold endpoint that the second round's repair
leaves under its margin, for the +0.011 ns of run r16 c (commit 4615022);
the bench's ``reset_all`` and ``reset_io`` runs for mutant 30 and
``DROPPED`` saturation; the hand-off views' derates and their read-back of
every routed net; and two clean builds that give the same layout.

Runs c and d: diodes at the gates within the antenna margin, after the candidate
--------------------------------------------------------------------------------

A stage after the second ECO round was tried for the stricter deck's one
net (flow/antenna_margin.tcl): on the last round's routed database,
``check_antennas -verbose`` lists every gate pin with its ratio at each
layer, and each pin within 5% of a limit gets an ``sg13g2_antennanp``
beside it. Only the diodes move in the legalization, only their nets are
routed again, and the check is repeated on the new wires until no pin is
within the margin. The margin covers the stricter deck's higher count: on
``fanout4004``'s input it read 200.51 where OpenROAD reads 199.79, 0.36%
more. Run r16 f had shown that ``repair_antennas`` with its ratio margin
leaves that pin.

Run c: the stage on a copy of run b's build folder (the same layout as run
a), with the GDS made of its database, ``make -o
build/tcf_chip/eco_timing.odb final`` in a clone of e461882 with the stage
before the GDS. It took 13 minutes in three rounds::

   antenna margin round 0: 10 pins within 5% of their limit
   antenna margin round 1: 3 pins within 5% of their limit
   antenna margin round 2: 0 pins within 5% of their limit
   antenna margin: 13 diodes

The first round put diodes at 10 pins on 9 nets, among them
``fanout4004/A`` (199.79), two BIST read nets of the banks (196.41 and
195.96) and ``io_rst_n_core`` (195.78). Routing those nets again moved two
of them over the limit at other gates, ``fanout3920/A`` on ``net4004``
(241.67) and two bank inputs on ``net4717`` (271.79), which the second
round mended. On the new GDS:

.. list-table:: Run a (the candidate) and run c (ns)
   :header-rows: 1

   * - Figure
     - a
     - c
   * - Setup, slow corner
     - +0.050
     - +0.056 (the same path)
   * - Hold, fast corner
     - +0.063
     - +0.063 (the same endpoint)
   * - electrical, clocks, antenna (sign-off)
     - 28 of 28, 33 of 33, 1 of 1
     - 28 of 28, 33 of 33, 1 of 1
   * - routing (sign-off)
     - 4 of 5 (top_layer, 'tool:')
     - 4 of 5 (top_layer, 'tool:'); 0 router violations
   * - core_clk skew, slow corner
     - 0.507
     - 0.505
   * - ``make antenna-strict``
     - 10 markers, one net
     - no marker in 31 rules
   * - drc (main and density decks), lvs
     - pass (1,428 s), 26 of 26
     - pass (1,148 s), 26 of 26

Run d: a clean clone of e461882 with the stage before the GDS (a local
commit, not on main), built from an empty ``build/`` at 8 threads in 96
min, beside the extra DRC rules, hand-off and own checks of run a and the
checks of run c, where runs a and b had been built side by side. It did not
repeat runs a and b: the metrics of every stage through detailed routing
equal theirs, but the first ECO round printed other sums (``eco: placement
sum 5ef66f4f…``, ``guides sum af8caae3…``, ``routing sum b9f1fca5…``,
against ``1f8b591a…``, ``ed9e405c…`` and ``c9fe5e62…``), so its repair
already placed cells otherwise. This is where run r11 a differed from r13 a.
Run d's stage inputs up to that round are the files of runs a and b; it
differs from them in the Makefile, two new flow files, two settings that
the Makefile exports to every stage, and the time at which it ran. Its
stage then put the same 10 diodes at the same pins in its first round, but
on its own wires: a third round was needed, 14 diodes in all, and its final
layout is another (final DEF sha256 90eac527… against run c's b2b55b96…).
``make antenna-strict`` on run d's GDS found no marker in 31 rules.

Two conclusions follow. The exact rebuild shown by runs a and b (and r16 c
and d) does not hold for every build: a third build, whose flow differs
only by the trial stage after the second round, left the common path in the
first ECO round, and the cause, which run r11 a already showed, is still
not known. And the stage's own repeatability was not shown, since runs c
and d started from different databases. The stage is therefore not part of
``make final``: commit d4e4963 keeps it as a trial target,
``make antenna-margin``, which writes build/tcf_chip/antenna_margin.odb and
feeds nothing, and the GDS is made of the second round's database as in
the candidate.

Not run, or open
----------------

- ``make antenna-strict`` fails on one net at a ratio of 200.51 against 200
  (see Own checks). A diode on that net, placed by the flow, changes the
  GDS, and the extra DRC rules on a new GDS take over four hours, so it is
  not in this candidate; run c mends it, but the stage is a trial only (runs
  c and d).
- Rebuilt exactly: runs a and b are the same, but run d, a clean build with
  a trial stage after the second round, differed from them from the first
  ECO round on, as run r11 a once did; the cause is not known.
- The top_layer row of the sign-off stays pending with its 'tool:' reason,
  tried again in this run; ``make check-top-layer`` stands in and passes.
- ``lock`` did not apply in the clean checkout.
- Setup +0.050 ns is at the 0.05 ns that the second ECO round aims at, not
  above it.
