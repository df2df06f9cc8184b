Rules where requests meet, and the mutant survivors
====================================================

Run a: ``make function`` (the sign-off's lock, design, bench, mutants and
coverage checks on RTL, signoff 1.6d) with the bench of this commit, then
``make test-meet``, ``make proofs`` and ``make test-proofs``. No flow stage
was built, and the RTL did not change.

Rules where requests meet
-------------------------

The interface's table of rules where requests meet (interface, section Rules
where requests meet) has 20 rows. Before this run the bench drove some of
them only by chance, and some, such as a buffer clear in the cycle of a
record write, not at all. Each row now has one run of the bench that drives
it and checks its outcome, and that run fails when it ends without having
done so. The bench prints one ``MEET row N hit`` line per row and a summary
per run::

   MEET summary: 2 of the 2 rows that smoke drives were hit (20 rows in the table)
   MEET summary: 1 of the 1 rows that deskew drives were hit (20 rows in the table)
   MEET summary: 2 of the 2 rows that overrun drives were hit (20 rows in the table)
   MEET summary: 7 of the 7 rows that drain_order drives were hit (20 rows in the table)
   MEET summary: 7 of the 7 rows that bist drives were hit (20 rows in the table)
   MEET summary: 1 of the 1 rows that reset_io drives were hit (20 rows in the table)

20 of 20 rows are driven to their outcome. The rows that need one cycle
are swept in steps of half a core cycle from a fixed phase of both clocks:
the buffer clear across the write and first read of one record (rows 4, 5
and 6, where step 8 of 16 serves the clear in the write's cycle), and
``io_rst_n`` across the cycle that serves an enable (row 19, step 6 of 12).
``make test-meet`` runs the smoke run once as it is and once with
``+meet_drop=9``, which leaves row 9 unmarked; the second run fails on that
row::

   PASS test-meet: smoke passes with row 9 hit, and fails with it unmarked: meeting rule row 9 (capture_enable written 1 while it is 1) was never driven to its outcome

The bench also holds ``core_clk`` low with the sample FIFO full (run smoke)
and pulses both resets again while ``samp_clk`` is stopped during the
handshake (run reset_all), at 8 phases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r09 a)
     - Run a
   * - Bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - Rows of the meeting table driven to their outcome
     - not counted
     - 20 of 20
   * - Line coverage
     - 99.6%
     - 99.6% (565 of 567; not the saturation of ``DROPPED`` at 0xFFFF)
   * - Branch coverage
     - 99.5%
     - 99.5% (210 of 211)
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30 (survivors 2 and 30)
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20 (survivor 107)

Survivors
---------

Of the four survivors that r06 explained by reasoning alone (numbered 2,
28, 99 and 107 there; the write acknowledge's lost reset is number 30 in
this draw):

- Mutant 99 (the sample FIFO's read Gray pointer runs ahead) is caught:
  the sign-off no longer lists it. The test written for it, in the smoke
  run, stops ``samp_clk`` with a marker word in the input
  registers, holds ``core_clk`` low, lets the sample FIFO fill, and checks
  that the words leave in order when ``core_clk`` runs again.
- Mutant 2 (the first stage of a synchronizer in the SPI request handshake
  keeps no reset) is proved equivalent at the ports of the SPI slave and
  register file together, under the reset rules of the interface:
  ``make proofs``, harness control_pair, PASS in 18 min 29 s (abc pdr).
- Mutant 107 (a refused second record is written into bank 4) is proved to
  write only a slot that is written again before any read, through either
  port of the bank, for any row: ``make proofs``, harness
  record_buffer_dead_slot, PASS by induction at depth 4 in 3 s (smtbmc,
  z3). The clear sweep of rows 4 to 6 serves a clear in the cycle of a
  second record's write, and it does not catch mutant 107 either.
- Mutant 30 (the sample FIFO's write acknowledge keeps no reset) is not
  equivalent. ``make proofs`` expects and gets FAIL from harness
  capture_pair in 2 min 50 s: under the reset rules, ``rst_n`` is released
  and asserted again while ``io_rst_n`` is low, and ``io_rst_n`` the same
  while ``rst_n`` is low, and the mutant's ``sample_link_up`` then rises while the
  original's is still low, 195 steps of 1.25 ns (244 ns) into the trace. At the chip's ports this shows only as ``STATUS.sample_link_up``
  in that window, which an SPI read cannot time, since capture is off
  after ``rst_n`` and no word is taken early. The reset rounds of run
  reset_all, with ``samp_clk`` stopped at 8 phases, do not catch it. It
  stays a survivor, and this is open.

``make test-proofs`` gives the equivalence harness a mutant that a port
shows (tests/cases/mutant_control_visible.txt) and expects FAIL; it fails in
62 s, as it must.

Open
----

- Survivor 30, as above: no test of the bench shows it, and the proof shows
  that it is visible at the capture unit's ports.
- The saturation of ``DROPPED`` at 0xFFFF (tcf_drain, two lines and one
  branch) needs 65,536 lost records and is not reached.
