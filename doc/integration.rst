Integration
===========

Four Baluster-TCF parts serve the 64 channels of one instrument. They sit
behind the comparator front end, which drives each part's sample bus and
``samp_clk``, and ahead of the acquisition FPGA, which receives each part's
record bus. The parts sit on one SPI bus. The port timing and behaviour
referred to below are specified in :doc:`interface`.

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
The chip launches each bit on the rising edge before and has half the
period for it, which leaves the other half for the board and the master's
setup. The master raises ``spi_cs_n`` after the 32nd rising edge while
``spi_sclk`` is low, and keeps it high for at least one ``spi_sclk`` period
between frames.

Record bus
----------

Each part has its own record bus of ``rec_d[7:0]``, ``rec_valid`` and
``rec_clk``, with output pads for 10 pF. The FPGA samples ``rec_d`` and
``rec_valid`` on the rising edge of ``rec_clk`` that follows the edge that
launched them. The board must keep the skew between ``rec_clk`` and the data
lines small against the output budget.

The FPGA frames records by counting valid bytes. Eight consecutive valid
bytes are one record, low byte first. ``rec_valid`` falls only after the
eighth byte of a record in normal operation. When a run of valid bytes ends
at a count that is not a multiple of eight, ``io_rst_n`` has cut the last
record, and the FPGA discards the bytes after the last multiple of eight. It
also clears its byte count whenever it asserts ``io_rst_n`` itself.

The timestamp is 32 bits and wraps every 2\ :sup:`32` instants. The FPGA
extends it by counting wraps, which it sees as a timestamp lower than the one
before. A wrap is missed only when no channel changes for a whole wrap
period.

The timestamps of the four parts start at their own enables, and the
instant that each part counts as 0 depends on the clock phase at its enable.
The four origins therefore differ by an unknown whole number of words in
every capture. An instrument that compares channels across parts must
measure that offset in each capture, for example from an edge that the front
end applies to one channel of every part at the same instant.

When records arrive faster than the drain sends them, the buffer overwrites
the oldest ones and ``OVERRUN`` counts them. ``DROPPED`` counts records lost
to an ``io_rst_n``.

Reset sequencing
----------------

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

The timing constraints allow 3% of each period as setup uncertainty, which
must cover the jitter of the clocks that the board delivers.

Scan test
---------

Scan shift runs with ``scan_en`` high and every clock at 50 ns. The tester
holds ``rst_n`` and ``io_rst_n`` high and ``spi_cs_n`` low through shift and
capture, because ``spi_cs_n`` resets the SPI frame logic directly.

Every scan load must put 1 in every flop of the three reset synchronizers
(the core reset on ``core_clk``, the ``samp_clk`` domain reset and the SPI
handshake reset on ``spi_sclk``). The synchronizers are in the chains and
their bypass ends when ``scan_en`` falls for capture, so a loaded 0 would
reset its domain around the capture clock and destroy the pattern. Patterns
are generated with these flops constrained to 1.
