Release 1.2 candidate: runs r18 a to d
======================================

Release 1.2 changes release 1.1 in two ways. The ECO rounds of the flow now
order their cells and nets by name, which makes the build repeat under any
load (section Repeatable build), and the released layout is an antenna ECO
on the base's final database (section Antenna ECO). The base is no longer
release 1.1's layout, so it was signed off in full before the ECO was built
on it. Release 1.2 is not made: the drc group with the kit's extra rules
takes over four hours on a GDS, and it was not run on the ECO's GDS (section
Not run). The commit "Release 1.2 candidate: runs r18 a to d", which adds
this record, is the candidate.

.. image:: r18_release_1_2.png
   :width: 100%

The runs:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What it is
   * - r18 a
     - clean clone of 98e88fb, empty ``build/``, 8 threads, ``make final``,
       beside runs b and c and another build (load average 20 to 26 on 15
       cores); 01:55 to 03:53
   * - r18 b
     - 98e88fb on a copy of run r17 a's build, so that only the two ECO
       rounds and the GDS were built again (the stamps of the stages before
       them were unchanged); the base's sign-off; then the antenna ECO of
       13eb4d5, its sign-off and ``make antenna-strict`` on its GDS
   * - r18 c
     - the ECO's first draft, not committed (the pins' nets routed again
       with the jumper pass, then diodes), on release 1.1's own database
       (run r17 a), and the stricter deck on its GDS
   * - r18 d
     - clean clone of 10a09d9, empty ``build/``, 8 threads, ``make signoff
       SIGNOFF_FLAGS=--record`` from 03:12, then the hand-off of the ECO's
       layout (section Release run)

Repeatable build
----------------

The first ECO round of run r17 d wrote the same log as runs r17 a and b,
line for line, and still placed a different database. Its placed DEF
(``eco_placed.def``, whose sum the round prints) differs from run r17 a's in
20 lines, all of two cells: the buffers that the round puts at the far sinks
of two clock nets took each other's names::

   <     - eco_clock_far_0 sg13g2_buf_8 + PLACED ( 2670720 714420 ) FS ;
   <     - eco_clock_far_1 sg13g2_buf_8 + PLACED ( 1755360 710640 ) N ;
   ---
   >     - eco_clock_far_0 sg13g2_buf_8 + PLACED ( 1755360 710640 ) N ;
   >     - eco_clock_far_1 sg13g2_buf_8 + PLACED ( 2670720 714420 ) FS ;

The round walks those clock nets in the order of ``lsort -unique`` on their
Tcl handles. A handle spells the object's address, lowest byte first
(``_c092f6f072550000_p_odb__dbInst``), so that order follows where the heap
put each object, and the heap's layout follows the environment, the paths
and the threads. The detailed router then meets the nets in another order,
and every route after that differs. Run r17 d exported the two settings of
its trial stage to every stage, so its environment was larger than that of
runs r17 a and b. The second round names its output buffers the same way:
in run r17 a they went to the drivers ``_16181_``, ``_16115_``, ``_16135_``
and ``_16150_`` in that order. Loading the first round's database and
sorting the same four handles, with one environment variable grown from 0
to 3,000 bytes, gave three orders::

   handles: _16135_ _16150_ _16181_ _16115_   variable of 0 and 100 bytes
   handles: _16115_ _16135_ _16150_ _16181_   300 bytes
   handles: _16181_ _16115_ _16135_ _16150_   1,000 and 3,000 bytes (run r17 a's order)
   names:   _16115_ _16135_ _16150_ _16181_   every size

So the divergence is not a race in the timer or the router, and no thread
setting was changed. Commit 98e88fb orders each such list by name
(flow/order.tcl) in both ECO rounds and every pass of the second: the far
clock buffers, the clock drivers that grow, the hold delay cells at bank
pins and at other endpoints, and the drivers that grow or are buffered for
slew and load. It costs no time. The first round then prints run r17 a's
sums again (``placement sum 1f8b591a…``, ``guides sum ed9e405c…``,
``routing sum c9fe5e62…``), since those names sort in r17 a's order, but
the second round now buffers the four drivers in name order, so the final
layout is a new one (final DEF sha256 8b28ebc1…). That layout is release
1.2's base.

Runs r18 a, b and d give the same final DEF and GDS. Run a was a clean
build beside a heavy load (runs b and c, and a helper's build of the whole
flow, with a load average of 20 to 26 on 15 cores), and took 1 h 58 min
against 72 min for run r17 a::

   make compare-build OTHER=.../r18b/build            (in run a)
   8b28ebc105a6b2f53e68d8e69bf6cc595e41352ab53a8367ba8f2033bf7c6a69  build/.../base/6_final.def
   8b28ebc105a6b2f53e68d8e69bf6cc595e41352ab53a8367ba8f2033bf7c6a69  .../r18b/build/.../base/6_final.def
   strmcmp build/tcf_chip/final.gds .../r18b/build/tcf_chip/final.gds
   PASS .../r18b/build has the same final DEF and GDS

Run d, the release run's clean build (1 h 46 min beside runs a to c and
the ECO's sign-off of run b), gave the same final DEF (sha256 8b28ebc1…)
and the same sums in the first ECO round, and its antenna ECO the same DEF
as run b's (sha256 d2babd4e…), with the GDS equal by ``strmcmp``.

Antenna ECO
-----------

``make antenna-eco`` (eco/antenna.tcl) runs after ``make final`` on the
base's final database, in a flow variant of its own, and writes
build/tcf_chip/antenna.odb, antenna.gds and antenna.spef. The base's RTL,
constraints and flow scripts are not changed by it, and no RTL or test
changes, so eco/ holds no patch. Every gate pin that OpenROAD's antenna
check puts within 5% of a limit gets an ``sg13g2_antennanp`` diode: every
cell of the base is locked while the legalizer puts the diodes in the free
sites nearest their pins, the pins' nets are routed again, the fillers are
placed again, and the check is repeated on the new wires. On run r18 b's
base::

   antenna eco: fanout4004/A at 199.79 against 200.00 (Cumulative area)
   antenna eco: round 0, 10 pins within 5% of a limit
   antenna eco: fanout3920/A at 241.67 against 200.00 (Cumulative area) (VIOLATED)
   antenna eco: u_core.u_record_buffer.g_bank\[0\].bank_din\[20\]$_DFF_PN0_/D at 271.79 against 200.00 (Cumulative area) (VIOLATED)
   antenna eco: u_core.u_record_buffer.g_bank\[1\].bank_din\[20\]$_DFF_PN0_/D at 271.79 against 200.00 (Cumulative area) (VIOLATED)
   antenna eco: round 1, 3 pins within 5% of a limit
   antenna eco: 13 diodes, 19 fewer fillers, 9 nets routed again

Routing ``net4004`` and ``net4717`` again brought other gates of the same
nets over the limit, which the second round mended. These are the pins and
the counts of run r17 c's trial on release 1.1's second-round database.

The metal-only fix was tried first and is not used. In run r18 c (the first
draft, on release 1.1's database) the nine nets were routed again with the
global router's jumper pass (``repair_antennas -jumper_only -ratio_margin
5``), which reads the global routes and found nothing there (``GRT-0012
Found 0 antenna violations``), so no jump was made. The new route alone
cleared the ten pins but brought six gates on other nets near or over the
limit (``_15750_/A`` at 372.74), which diodes then mended (8 in all). In
run r18 b the second draft (fdfee2e) kept the jumper pass and the fillers
in every round. Its later rounds left their nets on their old wires, and the same
six pins read the same ratios in rounds 1 to 3 (a first fix, connecting the
diodes inside the router's incremental session, 05d85d7, did not change
that), so the rounds now follow run r17 c's sequence (13eb4d5).

The ECO's own sign-off (signoff/tcf_chip_eco.toml) on run d's layout held
it to the base's final database::

   PASS  frozen       8 of 8 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=246
   PASS  goals        17 of 17 items passed

The frozen check counts no physical cell, so the 13 diodes and the 19
fillers fewer do not appear in its figures. The router moved the wires of
246 nets, against the 9 nets whose pins changed, as it moves neighbours in
every ECO round. The stricter antenna deck (``make antenna-strict``) found
no marker on the ECO's GDS in run b (``PASS antenna: no marker in 31
rules``), where the base's predecessor in release 1.1 had 10 markers on
``net4004``. Run d's GDS, the same by ``strmcmp``, gave the same result
(06:05:28 to 06:43:31).

.. list-table:: The base and the ECO beside release 1.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (r17 a)
     - Base (r18 d)
     - ECO (r18 d)
   * - Setup, slow corner (ns)
     - +0.050
     - +0.084
     - +0.089
   * - Hold, fast corner (ns)
     - +0.063
     - +0.063
     - +0.063 (0.3 ps less)
   * - Recovery, removal (ns)
     - +2.651, +0.121
     - +2.652, +0.121
     - +2.638, +0.122
   * - core_clk skew, insertion, slow (ns)
     - 0.507, 2.871
     - -
     - 0.506, 2.873
   * - Clock-pin slew, typical (ps)
     - 132.67
     - 132.67
     - 132.67
   * - Cell area (um2)
     - 485,350
     - 485,405
     - 485,475
   * - Wire (um)
     - 2,174,861
     - 2,174,789
     - 2,174,788
   * - Power, ``virus`` (mW)
     - 62.053
     - 62.054
     - 62.055
   * - IR drop, sign-off, VDD and VSS
     - 0.128%, 0.137%
     - 0.128%, 0.137%
     - 0.128%, 0.137%
   * - Excepted endpoints
     - 1,015
     - 1,015
     - 1,019
   * - Stricter antenna deck
     - 10 markers
     - -
     - none (r18 b)

Setup and hold are met in every mode at every corner in both. The worst
setup path is ``expect_stage[1]`` to bank 6's ``bank_mismatch[6]`` in both,
and the worst hold path ``rec_d[3]`` to the scan input of
``record_rest[6]``. The second ECO round's four output buffers in name
order gave the base 34 ps more setup than release 1.1 on that path.

IR map at the pads
------------------

``make ir-map`` now gives each pad only the power that it draws from the
core rails, and prints the pad ring's drop beside the core's (commit
194c183). The kit's pad-cell Liberty puts the output stages, which drive
the board's 10 pF, on IOVDD and IOVSS, and only the ``vdd`` groups and the
input pads' ``p2c`` on the core rails (plan, section Power grid). On
release 1.1's layout (run r17 a) at ``virus_data`` the core reads 0.417% on
VDD and 0.259% on VSS as before, and the pad ring 0.015% and 0.016%, where
the solver read 1.43% and 1.63% with the pads' whole power on the core
rails. ``make test-ir-map`` still rejects its case.

On run d's ECO layout the map reads the same (0.417% and 0.259% at
``virus_data``, 38.06 mW; pad ring 0.015% and 0.016%).

Release run
-----------

Run d was started at 03:12 from a clean clone of 10a09d9 with an empty
``build/`` folder, and its checkout was moved three times while it built,
each time before the stage that reads the changed file: to 05d85d7 and
13eb4d5 (eco/antenna.tcl only, read by the ECO stage, which had not begun;
the drafts of section Antenna ECO) and to 151987c (signoff/pending only,
read by the sign-off). Its layouts are those of the candidate, whose flow,
ECO and configurations are the same files. The run did not go as
``make signoff`` means it to, and the following was done by hand with the
same commands:

- ``make signoff`` ran the base's and the ECO's sign-off as two makes side
  by side, and the base's stopped at its start, since both rewrote the
  stages' stamps. The base's run was started again with ``make
  signoff-run``. ``make signoff`` now runs both as plain commands after
  building their inputs once (bf0bf0c).
- The ECO's run then failed its record item on a pending row for the
  base's record item, under which nothing failed in the ECO's run (``remove
  the row``). The row was removed (46e77d0), and both configurations were
  run again with the signoff commands that ``make signoff`` gives.
- Stopping the base's first run also stopped the shell of ``make signoff``
  after ``make scan-final``, which passed. The other own checks were run
  with ``make -o`` on the layouts and ``LAYOUT=antenna``, in two loops side
  by side, and ``make antenna-strict`` in a build folder of its own.
- ``make handoff LAYOUT=antenna`` was given the ECO's database and GDS on
  its command line and ran beside the own checks.

The verdicts of the second runs::

   SIGNOFF FAIL tcf_chip (not signed off): 27 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tcf_chip (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

The first is the base's configuration, the second the ECO's. The ECO's
only open item is the top_layer row, whose reason starts with 'tool:'. The
base's record item is held to the figures that the ECO's run recorded,
since both configurations name the design ``tcf_chip``, and misses on the
excepted endpoints (``1015, recorded as 1019``), which the diodes add. Its
other items all pass, as they did in run b's sign-off of the same layout
against release 1.1's record (28 passed, open only on routing). A pending
row cannot take that miss, since the ECO's run then fails on the row.

Own checks on the ECO's layout, 13 passed and 0 failed: ``make scan-final``
(shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, reset
glitch 1,100 of 1,100, four-state 11 of 11, and its three bad cases
rejected), ``check-clocks`` (core_clk 0.506 ns of skew and 2.873 ns of
insertion at the slow corner), ``check-tm2`` and its case,
``check-floorplan-final`` (57.6%, 42.9%) and its case, ``ir-map`` and its
case, ``check-top-layer`` (no signal wire above Metal5) and its two cases,
``check-pinout`` and its case, ``antenna-strict`` (no marker in 31 rules)
and ``test-antenna-report``.

The hand-off read every view back (``PASS every view read back``): each
SPEF annotates 23,840 of 23,840 routed nets, and 342 of 24,182 drivers have
no parasitics (281 on no net, 61 on pad-ring nets without wire, none with a
load).

Not run
-------

- The drc group with the kit's extra rules (signoff/tcf_chip_drc.toml) was
  not run on the ECO's GDS. Deck 0 alone took 16,197 s on run r17 a's GDS,
  and the ECO's GDS existed from 04:25 (run b) and 05:13 (run d), too late
  for it to end before the candidate was committed. Release 1.2 needs it on
  the release run's GDS.
- ``make handoff``'s integration figures (doc/integration.rst) were not
  rebuilt from the ECO's layout; the notes keep run r17 a's figures and say
  so.
