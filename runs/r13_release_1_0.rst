Release 1.0
===========

Run a: a clean checkout of commit 78b0551 ("Second ECO round places delay
cells beside their sinks…") with an empty ``build/`` and 8 threads
(``NUM_CORES``), ``make signoff SIGNOFF_FLAGS=--record``, signoff 1.6d. The
build from synthesis to GDS took 70 min.

Run b: the checkout of run a moved to commit af306a5 ("Second ECO round
aims setup at +0.12 ns…"), whose only change to the flow is that margin.
``make signoff SIGNOFF_FLAGS=--record`` redid the second ECO round and the
GDS, since the content of their inputs had changed, and kept synthesis to
the first ECO round from run a; then ``make handoff``, and the drc group
with the kit's extra rules (signoff/tcf_chip_drc.toml) on the same GDS.
Release 1.0 is this database.

.. image:: r13_release_1_0.png
   :width: 100%

Run a
-----

Every group of the sign-off passed but two::

   FAIL  slack        55 of 57 items passed, 116 s
     fail setup/func/slow_1p08V_125C: -0.002862 ns (at least 0), u_core.u_compressor.rec0_valid$_DFF_PN0_/Q to u_core.u_record_buffer.g_bank[0].bank_addr[5]$_DFF_PN0_/D; 1 of 9408 endpoints miss, by 0.002862 ns in all
   OPEN  routing      4 of 5 items passed, 218 s
     fail top_layer: 61 nets above Metal5: ... [open: tool: ...]

The bist line repeats the func one. The run was stopped there, before
``drc`` had ended and before the project's own checks, since the miss
called for a change of the flow. The second ECO round had ended at
+0.065 ns on this endpoint in its own session, against its 0.05 ns target;
after the nets that the round touched were routed again, sign-off read
-0.003 ns. In run r11 b the same flow had given +0.118 ns: the two clean
builds differ from the first ECO round's detailed route on (run record
r11), and this path, with 2,334 um of wire from the compressor to bank 0,
is the design's worst in every build. The round's setup margin went from
0.05 to 0.12 ns, the loss seen here and the margin aimed at before.

Run b
-----

The round reached +0.158 ns of setup in its own session. The sign-off::

   SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  routing      4 of 5 items passed, 204 s
     fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 2218.000 1214.000 um, ... [open: tool: ...]
   figures: ... cell_area_um2=4.8571e+05 wire_length_um=2.0984e+06 power_mw=62.624 period_ns=7.5 setup_slack_ns=0.11254 hold_slack_ns=0.025304 ...

Every other group passed, among them ``slack`` (57 of 57), ``electrical``
(28 of 28), ``clocks`` (33 of 33), ``drc`` (kit's main and density decks,
1,157 s), ``lvs`` (26 of 26), ``gatesim`` (24 of 24) and ``ir``. ``lock``
did not apply, since the clean checkout has no copy of the customer's
locked limits beside it; it passed in the work tree in run r12 a.
``record`` did not apply either: ``--record`` wrote runs/signoff.csv, which
this commit holds. The top_layer row is the only pending row.

Worst slacks in ``func`` (the bist figures are the same): setup +0.113 ns at
the slow corner (``u_mbist.clear_flag`` to ``read_pointer[5]``); bank 0's
``bank_addr[5]`` is no longer the worst; hold +0.123 ns at the slow corner
and +0.025 ns at the fast (``rec_d[1]`` to the scan input of
``record_rest[1]``), recovery +2.805 ns, removal +0.220 ns. The round split
the leaf of ``record_rest`` (a pin over 150 ps at the typical corner in this
build's list), and its sinks' later clock takes the hold margin at the fast
corner down from +0.045 ns in r11 b to +0.025 ns.

The project's own checks (``make signoff``) ended ``own checks: 13 passed,
0 failed``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-final``
     - shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, reset
       glitch 1,092 of 1,092, four-state 11 of 11; the broken chain, the
       unreset flop and the glitching reset mux are rejected
   * - ``make check-clocks``
     - pass in every mode at both corners: core_clk skew 0.563 ns at the
       slow corner and 0.361 ns at the fast, samp_clk 0.467 and 0.247 ns,
       spi_sclk 0.281 and 0.122 ns; insertion at most 3.152 ns
   * - ``make check-tm2``, ``test-check-tm2``
     - no TopMetal2 pair under 5 um; the ring and strap case is rejected
   * - ``make check-floorplan-final``
     - all met; utilization 57.6% and channel density 50.5% reported
       against the placement figures of 52% and 40%; the crowded case is
       rejected
   * - ``make ir-map``, ``test-ir-map``
     - ``virus`` 28.57 mW, 0.200% on VDD and 0.225% on VSS; ``virus_data``
       39.60 mW, 0.256% and 0.298% (bank pins 1.20 and 1.15 mV, estimates);
       the low-limit case is rejected
   * - ``make check-top-layer``, ``test-check-top-layer``
     - no signal wire or via above Metal5 (24,021 signal nets, 180,052 wire
       segments); the TopMetal1 wire case and the case without wires are
       rejected
   * - ``make check-pinout``, ``test-check-pinout``
     - 79 pads match doc/pinout.rst; the swapped south pads are rejected
   * - ``make antenna-strict``, ``test-antenna-report``
     - no marker in 31 rules; the report with one marker is rejected

.. image:: r13_ir_virus_data_VDD.png
   :width: 100%

.. image:: r13_ir_virus_data_VSS.png
   :width: 100%

.. image:: r13_ir_virus_VDD.png
   :width: 100%

.. image:: r13_ir_virus_VSS.png
   :width: 100%

The integration notes' figures (``make integration-figures`` on this
database and sign-off output) moved little from r09 a: the sample bus needs
0.511 ns of setup and 1.141 ns of hold at the slow corner, the record bus
timing is unchanged, and the sign-off's power run gives 28.30 mW in the core
and banks at the virus load.

Hand-off views
--------------

``make handoff`` built the views from the database of run b and read each
back in a fresh session (build/handoff/readback.txt, not committed):
SPEF of each corner from a ``signoff run --only parasitics`` of its own
(301 of 24,259 drivers read without parasitics; which drivers they are
was not examined, and this is open), the ``func`` SDC on the database (4 clocks), Liberty of each corner
with 65 ports and 104 arcs, both netlists with as many instances as the
database (242,903 with physical cells, 23,729 without), the ``shift`` and
``bist`` SDC on the netlist, and the LEF and GDS with the die box, 65 pin
names on 79 pin shapes, the seal ring and fill. It ended ``PASS every view
read back``.

Port timing of the Liberty view against the database with its SPEF, worst
slack in ``func``, slow corner (ns)::

   port          check   database  liberty   difference
   samp_d        setup    4.689    4.843  +0.154
   samp_d        hold     0.309    0.387  +0.078
   rec_d         setup    2.443    2.315  -0.128
   rec_d         hold     1.612    1.518  -0.094
   spi_in        setup   19.399   19.679  +0.280
   spi_in        hold     2.066    2.290  +0.224
   spi_miso      setup   16.836   16.836  +0.000
   spi_miso      hold     5.970    5.805  -0.165
   resets        setup    6.190    7.717  +1.527
   port_to_port  setup   43.114   -6.861 -49.975  spi_cs_n spi_miso
   port_to_port  hold     2.607    4.466  +1.859  spi_cs_n spi_miso

The Liberty views are models of the ports, and these are their errors. The
sample and SPI inputs read optimistic by up to 0.28 ns, since the model's
input checks carry no derates; the record outputs and ``spi_miso`` hold
read pessimistic by up to 0.28 ns at the typical corner. The port-to-port
arc from ``spi_cs_n`` to ``spi_miso`` reads -6.9 ns, since the constraints'
``set_max_delay`` through the pad's enable is not in the view: a user of the
view must add it. Both are open.

Figures against the closure run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 a
     - r11 a (closure, clean)
     - r13 b (release)
   * - Verdict
     - OPEN: routing, clocks, electrical
     - FAIL: clocks, electrical; OPEN: routing
     - OPEN: routing (the 'tool:' row)
   * - Groups passed
     - 27
     - 25
     - 27
   * - Setup WNS, slow (ns)
     - +0.008
     - +0.114
     - +0.113
   * - Hold WNS, fast (ns)
     - +0.044
     - +0.045
     - +0.025
   * - Slew and load pins over
     - 2, 0
     - 0, 1
     - 0, 0
   * - Clock pins over 150 ps (typical)
     - 2
     - 1
     - 0
   * - core_clk skew, slow (ns); insertion (ns)
     - 0.533; 3.146
     - 0.538; 3.124
     - 0.563; 3.152
   * - Power with the pads (mW)
     - 62.61
     - 62.61
     - 62.62
   * - Static IR drop, VDD and VSS
     - 0.127%, 0.142%
     - 0.127%, 0.142%
     - 0.127%, 0.142%
   * - Cell area (um2)
     - 485,083
     - 485,490
     - 485,708
   * - Wire length (um)
     - -
     - 2,099,900
     - 2,098,410
   * - drc group (main and density decks)
     - pass
     - pass (962 s)
     - pass (1,157 s)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Not run, or open
----------------

- The top_layer row of the sign-off ('tool:', signoff/pending);
  ``make check-top-layer`` stands in.
- The kit's extra DRC rules: on this GDS decks 1, 2, 3 and 5 ended with no
  marker, and decks 0 and 4 had not ended when this record was written. On
  the GDS of r11 b, built by the same flow, the whole drc group with the
  extra rules passed (11,579 s, no marker).
- Hold at the fast corner is +0.025 ns, under the 0.05 ns that the ECO
  round aims at in its own session. In this build the round split the leaf
  of ``record_rest``, whose listed pin was over 150 ps, and that leaf's
  later clock set the margin on the scan inputs of ``record_rest``.
- Two clean builds of one commit differ from the first ECO round's
  detailed route on (run record r11).
- The Liberty views of the hand-off model the ports with the errors listed
  above, and lack the ``spi_cs_n`` to ``spi_miso`` bound.
- Mutant 30 survives (run record r12); the saturation of ``DROPPED`` is not
  covered.
- ``lock`` does not apply in a clean checkout; it passed in the work tree
  (r12 a).
