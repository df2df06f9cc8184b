Interface
=========

Baluster-TCF receives 16 channels as a 32-bit sample word every 10 ns and
sends 64-bit records on an 8-bit bus. Both buses carry a forwarded clock. An
SPI slave gives access to the registers of :doc:`registers`. Every behaviour
below is seen at the pads of ``tcf_chip``. An instant is 5 ns, and each
sample word carries two instants of every channel. :doc:`pinout` gives the
pad of every signal.

Signals
-------

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 14 52

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``samp_d``
     - 32
     - in
     - ``samp_clk``
     - sample word, two bits per channel
   * - ``samp_clk``
     - 1
     - in
     -
     - forwarded sample clock, 100 MHz
   * - ``rec_d``
     - 8
     - out
     - ``rec_clk``
     - record bytes
   * - ``rec_valid``
     - 1
     - out
     - ``rec_clk``
     - high for each byte of a record
   * - ``rec_clk``
     - 1
     - out
     -
     - forwarded record clock, ``samp_clk`` passed through
   * - ``spi_sclk``
     - 1
     - in
     -
     - SPI clock, up to 20 MHz, low while idle
   * - ``spi_cs_n``
     - 1
     - in
     - ``spi_sclk``
     - frame select, active low
   * - ``spi_mosi``
     - 1
     - in
     - ``spi_sclk``
     - command and write data
   * - ``spi_miso``
     - 1
     - out, three-state
     - ``spi_sclk``
     - read data, driven only while ``spi_cs_n`` is low
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``io_rst_n``
     - 1
     - in
     - asynchronous
     - ``samp_clk`` domain reset, active low
   * - ``scan_en``
     - 1
     - in
     -
     - low in operation, high during scan shift
   * - ``scan_in``
     - 5
     - in
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - 5
     - out
     - per chain
     - scan chain outputs, no function in operation

Sample bus
----------

Bit ``samp_d[2c]`` is channel c at the earlier instant of the word and
``samp_d[2c+1]`` is channel c at the later instant, 5 ns after it. Every
rising edge of ``samp_clk`` ends one word. There is no valid signal, so the
bus carries a word in every cycle.

The source launches word k on rising edge k of ``samp_clk``. At the pins the
word must be stable from 4.5 ns after edge k until 1.5 ns after edge k + 1,
and the chip captures it on edge k + 1.

The chip takes every word while the sample FIFO is open. The core reads
every word, whether capture is enabled or not, so the FIFO never fills while
``core_clk`` runs faster than ``samp_clk``.

Capture
-------

Capture is started by writing 1 to ``CTRL.capture_enable`` while it is 0. The
enable takes effect in the core cycle in which the write is served. In that
cycle the 16 deskew delays and the glitch period are copied from their
registers into shadow registers, the timestamp restarts and
``STATUS.io_reset_stop`` is cleared. Until the next enable the data path uses
only the shadow copies. A write to ``DESKEW`` or ``GLITCH_PERIOD`` during
capture changes the register, which reads back the new value, and takes
effect at the next enable.

The timestamp counts instants from the first instant that reaches the deskew
stage after the enable takes effect. That instant is the earlier instant of
the first word popped from the sample FIFO in or after the enable's cycle,
and it has timestamp 0. Which sample word that is depends on the phase
between the asynchronous clocks. The path from the pads to the pop is one
``samp_clk`` cycle from the input register to the FIFO write, then two or
three ``core_clk`` edges (15 to 22.5 ns) in the two-flop write pointer
synchronizer and the pointer copy register. The word is popped in the cycle
that starts then and registered once more before the deskew stage. Words are
10 ns apart, so the first counted word was registered at the pads 22.5 to
40 ns before the start of the core cycle in which the enable takes effect.
It is one of the words registered by the third or fourth ``samp_clk`` edge
before that cycle, and the host cannot choose which.

Instant 0 is the reference for every channel. No record is written for it,
and its states are the previous states against which instant 1 is compared.
The run that holds instant 0 began before the enable, so its end is never
flagged as a glitch. From instant 1 on, every instant at which at least one
channel differs from the instant before gives one record. The timestamp
rises by two per word and wraps modulo 2\ :sup:`32` (every 21.47 s).

Capture stops when ``CTRL.capture_enable`` is written 0 or when the core
sees ``io_rst_n`` (see `Resets`_). Words that entered the deskew stage while
capture was enabled still give their records. The buffer keeps its records
and the drain goes on.

The deskew history shifts with every popped word, whether capture is enabled
or not, so at the enable it already holds the instants that the new delays
select. After reset, and after the sample link reopens, the history needs
ceil((``DESKEW_DEPTH`` + 1) / 2) words to refill. Capture must be enabled only
while ``STATUS.sample_link_up`` is 1 and once that time has passed. A host
that reads ``STATUS.sample_link_up`` as 1 before the frame that sets the
enable meets this rule by the length of that frame. An enable given while
the link is closed is accepted, but the records of the first
``DESKEW_DEPTH`` instants after the link opens are then not defined.

Deskew
~~~~~~

Each channel has a delay d in instants, from 0 to ``DESKEW_DEPTH`` - 1.
``DESKEW_DEPTH`` is fixed at synthesis at 48 (24 to 48 accepted). The
state of a channel with delay d at timestamp t is its input d instants
earlier than the input of an undelayed channel at t. A
write to ``DESKEW`` c of a 16-bit value above ``DESKEW_DEPTH`` - 1 stores
``DESKEW_DEPTH`` - 1, so writing 0xFFFF and reading back gives
``DESKEW_DEPTH`` - 1. The pipeline depth is the same on every channel. An
edge at one instant on every channel with equal delays therefore gives one
record.

Glitch flags
~~~~~~~~~~~~

A run of channel c is the sequence of instants between two changes of the
channel. Its length L is the number of instants from the change that began
it to the instant before the change that ends it, so a pulse of L instants
has length L. When a run ends, its end is flagged if L is less than the
glitch period P and the run began at a change at instant 1 or later. The flag
is bit c of the glitch flags in the record of the instant that ends the run,
so a flagged channel always changes in that record. Runs of both levels are
measured. With P = 0 or P = 1 no run is flagged. Run lengths saturate at
65,535 instants, which is never flagged.

Records
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Content
   * - 63:48
     - states
     - bit 48 + c is channel c at the record's instant, after deskew
   * - 47:32
     - glitch flags
     - bit 32 + c is set when a run of channel c shorter than the glitch
       period ends at this instant
   * - 31:0
     - timestamp
     - instants since the reference instant, even for the earlier instant of
       a word and odd for the later

A word gives 0, 1 or 2 records. When it gives two, the earlier instant's
record is written and sent first. Within one capture, records leave the
chip in the order of their timestamps.

Record buffer
-------------

The buffer holds 2,048 records in eight single-port banks of 256. Record n
is written to bank n mod 8 at address (n div 8) mod 256, where n counts every
record written since ``rst_n``. The two records of one cycle therefore land
in different banks, and a bank is written at most once in four cycles.
Writes never stall.

When the buffer holds 2,048 records, each new record overwrites the oldest
unread one, the read pointer moves past it and ``OVERRUN`` counts it. A
record that was read before it was overwritten is sent and not counted.
Since the last reset or buffer clear, and modulo 2\ :sup:`32`, ``RECORDS``
equals the records read plus ``OVERRUN`` plus ``FILL``. ``STATUS.empty`` is
set when ``FILL`` is 0 and ``STATUS.full`` when it is 2,048.

Drain read
~~~~~~~~~~

In every core cycle the oldest record is selected again. It is read in that
cycle only if all of these hold:

- ``FILL`` is above 0 after the cycle's writes and overwrites,
- the record's bank is not written in the cycle,
- the record FIFO was open in the cycle before and has room for the record,
  counting the reads already in flight (the drain's credit is a register),
- BIST is not busy,
- no buffer clear is served in the cycle.

A read never holds an address across cycles. The oldest record is chosen
after the cycle's overwrites. In a full buffer a write lands on the oldest
record's slot, so the overwrite first moves the oldest record on by one or
two, and the new oldest record lies in a bank that the cycle does not write.
A read can then go in the same cycle. A read is held back only when the
oldest record's bank is written by that cycle's records, which happens when
``FILL`` is 0 or 7 modulo 8 below full. Records therefore leave in the order
written, none is sent twice, and none is dropped from the buffer without
being counted in ``OVERRUN``. A read reaches the record FIFO four core
cycles after it issues.

Record bus
----------

Each record is sent as eight bytes on eight consecutive ``rec_clk`` cycles,
low byte first. Byte i carries record bits 8i + 7 to 8i, and ``rec_valid``
is high with every byte. While records wait they follow each other without a
gap, one record per eight ``rec_clk`` cycles. ``rec_valid`` is low when no
record is being sent, and ``rec_d`` carries no information then. In
operation ``rec_valid`` falls only after the eighth byte of a record. The one
exception is ``io_rst_n``, which cuts the record being sent.

``rec_clk`` is ``samp_clk`` forwarded with the same phase as the edge that
launches ``rec_d`` and ``rec_valid``. The receiver samples each byte on the
next rising edge of ``rec_clk``. At the pins, into 10 pF, the outputs are
stable from 4.0 ns before that edge until the edge (zero hold at the
receiver).

SPI
---

The SPI port is a mode 0 slave (``spi_sclk`` low while idle, data sampled on
the rising edge), most significant bit first. A frame is the time that
``spi_cs_n`` is low and holds 32 rising edges of ``spi_sclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Frame bits
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - R/W, 1 for read, 0 for write
     - 0
   * - 2 to 8
     - address[6:0]
     - 0
   * - 9 to 16
     - turnaround byte, ignored
     - 0
   * - 17 to 32
     - write data[15:0], ignored on a read
     - read data[15:0] on a read, 0 on a write

Frame bit k of ``spi_mosi`` is sampled on rising edge k. Frame bit k of
``spi_miso`` is launched on rising edge k - 1, or when ``spi_cs_n`` falls for
bit 1, and the master samples it on rising edge k. Read data bit 15 is
therefore launched on edge 16 and sampled on edge 17. A standard mode 0
master samples on these same edges.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Timing at the pins, against the rising edge of ``spi_sclk``
     - Min
     - Max
   * - ``spi_sclk`` frequency
     -
     - 20 MHz
   * - ``spi_sclk`` high time
     - 20 ns
     -
   * - ``spi_mosi`` change after a rising edge
     - 0 ns
     - half the period
   * - ``spi_cs_n`` fall before rising edge 1
     - half the period
     -
   * - ``spi_cs_n`` rise after the falling edge that follows the frame's last
       rising edge
     - 0 ns
     -
   * - ``spi_miso`` change after its launching edge
     - 0 ns
     - half the period
   * - ``spi_cs_n`` high between frames
     - one period
     -

``spi_cs_n`` changes only while ``spi_sclk`` is low. ``spi_miso`` is driven
only while ``spi_cs_n`` is low and is high-impedance while it is high, so
several parts can share one MISO line.

Requests
~~~~~~~~

A read request is raised at edge 8, when the address is complete. The core
serves it and returns the register's value across the clock crossing. At
edge 16 the value is loaded into the shift register if the acknowledge has
arrived, and 0x0000 is sent otherwise. At 20 MHz the crossing takes a small
part of the eight periods between edges 8 and 16. The value read is the
register's content in the core cycle in which the request is served.

A write request is raised at edge 32, with the address and data held.

A request is served in the ``core_clk`` cycle that begins on the third or
fourth ``core_clk`` edge after the ``spi_sclk`` edge that raises it (edge 8
for a read, edge 32 for a write). Behind the clock trees the request reaches
the core's synchronizer ahead of a ``core_clk`` edge that left the pins with
it, so a ``core_clk`` edge up to 1 ns before the ``spi_sclk`` edge can count
as the first. A write is served whether or not ``spi_cs_n`` has risen,
because the rise of ``spi_cs_n`` resets only the frame logic (bit counter,
shift register and MISO register), never the request handshake.

A frame with fewer than 32 rising edges is an abort. A read raised at edge 8
still completes, with the side effects of the read. A write is raised only
at edge 32, so an aborted write does nothing. Rising edges after the 32nd do
nothing. Requests reach the core one at a
time, and each is served before the next frame can raise another.

Unmapped addresses read 0 and ignore writes. Writes to read-only registers
are ignored.

Counters
~~~~~~~~

``OVERRUN`` and ``RECORDS`` are 32-bit counters that wrap. Reading the low
half (``OVERRUN_LO``, ``RECORDS_LO``) copies all 32 bits of that counter
into its own holding register in the cycle in which the request is served,
and returns the low 16 bits. Reading the high half returns bits 31:16 of the
holding register. A count read low half first is therefore never torn across
a carry. The holding registers are reset to 0 by ``rst_n`` and change only
on a low-half read. ``DROPPED`` is a 16-bit count that saturates at 0xFFFF.

Buffer clear
~~~~~~~~~~~~

Writing 1 to ``CTRL.buffer_clear`` clears the buffer in the core cycle in
which the write is served. The read pointer moves to the write pointer after
that cycle's writes, so the records of that cycle are discarded and not
counted. ``FILL``, ``OVERRUN``, ``RECORDS`` and ``DROPPED`` read 0
afterwards. Records already read from the buffer (in flight, in the record
FIFO or in the serializer) are still sent. The bit reads 0.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL.start`` starts the test if capture is disabled and
no test is running. Otherwise the start is refused and
``STATUS.bist_refused`` is set, which stays set until the next accepted
start. An accepted start clears ``STATUS.bist_refused`` and
``STATUS.bist_done`` and sets ``STATUS.bist_busy``.

The test is March C- on all eight banks in parallel, with all-0 and all-1
words:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
That is 10 operations on each of the 256 addresses, so the test takes at
least 2,560 core cycles. The banks are reached through their BIST ports.
The functional and BIST ports of each macro are idle in the cycle before and
the cycle after every change of ``A_BIST_EN``. While the test runs no drain
read is issued and records presented to the buffer are discarded, so no BIST
data appears on ``rec_d``.

At the end the buffer is cleared as by ``CTRL.buffer_clear``,
``STATUS.bist_busy`` falls and ``STATUS.bist_done`` is set. Bit b of
``BIST_RESULT`` is 1 if any read of bank b returned a wrong word, and
``STATUS.bist_pass`` is 1 when the test is done and no bank failed. Records
that were waiting when the test started are discarded and not counted, so a
host that needs them drains the buffer first. A test cut short by ``rst_n``
also leaves the buffer empty.

Rules where requests meet
-------------------------

Register requests arrive one at a time through the SPI, so two register
accesses never meet. Every other meeting of requests on one address or
resource has the outcome below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - drain read and a write to the same bank in one cycle
     - The write goes. No read is issued in that cycle, and the oldest record
       is selected again in the next one.
   * - record write into a full buffer and a drain read
     - The overwrite is applied first, and the read considers the oldest
       record that remains. A record that was read is never counted as
       overrun.
   * - two records in one cycle
     - They go to different banks, the earlier instant first.
   * - buffer clear and a record write in one cycle
     - The record is discarded and not counted.
   * - buffer clear and a drain read in one cycle
     - No read is issued in that cycle.
   * - buffer clear and records already read
     - The records already read are sent.
   * - register write and a counter update
     - The counters cannot be written. A buffer clear sets them to 0 and
       wins over that cycle's increments.
   * - low-half counter read and a counter update
     - The holding register takes the counter's value in the cycle in which
       the request is served. Which cycle that is, within the crossing of
       the request, is free.
   * - ``capture_enable`` written 1 while it is 1
     - Nothing happens. The timestamp goes on and the shadow registers keep
       their values.
   * - ``capture_enable`` 0 to 1 and ``buffer_clear`` in one write
     - Both take effect in the same cycle. The buffer is empty and the
       counters are 0 when the first record of the new capture arrives.
   * - ``DESKEW`` or ``GLITCH_PERIOD`` written during capture
     - The register changes. The shadow copy changes at the next enable.
   * - BIST start while capture is enabled
     - Refused, ``STATUS.bist_refused`` set.
   * - BIST start while BIST is busy
     - Refused, ``STATUS.bist_refused`` set. The running test goes on.
   * - ``capture_enable`` written 1 while BIST is busy
     - Ignored. ``CTRL.capture_enable`` and ``STATUS.capture_enable`` stay
       0. A ``buffer_clear`` in the same write still takes effect.
   * - buffer clear while BIST is busy
     - Takes effect. The buffer is cleared again at the end of the test.
   * - BIST and the drain
     - No drain read is issued while BIST is busy.
   * - BIST start with records waiting
     - Accepted. The records are discarded at the end of the test and not
       counted.
   * - ``io_rst_n`` during BIST
     - The test goes on. Capture is already disabled, so
       ``STATUS.io_reset_stop`` is not set.
   * - ``io_rst_n`` during capture, or in the cycle of an enable
     - ``CTRL.capture_enable`` is cleared and ``STATUS.io_reset_stop`` is
       set.
   * - ``capture_enable`` written 0 with words in the pipeline
     - Words that entered the deskew stage while capture was enabled still
       give their records.

Resets
------

Each reset acts on its own domain. Assertion is asynchronous and needs no
clock. The release of ``rst_n`` and ``io_rst_n`` is synchronized and takes two
edges of the domain's own clock. The halves of each FIFO are cleared only by
their own domain's reset. A half that sees its partner's reset through a
synchronizer flushes itself, and both halves reopen after a two-way
acknowledge, which needs both clocks running. ``STATUS.sample_link_up`` and
``STATUS.record_link_up`` show the two FIFOs open.

Once released, ``rst_n`` or ``io_rst_n`` must not be asserted again until both
FIFOs are open, which takes at most 32 cycles of the slower running clock
after the release, unless the other reset is low at that time. A reset that
falls and rises again before the partner half has seen the previous release
can make the partner reopen on a stale acknowledge, and the FIFO can then
count words that were never written.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n`` low
     - 4 ``core_clk`` periods (30 ns)
     - The whole core domain returns to its reset values. Capture is off,
       every register field that is stored returns to 0, the buffer is empty,
       the counters are 0 and a running BIST is aborted. Both halves of the
       SPI request handshake are reset. The ``samp_clk`` halves of both FIFOs
       flush when they see the core half reset. Sample words are discarded
       until the sample FIFO reopens. The record in the serializer is
       finished. The ``samp_clk`` half of the record FIFO closes two to four
       ``samp_clk`` edges after ``rst_n`` falls, and the serializer can
       start one more record from it until then. The other records in the
       record FIFO are lost with the rest of the core state and are not
       counted, since ``DROPPED`` is reset too. An SPI frame that lies wholly
       within ``rst_n`` low does nothing, so a read returns 0x0000 and a
       write is lost.
   * - ``io_rst_n`` low
     - 4 ``samp_clk`` periods (40 ns)
     - The input registers, the ``samp_clk`` halves of both FIFOs and the
       serializer are reset. ``rec_valid`` falls at once and the record being
       sent is cut. The core sees the flush through its synchronizers. If
       capture is enabled it clears ``CTRL.capture_enable`` and sets
       ``STATUS.io_reset_stop``. Records held in the record FIFO, and reads
       in flight towards it, are counted in ``DROPPED``. The count is
       complete ten ``core_clk`` cycles after ``io_rst_n`` falls, so a
       buffer clear served within that time can be followed by counts of
       this reset. The record being cut is counted as well only when the
       serializer took it within the read pointer's crossing delay before
       the reset, so ``DROPPED`` may include it or not. The buffer keeps its
       records, and the drain goes on with the oldest unread record when the
       record FIFO reopens. All other registers keep their values.
   * - ``spi_cs_n`` high
     - one ``spi_sclk`` period
     - The SPI frame logic is reset and ``spi_miso`` is not driven. The
       request handshake is not reset, so a request already raised
       completes.

No port accepts a transfer while the logic behind it is in reset. Sample
words are discarded until the sample FIFO is open. An SPI frame that lies
wholly within ``rst_n`` low does nothing. No record is sent from a closed
record FIFO, so ``rec_valid`` stays low while ``io_rst_n`` is low and until
the record FIFO reopens. After either reset ends, sample words are taken
again from the first ``samp_clk`` edge at which the sample FIFO is open, and
the drain sends again as soon as the record FIFO is open.

After ``rst_n`` rises the core leaves reset on the second ``core_clk`` edge.
The SPI half of the handshake is released within the first two ``spi_sclk``
edges of the next frame, before any request can be raised, so the first
frame that begins after ``rst_n`` has risen is served normally. A frame
during which ``rst_n`` falls or rises has an open outcome within these
limits: a write takes effect once or not at all, and a read returns a value
whose set bits are a subset of the register's (0x0000 and the value itself
among them).

``STATUS.io_reset_stop`` is set when the core half of the sample FIFO starts
to flush for a ``samp_clk`` domain reset while capture is enabled, or in the
cycle in which an enable is served. A ``samp_clk`` domain reset while capture
is disabled leaves the bit unchanged, so it reads 0 after a reset of both
domains together. It is cleared by the next enable.

A half whose partner's clock is stopped stays closed. When ``samp_clk``
stops during ``rst_n``, the core half of each FIFO stays closed until
``samp_clk`` runs again, and no word or record crosses in the meantime.

Scan
----

``scan_en`` must be low in operation. While it is high every clock gate is
open, each reset synchronizer passes its pad reset straight through and the
chains shift from ``scan_in[n]`` to ``scan_out[n]``. The chains, their clocks
and the test rules are given in :doc:`plan` and :doc:`integration`.
