Integration
===========

Four Baluster-TCF parts serve the 64 channels of one instrument. They sit
behind the comparator front end, which drives each part's sample bus and
``samp_clk``, and ahead of the acquisition FPGA, which receives each part's
record bus. The parts share one SPI bus. The behaviour at the pads is
specified in :doc:`interface`, the registers in :doc:`registers` and the pad
of every signal in :doc:`pinout`.

The figures below are from the released layout of run r18 d, the antenna
ECO on the base's final database, and `Figures`_
says how they are made. Times are at the pins, with a 0.5 ns transition on
every input and the board loads of the constraints. The setup and hold that
an input needs, and the earliest and latest change of an output, include
the 5% OCV derates and the removal of common clock path pessimism, but no
clock uncertainty, which belongs to the board as its allowance for clock
jitter. The slacks are against the budgets of the constraints as written,
uncertainty included, and agree with the sign-off's own port slacks of run
r18 d.

Sample bus
----------

The front end launches word k on rising edge k of ``samp_clk`` and holds it
at the pins from 4.5 ns after edge k until 1.5 ns after edge k + 1, which
the constraints give as an input delay of 4.5 ns max and 1.5 ns min. The
chip captures the word on edge k + 1 in its input registers, which sit in
the logic band, not at the pads (plan, section Floorplan). The
table gives the window that the chip needs around the ``samp_clk`` edge at
its pin, and the part of the budget that is left. Each figure is the worst
of the 32 bits.

.. list-table:: Sample bus at the pins, run r18 d (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup needed before the edge
     - Hold needed after the edge
     - Slack against 4.5 ns max
     - Slack against 1.5 ns min
   * - slow
     - 0.642 (``samp_d[6]``)
     - 1.224 (``samp_d[17]``)
     - 4.558
     - 0.226
   * - typical
     - 0.519 (``samp_d[6]``)
     - 0.794 (``samp_d[17]``)
     - 4.681
     - 0.656
   * - fast
     - 0.436 (``samp_d[6]``)
     - 0.549 (``samp_d[17]``)
     - 4.764
     - 0.901

The chip needs 1.87 ns of the 7.0 ns for which the bus holds each word. The
hold side is the narrow one. Skew on the board comes out of these slacks
one for one: at the slow corner ``samp_clk`` may reach its pin at most
0.23 ns later than the data lines and at most 4.56 ns earlier.

Record bus
----------

Each part has its own record bus of ``rec_d[7:0]``, ``rec_valid`` and
``rec_clk``, with ``sg13g2_IOPadOut30mA`` output pads. The constraints load
each of these pins with 10 pF and give the FPGA 4.0 ns of setup before, and
zero hold after, the ``rec_clk`` edge that samples a byte. The bytes and
``rec_clk`` leave on the same ``samp_clk`` edge, and the FPGA samples each
byte on the next rising edge of ``rec_clk``, 10 ns later. The output
registers and the ``rec_clk`` pad driver hang on one leaf buffer, and the
data lines carry a fixed delay ahead of their pads (see :doc:`plan`, section
Record output delay).

.. list-table:: Record bus at the pins into 10 pF, run r18 d (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Earliest change after the ``rec_clk`` edge
     - Latest change after the ``rec_clk`` edge
     - Setup slack against 4.0 ns
     - Hold slack against 0 ns
   * - slow
     - 1.663 (``rec_d[3]``)
     - 3.239 (``rec_valid``)
     - 2.461
     - 1.613
   * - typical
     - 0.842 (``rec_d[3]``)
     - 2.024 (``rec_valid``)
     - 3.676
     - 0.792
   * - fast
     - 0.422 (``rec_d[3]``)
     - 1.363 (``rec_valid``)
     - 4.337
     - 0.372

Over the three corners a byte is therefore stable at the pins from 3.24 ns
after the ``rec_clk`` edge that launched it until 0.42 ns after the edge that
samples it. The FPGA's setup and hold, and the skew between ``rec_clk`` and
the data lines on the board, must fit in that window. A ``rec_clk`` trace
that is longer than a data trace takes from the hold side, which is the
narrow one.

The FPGA frames records by counting valid bytes. Eight consecutive valid
bytes are one record, low byte first. ``rec_valid`` falls only after the
eighth byte of a record in normal operation. When a run of valid bytes ends
at a count that is not a multiple of eight, ``io_rst_n`` has cut the last
record, and the FPGA discards the bytes after the last multiple of eight. It
also clears its byte count whenever it asserts ``io_rst_n`` itself.

The timestamp is 32 bits and wraps every 2\ :sup:`32` instants. The FPGA
extends it by counting wraps, which it sees as a timestamp lower than the one
before. A wrap is missed only when no channel changes for a whole wrap
period. Every capture enable also restarts the timestamp at 0, which the
FPGA cannot tell from a wrap, so the host tells the FPGA of each enable.
Records of the previous capture can still leave after the enable: at most
five already read from the buffer (four in the record FIFO or in flight and
one in the serializer), and the rest of the buffer unless the enabling write
also clears it. For a clean boundary the host disables capture, waits until
``STATUS.empty`` is 1 and a further microsecond, and then writes
``CTRL.capture_enable`` and ``CTRL.buffer_clear`` together.

The timestamps of the four parts start at their own enables, and the
instant that each part counts as 0 depends on the clock phase at its enable.
The four origins therefore differ by an unknown whole number of words in
every capture. An instrument that compares channels across parts must
measure that offset in each capture, for example from an edge that the front
end applies to one channel of every part at the same instant.

When records arrive faster than the drain sends them, the buffer overwrites
the oldest ones and ``OVERRUN`` counts them. ``DROPPED`` counts records lost
to an ``io_rst_n``.

SPI bus
-------

``spi_sclk``, ``spi_mosi`` and ``spi_miso`` are common to the four parts,
and each part has its own ``spi_cs_n``. Only one part is selected in a frame.
``spi_miso`` uses a three-state pad (``sg13g2_IOPadTriOut16mA``) that is
driven only while the part's ``spi_cs_n`` is low, so the deselected parts
release the line. While no part is selected the line floats, so the board
should give it a weak pull resistor. With two parts selected at once, a read
makes their MISO drivers fight.

The master samples ``spi_miso`` on the rising edge, as in standard mode 0.
The chip launches each bit on the rising edge before. The constraints give
the chip half the period each way (25 ns at 20 MHz) and load ``spi_miso``
with 5 pF. The master raises ``spi_cs_n`` after the 32nd rising edge while
``spi_sclk`` is low, and keeps it high for at least one ``spi_sclk`` period
between frames.

.. list-table:: SPI timing at the pins, run r18 d (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - slow
     - typical
     - fast
   * - ``spi_mosi`` setup needed before a rising edge of ``spi_sclk``
     - 3.331
     - 2.122
     - 1.464
   * - ``spi_mosi`` hold needed after it
     - -1.782
     - -1.030
     - -0.613
   * - ``spi_cs_n`` fall needed before the next rising edge
     - 2.130
     - 1.443
     - 1.037
   * - ``spi_cs_n`` fall needed after the previous rising edge
     - -0.841
     - -0.633
     - -0.513
   * - ``spi_miso`` change after its launching edge, earliest
     - 5.537
     - 3.124
     - 2.011
   * - ``spi_miso`` change after its launching edge, latest
     - 6.412
     - 3.855
     - 2.592
   * - ``spi_miso`` driven or released after ``spi_cs_n`` changes, earliest
     - 2.658
     - 1.497
     - 1.006
   * - ``spi_miso`` driven or released after ``spi_cs_n`` changes, latest
     - 5.394
     - 3.416
     - 2.451

A negative hold means that the input may change that long before the edge.
``spi_cs_n`` reaches the frame logic as its asynchronous reset, so its two
rows are the recovery and removal of that reset. Against the half-period
budgets every SPI slack is at least 17.088 ns for setup and 0.463 ns for
hold (run r18 d). At 20 MHz the master therefore has 43.6 ns after the
launching edge for the board and its own setup, and ``spi_miso`` stays valid
for 2.0 ns after the edge at which the master samples it. The master leaves
one ``spi_sclk`` period between raising one part's ``spi_cs_n`` and lowering
another's, as between two frames of one part. A driver lets go within
5.4 ns, so two parts never drive the line together.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Clock
     - Requirement
   * - ``core_clk``
     - 133 MHz from the board, into the north centre pad. It must stay
       faster than ``samp_clk``, because the sample FIFO relies on core
       cycles without a sample word to stay below full.
   * - ``samp_clk``
     - 100 MHz, forwarded by the front end with ``samp_d``. It also clocks
       the record bus.
   * - ``spi_sclk``
     - Up to 20 MHz, low while idle.

The timing constraints allow 3% of each period as setup uncertainty and
50 ps as hold uncertainty, which must cover the jitter of the clocks that
the board delivers.

Reset sequencing
----------------

Each reset acts on its own domain, is asserted asynchronously and needs no
clock while it is low. :doc:`interface`, section Resets, specifies what each
reset does and gives the minimum lengths below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Domain
   * - ``rst_n`` low
     - 4 ``core_clk`` periods (30 ns)
     - core, the register file, the record buffer, BIST and both halves of
       the SPI request handshake
   * - ``io_rst_n`` low
     - 4 ``samp_clk`` periods (40 ns)
     - input registers, the ``samp_clk`` halves of both FIFOs and the
       serializer
   * - ``spi_cs_n`` high
     - one ``spi_sclk`` period (50 ns at 20 MHz)
     - SPI frame logic and the ``spi_miso`` driver

Once released, ``rst_n`` or ``io_rst_n`` must not be asserted again until
both FIFOs are open, which takes at most 32 cycles of the slower running
clock after the release, unless the other reset is low at that time.

At power on, ``rst_n`` and ``io_rst_n`` are held low for at least their
minimum lengths and released in either order. The clocks need not run during
reset. After release, with ``core_clk`` and ``samp_clk`` running, the FIFOs
open on their own. The host then follows these steps:

1. Poll ``STATUS`` until ``sample_link_up`` and ``record_link_up`` are 1.
2. Read ``ID`` (0x7CF1).
3. Write the 16 ``DESKEW`` registers and ``GLITCH_PERIOD``.
4. Write ``CTRL`` with ``buffer_clear`` and ``capture_enable`` both set.

``io_rst_n`` alone ends a capture and sets ``STATUS.io_reset_stop``. It is
the reset to use when the front end restarts ``samp_clk``. The host reads
``DROPPED``, waits for both link bits and enables capture again, which
restarts the timestamp. ``rst_n`` alone returns every register to its reset
value, so the host programs the part again from step 1.

``samp_clk`` must run without a break during capture. If it stops, the
sample words stop and so does the timestamp, and nothing reports the gap.
Capture is therefore disabled before ``samp_clk`` is stopped, or
``io_rst_n`` is asserted while it is stopped. ``rec_clk`` stops with
``samp_clk``, and a record in progress goes on when the clock returns.

Memory BIST
-----------

The memory BIST runs March C- on the eight banks through their own BIST
ports, and is started and read over SPI. The host runs it as follows:

1. Write ``CTRL`` with ``capture_enable`` 0. A host that needs the records
   in the buffer drains them first, because the test discards them.
2. Write 1 to ``BIST_CTRL.start`` (address 0x05).
3. Read ``STATUS``. ``bist_refused`` set means that the start was refused,
   because capture was enabled or a test was running. ``bist_busy`` is set
   while the test runs.
4. Poll ``STATUS`` until ``bist_done`` is set. The test takes 2,567 core
   cycles from its start (19.3 us at 133 MHz), as the unit bench of the BIST
   controller measures.
5. Read ``STATUS.bist_pass`` and ``BIST_RESULT`` (address 0x06).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Meaning
   * - ``STATUS`` [3] ``bist_busy``
     - The test is running. No record is drained and records presented to
       the buffer are discarded.
   * - ``STATUS`` [4] ``bist_done``
     - The last accepted test has ended. Cleared by the next accepted start.
   * - ``STATUS`` [5] ``bist_pass``
     - ``bist_done`` is set and no bank failed.
   * - ``STATUS`` [6] ``bist_refused``
     - A start was refused since the last accepted one.
   * - ``BIST_RESULT`` [b], b = 0 to 7
     - A read of bank b returned a wrong word.

Bank b holds the records n with n mod 8 = b. At the end of the test the
buffer is empty. A test cut short by ``rst_n`` also leaves the buffer empty,
and its result bits return to 0 with the other registers. Writing
``capture_enable`` while the test runs is ignored.

Supplies and power
------------------

The core runs from VDD and VSS at 1.2 V (1.08 to 1.32 V over the corners),
and the pad ring from IOVDD and IOVSS at 3.3 V (3.0 to 3.6 V). Core supply
pads stand only on the north, west and east edges, and the south edge holds
two I/O supply pairs among the bus pads.

.. list-table:: Supply pads of run r18 d (edge and index as in :doc:`pinout`)
   :header-rows: 1
   :widths: 12 10 26 52

   * - Net
     - Pads
     - Cell
     - Places
   * - VDD
     - 5
     - ``sg13g2_IOPadVdd``
     - west 0, north 1, north 9, north 18, east 0
   * - VSS
     - 5
     - ``sg13g2_IOPadVss``
     - west 1, north 2, north 11, north 19, east 1
   * - IOVDD
     - 4
     - ``sg13g2_IOPadIOVdd``
     - south 34, south 46, north 5, north 15
   * - IOVSS
     - 4
     - ``sg13g2_IOPadIOVss``
     - south 0, south 35, north 6, north 14

Power is taken at the typical corner (1.2 V, 25 C, pad ring at 3.3 V) with
the activity of two bench runs on the final netlist of run r18 d.
``+test=virus`` is the power-virus load: every channel toggles at every
instant, every glitch comparator fires and the drain streams the whole
time, but the sample words stay constant. ``+test=virus_data`` is the
heavy-data load, in which the data path and the sample pads switch as well.

.. list-table:: Power at the two heavy loads, run r18 d (mW)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Load
     - Core and banks
     - Pads
     - Total
     - Source
   * - ``+test=virus``
     - 26.84
     - 35.22
     - 62.05
     - sign-off power run
   * - ``+test=virus``
     - 26.87
     - 35.2
     - 62.1
     - ``make ir-map``
   * - ``+test=virus_data``
     - 38.06
     - 60.3
     - 98.4
     - ``make ir-map``

The sign-off row and the figures of ``make ir-map`` are those of run r18 d
(run record Release 1.2 candidate: runs r18 a to d). The core and banks therefore draw about
22.4 mA from VDD at the virus load and 31.7 mA at the heavy-data load. The pads' output stages draw from IOVDD, and
``make ir-map`` counts only the pads' share on the core rails (0.48 mW at
the heavy-data load, :doc:`plan`, section Power grid). The banks' share (2.28 mW at the virus load)
rests on the typical view of the SRAM macro alone and is an estimate. The
static drop of the grid at these loads, with the IR maps of the first and
final grids, is given in :doc:`plan`, section Power grid. At the virus
power the sign-off's solution of run r18 d drops 1.540 mV on VDD and
1.646 mV on VSS (0.128% and 0.137% of 1.2 V), against the 1.6% that applies
there.

Scan test
---------

Full scan covers all 4,034 flops in five chains, each on one clock. With
``scan_en`` high the chains shift from ``scan_in[n]`` to ``scan_out[n]``,
every clock runs at 50 ns and every flop takes its data on the rising edge.
``scan_en`` enters at east 2.

.. list-table:: Scan chains of run r18 d
   :header-rows: 1
   :widths: 8 12 10 17 17 36

   * - Chain
     - Clock
     - Length
     - Input pad
     - Output pad
     - Reset synchronizer flops (position)
   * - 0
     - ``core_clk``
     - 1,191
     - ``scan_in[0]``, north 0
     - ``scan_out[0]``, north 12
     - none
   * - 1
     - ``core_clk``
     - 1,190
     - ``scan_in[1]``, north 3
     - ``scan_out[1]``, north 13
     - ``u_core_reset.sync_meta`` (191), ``u_core_reset.sync_q`` (192)
   * - 2
     - ``core_clk``
     - 1,190
     - ``scan_in[2]``, north 4
     - ``scan_out[2]``, north 16
     - none
   * - 3
     - ``samp_clk``
     - 403
     - ``scan_in[3]``, east 3
     - ``scan_out[3]``, north 17
     - ``u_samp_reset.sync_meta`` (88), ``u_samp_reset.sync_q`` (89)
   * - 4
     - ``spi_sclk``
     - 60
     - ``scan_in[4]``, east 4
     - ``scan_out[4]``, east 5
     - ``u_spi_reset.sync_meta`` (24), ``u_spi_reset.sync_q`` (25)

A position counts from ``scan_in``, with 0 for the first flop. In a load of
N shift cycles, the bit shifted in on cycle N - p (counting from 1) ends at
position p. The chains shift together, so a load takes 1,191 cycles
(59.6 us).

The tester holds ``rst_n`` and ``io_rst_n`` high and ``spi_cs_n`` low
through shift and capture, because ``spi_cs_n`` resets the SPI frame logic
directly.

Every scan load must put 1 in the six reset synchronizer flops of the
table, which belong to the core reset on ``core_clk``, the ``samp_clk``
domain reset and the SPI handshake reset on ``spi_sclk``. Their bypass ends
when ``scan_en`` falls for capture, so a loaded 0 would reset its domain
around the capture clock and destroy the pattern. Pattern generation must
therefore hold these flops at 1.

The shift constraints give ``scan_in`` and ``scan_out`` half the 50 ns period
each way, with 5 pF on ``scan_out``. The scan simulations of the final
netlist (``make scan-final``) change ``scan_in`` after the falling edge, read
``scan_out`` before the rising edge, and in capture lower ``scan_en`` while
every clock is low and then give each domain one rising edge in turn. In run
r18 d they passed shift 25 of 25, capture 16 of 16 and capture with reset
32 of 32.

Timing views
------------

The hand-off holds a Liberty view of the chip for each corner, written by
OpenROAD's ``write_timing_model`` from the final layout with the sign-off's
parasitics, in a session that loads that corner alone. A view models the
pins only, under the ``func`` constraints.

The setup and hold checks of the inputs (``samp_d``, ``spi_mosi``,
``spi_cs_n`` and ``scan_in``) carry the sign-off's on-chip variation: cell
and net delays are taken 5% late on the data path and 5% early on the clock
path for setup, and the reverse for hold. The registers' own setup and hold
times are not derated, and clock uncertainty is not included, so the checks
equal the figures of the sample bus and SPI tables above. The
clock-to-output and pin-to-pin arcs are written without derates, so that the
user's own derates act on them.

A view cannot hold a timing exception. A user of the views adds the bound on
the ``spi_miso`` pad enable, which the constraints state at the pad's enable
pin:

.. code-block:: tcl

   set_max_delay 100.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

It is two SPI periods at 20 MHz, counted from the launching edge. Without it
a view times the path within one ``spi_sclk`` period and reads -6.9 ns at the
slow corner, against +43.1 ns on the layout (run r18 d, as in runs r13 b
and r17 a). The view has one arc
from ``spi_cs_n`` to ``spi_miso``, the delay at which the pad starts to drive
the line. The release after ``spi_cs_n`` rises is not in it, and the SPI
table above gives both edges from the layout. The bounds on ``rst_n`` and
``io_rst_n`` ignore the clock latency, which the view's reset checks include,
so a view reads those paths up to 1.5 ns optimistic at the slow corner.

Figures
-------

Every figure in these notes that comes from the layout is copied from the
tables that ``make integration-figures`` writes into
``integration/figures.txt`` of the build area. The target times the final
database in the ``func`` mode with the chip's constraints and the sign-off's
own parasitics, one corner loaded in each session, and reads the pad ring,
the scan chain list, the sign-off's power and IR results and the output of
``make ir-map``. It runs no flow stage, so it can be given the outputs of
another run on the command line, for example::

   make integration-figures FIGURES_ODB=DIR/final.odb FIGURES_SIGNOFF=SIGNOFF \
     FIGURES_SPEF_DIR=SIGNOFF/parasitics FIGURES_CHAINS=DIR/scan_chains.txt \
     FIGURES_IR_MAP=IR/summary.txt FIGURES_RUN="r18 d"

where ``SIGNOFF`` is the output folder of a whole ``signoff run`` on that
database and ``IR`` that of ``make ir-map``. Without them the target reads
the final database and the sign-off output of the build area. With
``LAYOUT=antenna`` it reads the antenna ECO's database and sign-off output
instead, as for the figures above.
