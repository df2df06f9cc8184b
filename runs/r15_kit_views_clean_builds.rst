Clean builds on the kit's views
===============================

Two builds of one flow from empty build folders, each in a clean clone of
main with 8 threads, side by side on the machine, to show whether the flow
repeats, and the sign-off of one of them.

Run c and run d: clones of commit fc1ddea ("Second ECO round runs
twice…") with empty ``build/`` folders, ``make final``. While both were
still ahead of their first ECO round, their checkouts moved to 9d8c5d6 and
then to 9c7cbfa; those two commits change only flow/eco_timing.tcl, which
the second ECO round reads when it starts. The Makefile, which make had
read at the start, is the same in all three commits, and the stamps of
every stage hold the content of 9c7cbfa. Synthesis to GDS took 79 min for
each. Their GDS files have different checksums, since each header holds the
time at which it was written. Then ``signoff run signoff/tcf_chip.toml`` on
run c.

Run b, an earlier clean build of commit 3f394fa, stopped in its first ECO
round on a fault of the round's hold loop (fixed in ddc45f6) and was then
taken on from its first round by hand through 9c7cbfa. Its second round's
first pass ran the code of 9d8c5d6, so it is not a build of 9c7cbfa, and it
is listed only for its figures.

.. image:: r15_kit_views_clean_builds.png
   :width: 100%

Repeatability
-------------

Runs c and d gave the same sums of placement, guides and route in their
first ECO round (``eco: placement sum 48ad10fa…``, ``guides sum
aaab0cb2…``, ``routing sum c97c4e6c…``, the same as run b's), and the same
final layout::

   make compare-build BUILD=.../c/build OTHER=.../d/build
   7ebd2b69e18131e7ae64adcbb370ead7dd830c050a67292ffbb40694b833a455  .../c/build/.../6_final.def
   7ebd2b69e18131e7ae64adcbb370ead7dd830c050a67292ffbb40694b833a455  .../d/build/.../6_final.def
   strmcmp .../c/build/tcf_chip/final.gds .../d/build/tcf_chip/final.gds
   PASS .../d/build has the same final DEF and GDS

The two ``final.odb`` files differ in 17 bytes, the letter of the clone's
folder in the path of each RTL file that the database records. ``make
test-compare-build`` rejects a DEF with one cell moved by one site and the
GDS before seal ring and fill.

The divergence of runs r11 a and r13 a was not found again. A helper
session ran the first ECO round of the release 1.0 flow 33 times at 8
threads on the routed databases of both builds, with 1, 4 and 8 threads,
with address randomization off and with the allocator's fill patterns, and
every run gave the same placement, guides and track assignment as run
r13 a. The r11 a build's own run stays the only one that differed. Its
cause is not known, and the round now prints the three sums, so that a
build that differs shows where.

Sign-off of run c
-----------------

::

   SIGNOFF FAIL tcf_chip (not signed off): 26 passed; failed: slack, record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  slack        55 of 57 items passed, 196 s
     fail setup/func/slow_1p08V_125C: -0.20641 ns (at least 0), u_core.u_mbist.expect_stage[1]$_DFF_PN0_/Q to u_core.u_mbist.fail_flag[7]$_DFF_PN0_/D; 1 of 9445 endpoints miss, by 0.2064 ns in all
   FAIL  record       16 of 19 items passed, 0 s
   figures: ... cell_area_um2=4.8804e+05 wire_length_um=2.1739e+06 power_mw=61.818 period_ns=7.5 setup_slack_ns=-0.20641 hold_slack_ns=0.068421 ...

``record`` fails because release 1.0's figures in runs/signoff.csv no longer
hold on the kit's views (setup, wire length and excepted endpoints
moved); the file is
renewed with ``--record`` at the next release. ``drc`` (the kit's main and
density decks, 998 s), ``lvs`` (26 of 26), ``antenna``, ``ir`` and ``grid``
passed, and the top_layer row failed as before (tried again under signoff
1.6d).

The one miss is the BIST compare of bank 7 (run record r14, trial passes),
now in signoff/pending with its figure; ``signoff run --only slack`` on the
same database then reads ``OPEN  slack        55 of 57 items passed``. Electrical 28 of 28 and clocks 33 of
33 passed on the kit's views, and so did gatesim (24 of 24, with the
longer ``reset_io`` and ``reset_all`` runs), mutants and coverage.

Clock skew and insertion on the sign-off's parasitics (``make
check-clocks``' method, run by hand on run c)::

   core_clk  func  slow     3586    2.277    2.874    0.597     PASS
   samp_clk  func  slow      403    1.564    1.943    0.379     PASS
   spi_sclk  func  slow       60    0.908    1.229    0.321     PASS
   core_clk  func  fast     3586    1.006    1.244    0.238     PASS

core_clk's skew meets the 0.6 ns limit by 3 ps. The first round balanced
the sinks to 2.530 to 2.825 ns on the sign-off's parasitics of the routed
database. Its new route of every net then moved the earliest sink, a
glitch-filter register of channel 10, to 2.277 ns. A balance after that
route, in the second round, is the next step.

.. list-table:: Release 1.0 and run c (ns unless named)
   :header-rows: 1

   * - Figure
     - r13 b, platform's views
     - r15 c, kit's views
   * - Setup, slow corner
     - +0.113
     - -0.206
   * - Hold, fast corner
     - +0.025
     - +0.068
   * - core_clk skew, slow corner
     - 0.563 (flow's parasitics)
     - 0.597 (sign-off's parasitics)
   * - core_clk insertion, slow corner
     - 3.152
     - 2.874
   * - Cell area (um2)
     - 485,708
     - 488,040
   * - Power, virus load (mW)
     - 62.624
     - 61.818

Run c's database on the flow platform's older views (``-D cells`` and ``-D
banks``, timing groups only) reads -0.131 ns of setup on the same endpoint
and +0.084 ns of hold.

Run e: a second balance of core_clk in the second ECO round
---------------------------------------------------------------

Commit 277370a ran the first round's balance again at the start of each
pass of the second round. It was tried on a copy of run c's build folder,
``make -o build/tcf_chip/eco.odb final``, so that both passes and the GDS
were redone from run c's first-round database. The first pass read the
latest sink at 2.874 ns and balanced 153 heads with 62 buffers; the second
read 3.037 ns and balanced 511 heads with 198 buffers. The timing groups of
the sign-off and the clock check then read::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_compressor.rec0_body[2]$_DFF_PN0_/Q 326.8 fF (at most 300), ...
   FAIL  slack        55 of 57 items passed
     fail setup/func/slow_1p08V_125C: -0.11035 ns (at least 0), u_core.u_mbist.expect_stage[1]$_DFF_PN0_/Q to u_core.u_mbist.fail_flag[7]$_DFF_PN0_/D; 2 of 9445 endpoints miss, by 0.1255 ns in all
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 179.77 ps (at most 150), u_core.u_record_buffer.west_group[38]$_DFF_PN0_/CLK; 5 of 4025 pins over
   figures: ... setup_slack_ns=-0.11035 hold_slack_ns=0.0374 ...
   core_clk  func  slow     3586    2.606    3.065    0.459     PASS

Skew fell to 0.459 ns and the setup miss to -0.110 ns, but the new leaf
buffers of each balance come after the pass's typical-corner list and its
electrical pass, and the hold cells after them no longer held +0.05 ns. The
change was reverted; a balance ahead of those steps in each pass is the next
trial.

The project's own checks, run by hand one target at a time in run c's
clone (``make`` found every stage up to date):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - pass; core_clk 0.597 ns at the slow corner, insertion 2.874 ns
   * - ``make check-floorplan-final``
     - the layout met every target (utilization 57.7%, channel density
       42.9%), but the crowded case of 12,000 um2 reached only utilization,
       so the target failed on its own bad case; the case now adds
       40,000 um2 and reads 53.1% and 59.6% on this layout (commit 82b33ca)
   * - ``make check-tm2``, ``test-check-tm2``
     - pass, and the ring and strap case rejected
   * - ``make check-top-layer``, ``test-check-top-layer``
     - no signal wire or via above Metal5 (24,117 signal nets); both bad
       cases rejected
   * - ``make check-pinout``, ``test-check-pinout``
     - 79 pads match; the swapped table rejected
   * - ``make scan-final``
     - shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, reset
       glitch 1,093 of 1,093, four-state 11 of 11; the three bad netlists
       rejected
   * - ``make ir-map``
     - ``virus`` 27.52 mW, 0.214% on VDD and 0.299% on VSS; ``virus_data``
       38.61 mW, 0.235% and 0.320% (bank pins 1.08 and 1.07 mV, estimates)
   * - ``make test-ir-map``
     - the low-limit case rejected
   * - ``make antenna-strict``
     - no marker in 31 rules (31 min)

``make handoff`` in run c's clone built every view and read it back
(``PASS every view read back``). The SPEF of each corner annotates 24,056
of 24,056 routed nets; 354 of 24,410 drivers have no parasitics, 293 of
them clock-tree dummy loads on no net and 61 on pad-ring nets without wire,
none without a load. The Liberty views' input checks now equal the
database's (slow corner, ``func``)::

   samp_d       setup    4.567    4.567  +0.000
   samp_d       hold     0.213    0.213  +0.000
   spi_in       setup   20.254   20.254  +0.000
   spi_in       hold     0.939    0.939  +0.000
   port_to_port setup   43.149   -6.824 -49.973  spi_cs_n spi_miso

The last line is the ``set_max_delay`` on the ``spi_miso`` enable that a
Liberty view cannot hold (doc/integration.rst, section Timing views).

Not run on these builds: the drc group with the kit's extra rules.
