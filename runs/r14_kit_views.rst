Kit Liberty views
=================

The kit carries newer Liberty views than the flow platform (standard cells
at revision 0.1.4 against 0.1.3, and changed pad and SRAM files; plan,
section Libraries and corners). Release 1.0 was signed on the platform's.

Run a: release 1.0's database (run r13 b) timed on the kit's views,
``signoff run signoff/tcf_chip.toml --only timing`` with the new corners, its
own output folder, signoff 1.6d.

Run b: the first build on the kit's views, ``make route`` then ``make
final`` in the work tree at 8 threads, with the first ECO round reading the
sign-off's parasitics of the routed database, the balance by each head's
earliest sink at a window of 0.35 ns, and the second round's hold margin of
0.08 ns. Then ``signoff run signoff/tcf_chip.toml`` and ``make
check-clocks``.

Run c: commit a243232, ECO rounds and GDS again from run b's routed
database.

Run a
-----

::

   FAIL  slack        55 of 57 items passed, 60 s
     fail setup/func/slow_1p08V_125C: -0.094828 ns (at least 0), u_core.u_mbist.clear_flag$_DFF_PN0_/Q to u_core.u_record_buffer.read_pointer[5]$_DFF_PN0_/D; 3 of 9408 endpoints miss, by 0.2001 ns in all
   figures: period_ns=7.5 setup_slack_ns=-0.094828 hold_slack_ns=0.012058 ...

.. list-table:: Release 1.0's database, worst slack (ns)
   :header-rows: 1

   * - Views
     - Setup, slow corner
     - Hold, fast corner
     - Hold endpoints under 0.05 ns, fast corner
   * - flow platform's (sign-off of run r13 b)
     - +0.113
     - +0.025
     - 7
   * - kit's
     - -0.095
     - +0.012
     - 82

Delay and transition tables of the two cell views agree within 0.2%. The
cells' input capacitance is a range in the kit's views: setup reads the
upper end, 11.6% above the old value on average at the slow corner, and hold
the lower end, 10% below it. The worst path, ``clear_flag`` to
``read_pointer[5]``, crosses seven buffers of the clear's fanout tree, four
of them ``buf_1`` or ``buf_2``, whose loads all grew.

Run b
-----

The flow repaired against the kit's views from synthesis on. Global route
read -0.211 ns of setup (-0.088 ns in run r13 a). The sign-off::

   FAIL  electrical   25 of 28 items passed, 134 s
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_record_buffer.east_group[34]$_DFF_PN0_/D 3.067 ns (at most 2.507), _16034_/Y 3.066 ns (at most 2.507)
   FAIL  slack        55 of 57 items passed, 137 s
     fail setup/func/slow_1p08V_125C: -0.16383 ns (at least 0), u_core.u_mbist.compare_stage[1]$_DFF_PN0_/Q to u_core.u_mbist.fail_flag[2]$_DFF_PN0_/D; 2 of 9441 endpoints miss, by 0.3191 ns in all
   OPEN  routing      4 of 5 items passed, 259 s
     fail top_layer: 61 nets above Metal5: ... [open: tool: ...]

``gatesim`` (24 of 24, with the longer ``reset_io`` and ``reset_all`` runs
that catch mutant 30 and reach ``DROPPED``'s saturation), ``bench``, ``mutants``, ``coverage``, ``lvs``, ``ir`` and
the other groups passed. The top_layer row fails as before, tried again
under signoff 1.6d. Hold at the fast corner read +0.073 ns, the kit's main
and density decks passed (1,602 s), ``lock`` passed in the work tree, and
``record`` failed on the figures that moved from release 1.0's (setup,
power, wire length and excepted endpoints).

Three causes, each read in the round's log:

- The first round's setup repair spent itself on ``rec_valid``, which with
  a SPEF for each corner read -0.689 ns in the round's session (the
  forwarded clock's latency mixes the two corners), and stopped there with
  ``RSZ-0062``. The round's hold-only false path at the record ports now
  covers setup too, as the second round's always did; the ports are judged
  one corner at a time by the sign-off.
- Two ``nand4_1``, the largest of their kind, drive record buffer registers
  170 um away at 3.07 and 2.56 ns of slew. The second round's electrical
  pass grows drivers only, and reported "4 pins over, 0 drivers grown". A
  driver that cannot grow now gets a ``buf_4`` beside it.
- ``fail_flag[2]`` read -0.40 ns in the second round, which resized one gate
  to reach +0.135 ns in its session; the net was routed again and the
  sign-off read -0.164 ns. The first round, now repairing setup, is meant to
  leave the second round little to do.

Clock skew of core_clk at the slow corner: the round's balance left the
sinks from 2.421 to 2.802 ns on the sign-off's parasitics of the routed
database, and after the round's new route of every net and the second
round the sign-off's parasitics of the final database read 2.331 to
2.920 ns (0.588 ns). ``make check-clocks`` read 0.540 ns on the flow's own
extraction, one set of wire rules for both corners. The check now reads the
sign-off's parasitics, and the balance window went from 0.35 to 0.25 ns.

The same database on the platform's older views (``-D cells`` and ``-D
banks``) reads -0.096 ns of setup and +0.085 ns of hold.

Run c
-----

The first round repaired setup to +0.341 ns in its session, now that the
record ports were out of its way, and balanced core_clk's sinks to 2.501 to
2.795 ns on the sign-off's parasitics of the routed database (353 buffers
for 502 heads). The second round read -2.08 ns on the first round's
database, repaired to +0.122 ns in its session and placed 187 hold cells.
The sign-off of the timing groups on the GDS::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_compressor.rec0_body[0]$_DFF_PN0_/Q 308.4 fF (at most 300)
   FAIL  slack        55 of 57 items passed
     fail setup/func/slow_1p08V_125C: -1.3452 ns (at least 0), u_core.u_mbist.compare_stage[1]$_DFF_PN0_/Q to u_core.u_mbist.fail_flag[5]$_DFF_PN0_/D; 6 of 9441 endpoints miss, by 3.973 ns in all
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 152.76 ps (at most 150), u_core.u_record_buffer.west_group[38]$_DFF_PN0_/CLK; 4 of 4025 pins over
   figures: ... setup_slack_ns=-1.3452 hold_slack_ns=0.071727 ...

``make check-clocks``' method on the sign-off's parasitics read core_clk's
sinks from 2.354 to 3.300 ns (0.946 ns), the latest being bank 3's
``A_CLK``.

Causes, read in the paths and the database:

- The second round judges the nets that it creates with no wire, and the
  nets that it routes again on their old wire. The BIST compare net from
  ``compare_stage[1]`` reached 549 fF behind a ``buf_2`` after the round,
  where its session had read every path at +0.122 ns or better. The round
  now runs twice, the second pass on the sign-off's parasitics of the first
  pass's database.
- The round's split of a clock leaf at the typical corner hangs a copy of
  the leaf's buffer on the same input net, at the centre of the far sinks.
  Beside bank 3 that input net was driven by a ``buf_2`` of the tree's
  balance chain, which then drove 0.24 pF at 0.76 ns of slew, and the bank's
  clock pin came last. A ``buf_1``, ``buf_2`` or ``buf_4`` that feeds a
  split now grows to ``buf_8``.
- The output buffers of the electrical pass were strung three deep on each
  of three drivers, since a buffered net keeps its old wire in the session
  and reads over the limit again; a driver is now buffered once.
- A second pass on this database, as a trial, stopped at once: the new
  cells' names of the first pass were taken, and ``dbInst_create`` returned
  NULL. New cells now take the first free index.

Trial passes on run c's database
--------------------------------

A second pass of the round (the flow of commit 9d8c5d6, by hand on run c's
final database and the sign-off's parasitics of it) placed 3 hold cells,
changed 16 cells and routed 106 nets again. Sign-off then read electrical
28 of 28 and clocks 33 of 33, hold +0.072 ns, and setup -0.269 ns at one
endpoint, ``expect_stage[1]`` to ``fail_flag[7]``. A third pass changed 3
cells, routed 38 nets again and left -0.220 ns there. The round keeps two
passes. The path is the BIST compare of bank 7: ``expect_stage[1]`` reaches
the reduction of bank 7's 64 read bits through two ``buf_16``, and the tree's
``nor4_2`` and ``nand4_1`` then drive 87 fF and 92 fF at 1.19 and 1.73 ns of
slew (second pass), ahead of two ``buf_8`` that drive 160 fF each on the
way to ``fail_flag[7]`` in the BIST controller. Each
pass resizes gates of this tree in its session, and the new route of their
nets takes the gain away.
