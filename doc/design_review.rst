Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding is a failing case worked through the
plan, and each was fixed in the plan. A later reading of the plan gave six
more cases, S1 to S6. The last column names the bench run (by its plusarg),
the flow run or the check that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sample FIFO is empty at pointer 6 when ``io_rst_n`` clears the
       write pointer. The core's synchronizer sees a mixed Gray value and
       pops slot 6, a stale word that becomes false records. With
       ``samp_clk`` stopped, ``rst_n`` clears only the core half, and the
       record FIFO shows 7 entries in 4 words.
     - high
     - Each half is cleared only by its own reset. The partner's reset
       reaches it as a held, synchronized request that flushes it, and both
       halves reopen after a two-way acknowledge (revised by S4). The
       partner takes the pointer one register later than the flag, which
       is safe while the flag arrives within one partner period of the
       earliest pointer bit (plan, section Crossings).
     - ``+test=reset_core``, ``+test=reset_io``, ``+test=reset_all``, each
       in mid-traffic, in every cycle of a FIFO transfer and with
       ``samp_clk`` stopped, and ``make check-reset-spread`` on the released
       layout
   * - R2
     - A write's request toggle flips at edge 32, and the master raises
       ``spi_cs_n`` 25 ns later, before the core has acted. The frame reset
       clears the held address and data and returns the toggle to 0, which
       the core reads as a second request.
     - high
     - ``spi_cs_n`` resets only the bit counter, shift register and MISO
       register. The handshake is reset by ``rst_n`` alone and released on
       ``spi_sclk`` within the first two edges of the next frame.
     - ``+test=spi`` (earliest ``spi_cs_n`` rise over the ``core_clk``
       phase, abort at every bit), ``+test=reset_core`` (frame across
       ``rst_n``)
   * - R3
     - In a full buffer a read that latched record r's address and waited a
       cycle returns record r + 2048, which is sent twice while record r is
       lost uncounted. Reads are blocked in every cycle with a pop, not for
       one cycle.
     - medium
     - The oldest record is selected again in every cycle, and a read is issued
       only in a cycle in which its bank is not written.
     - ``+test=overrun``, ``+test=drain_order`` (timestamps strictly
       rising, no duplicates, written = read + overrun + held)
   * - R4
     - BIST started during capture with 600 records waiting. Writes land in
       the cycle before ``A_BIST_EN`` rises, the drain sends March data as
       records, and up to 2,048 all-zero records follow.
     - high
     - A start is accepted only with capture disabled. Drain reads stop, the
       ports are idle a cycle either side of each ``A_BIST_EN`` change, and
       every BIST run ends with the buffer empty.
     - ``+test=bist`` (start with records waiting, start during capture,
       run cut by ``rst_n``, no BIST data on ``rec_d``)
   * - R5
     - At the virus load the overrun counter rises by 187.5 million a
       second, so about one pair of 16-bit reads in 110 straddles a carry
       and is 65,536 off.
     - medium
     - Reading the low half copies all 32 bits into a holding register, from
       which the high half is read.
     - ``+test=virus``, ``+test=overrun`` (reads across a wrap of the low
       half, checked against the model)
   * - R6
     - Far channels get an extra register after placement and near ones do
       not. An edge on all 16 channels then gives two records 10 ns apart,
       and the calibration depends on the layout.
     - medium
     - The pipeline depth is fixed in the RTL and equal on all lanes, with
       the valid and the timestamp.
     - ``+test=deskew`` (one edge on every channel at zero delay gives one
       record)
   * - R7
     - A 70 um SRAM channel leaves 50 um of rows, which the cells beside
       each bank fill to 69% against about 690 pins per facing pair. 40 um
       SRAM channels have failed global routing on this kit.
     - high
     - The channel is about 130 um, under 40% density, with the area taken
       from the logic band.
     - flow run: first placement and global route, with the channel's
       density and overflow in its run record
   * - R8
     - TM2.bR applies when either line is wider than 5 um. A 2.2 um strap
       2 um from a wide TopMetal2 ring passed the plan's wording and fails
       the kit's rule along its whole length.
     - medium
     - The rule covers every pair in which either shape is wider than 5 um
       over a parallel run of more than 50 um, rings and mixed straps too.
     - ``make check-tm2`` on the final GDS, and ``make test-check-tm2``,
       which must reject tests/cases/tm2_ring_strap.py
   * - R9
     - At the fast corner the ``rec_clk`` pad rises in 1.92 ns derated and a
       falling data pad takes 1.38 ns, so hold at the receiver has -0.38 ns
       of slack.
     - medium
     - The output registers and the ``rec_clk`` driver share one leaf
       buffer, and ``rec_d`` and ``rec_valid`` get at least 0.8 ns of fixed
       delay at the fast corner.
     - flow run: sign-off timing of the record outputs, setup and hold at
       every corner
   * - R10
     - Channel 7's delay moves from 10 to 13 between two words during
       capture. Three instants replay and form pulses of 2 and 1 instants
       that the input never had.
     - low
     - Deskew delays and the glitch period load from shadow registers only
       at the capture enable.
     - ``+test=deskew`` (new delays written during capture take effect at
       the next enable)
   * - R11
     - A 0.55 mm core at 52% leaves 10.8 um\ :sup:`2` per cell for 29,000
       cells. Once the flops are counted, each other cell gets less than an
       inverter's area.
     - low
     - About 0.65 mm at 29,000 cells, fixed at RTL freeze from the measured
       cell area.
     - the derivation in :doc:`plan`, flow run: floorplan check in CI
   * - R12
     - Four parts share MISO in the instrument, and a push-pull MISO on a
       deselected part fights the selected one.
     - medium
     - ``spi_miso`` uses ``sg13g2_IOPadTriOut16mA`` and is driven only
       while ``spi_cs_n`` is low.
     - ``+test=spi`` (``spi_miso`` high-impedance while ``spi_cs_n`` is
       high)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In the virus run a channel toggling at every instant gives a constant
       sample word. The deskew history reloads the values it holds and the
       run lengths and comparators stay constant, so the logic farthest from
       the supply pads hardly switches while every goal of the run passes.
       The IR sign-off power is then too low.
     - high
     - The run stays. A second run sends two-instant pulses with half the
       channels offset by one instant and a glitch period of 3, which still
       gives two records per word. The grid is signed off at the higher
       power of the two.
     - ``+test=virus``, ``+test=virus_data``, and ``make ir-map``, which
       holds the drop to the limit at the higher power of the two
   * - S2
     - A scan load leaves 0 in the last stage of the core reset
       synchronizer with ``rst_n`` high. When ``scan_en`` falls for capture
       the bypass ends and the core is reset before the capture clock. A 0
       in an earlier stage destroys the response after capture. Shift
       simulation and shift-mode timing cannot show it.
     - high
     - Every scan load puts 1 in every reset-synchronizer flop, with the
       reset pads high. This is a test rule in :doc:`integration`.
     - tests/scan ``capture`` (loads with every reset-synchronizer flop at
       1, lowers ``scan_en``, captures in each domain and unloads) and
       ``capture-reset`` (a 0 in the first or last stage resets the domain,
       which shows the rule is needed)
   * - S3
     - The glitch period is 10 and a channel high for 1 ms falls at instant
       3 after the enable. A run counter cleared at the enable flags it. If
       the state keeps running instead, and the delay of a channel that rose
       10 instants earlier changes from 0 to 20 at the enable, the stored
       state is 1 and the newly selected sample 0, so a false falling edge
       is recorded at instant 0.
     - medium
     - The history shifts while capture is disabled. The first instant
       through the new delays is the reference and gives no record, and a
       run that began before the enable is never flagged.
     - ``+test=glitch``, ``+test=deskew``
   * - S4
     - ``io_rst_n`` falls just before a ``core_clk`` edge and asynchronously
       clears the core half of the sample FIFO. The word-available signal
       changes inside the setup window of running core flops, and the
       timestamp stepping from 0x00FFFFFE can become 0x01FFFFFE.
       ``rst_n`` does the same to the serializer.
     - high
     - Each FIFO half is cleared asynchronously only by its own reset. The
       partner's reset arrives as a held pend flag through a synchronizer,
       clears the half synchronously, and both reopen after a two-way
       acknowledge. The bound on the flag's arrival against the pointer's
       is that of R1.
     - ``+test=reset_io``, ``+test=reset_core`` (reset at every phase of
       the other clock), the sign-off clock-domain crossing check and
       ``make check-reset-spread``
   * - S5
     - ``io_rst_n`` is held low for 1 us during capture. About 100 words
       never arrive, capture stays enabled, and every later record is
       stamped at least 200 instants early. A run across the gap is measured
       short and can be flagged. Nothing reports the break.
     - medium
     - When the core sees the ``samp_clk`` domain reset it clears
       ``capture_enable`` and sets ``STATUS.io_reset_stop``. The next
       enable restarts the timestamp and the run lengths.
     - ``+test=reset_io``
   * - S6
     - The host starts BIST and enables capture in its next frame. Records
       are formed while the macros are on their BIST ports, and the buffer
       is emptied at the end of the test. The start of the capture is lost
       and no counter shows it.
     - medium
     - A capture enable is ignored while BIST is busy. The host sees
       ``STATUS.capture_enable`` stay 0 with ``STATUS.bist_busy`` set.
     - ``+test=bist``
