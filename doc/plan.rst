Plan
====

Baluster-TCF is a 16-channel timing-capture chip for a benchtop logic
analyzer, built in IHP SG13G2. Each channel is sampled at 200 MS/s from an
external comparator front end. The chip removes each channel's calibrated
skew, flags pulses narrower than a programmed period and stores a 64-bit
record for every 5 ns instant at which some channel changes. Up to 2,048
records wait in eight SRAM banks and leave on an 8-bit source-synchronous bus
to the acquisition FPGA. An SPI port reaches the registers and starts the
memory BIST. Four parts serve the 64 channels of one instrument.

The chip is implemented flat as one level, ``tcf_chip``, which holds the
79-pad ring and the core module ``tcf_core``. Its planned size is about
15,000 standard cells and eight SRAM macros. The first estimate of 29,000
cells was corrected after the first synthesis (run r01), which gave about
14,000 logic cells at ``DESKEW_DEPTH`` 48, the top of its accepted range. The
cell ceiling of 30,000 is twice the corrected size, since synthesis settings
alone move the count by half. What is seen at the pads and
registers is specified in :doc:`interface`, :doc:`registers` and
:doc:`pinout`.

Data path
---------

A sample word carries two instants of every channel, 5 ns apart. The core
takes one word per core cycle whenever one is waiting, which is about three
cycles in four, and passes it through a pipeline of fixed depth.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - Stage
     - Clock
     - Unit
     - Work
   * - capture
     - samp_clk
     - ``tcf_capture``
     - Registers the 32 sample pads at the pad row and writes the word into
       the sample FIFO (32 bits, 8 words).
   * - pop
     - core_clk
     - ``tcf_async_fifo``
     - Reads every word as soon as it is visible to the core, whether
       capture is enabled or not.
   * - deskew
     - core_clk
     - ``tcf_deskew``
     - Shifts both instants of each channel into a history of
       ``DESKEW_DEPTH`` + 1 flops and selects two outputs at the channel's
       delay. Two cycles of latency on every channel.
   * - glitch
     - core_clk
     - ``tcf_glitch``
     - Updates each channel's run-length counter for both instants and
       compares every ended run with the glitch period. One cycle.
   * - compress
     - core_clk
     - ``tcf_compressor``
     - Registers all lanes once, finds the changed instants (0, 1 or 2 per
       word), attaches the 32-bit timestamp and forms the records.
   * - write
     - core_clk
     - ``tcf_record_buffer``
     - Writes up to two records per cycle into two different banks.
   * - drain read
     - core_clk
     - ``tcf_record_buffer``, ``tcf_drain``
     - Reads the oldest record in a cycle in which its bank is free and
       pushes it into the record FIFO (64 bits, 4 words).
   * - output
     - samp_clk
     - ``tcf_drain``
     - Sends each record as eight bytes on ``rec_d`` with ``rec_valid``,
       one record per eight clocks while records wait.

The run-length update with its window compare, the timestamp increment and
the write pointer update each close in one core cycle, because every word
depends on the one before it. The other stages may be pipelined further, but
the depth is fixed in the RTL and is equal on all 16 lanes, together with the
word valid and the timestamp. Placement may move a pipeline register but
never adds one to some lanes only, because that would shift those channels by
whole instants. The compressor's input register is the stage that carries
the lanes from the channel slices (up to 1.4 mm away) to the centre.

At two records per word the compressor produces 200 million records a
second, and the drain takes 12.5 million. The buffer absorbs bursts and
overwrites its oldest records when it is full.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 13 27 13 13 34

   * - Clock
     - Source
     - Period in func, bist
     - Setup uncertainty
     - Registers
   * - ``core_clk``
     - input pad, north edge centre
     - 7.5 ns
     - 0.225 ns
     - FIFO read sides, deskew, glitch, compressor, record buffer, drain
       read, registers, BIST
   * - ``samp_clk``
     - input pad, south edge, centre of the sample group
     - 10 ns
     - 0.3 ns
     - input capture, sample FIFO write side, record FIFO read side,
       serializer, record output registers
   * - ``rec_clk``
     - generated on its output pad from ``samp_clk``
     - 10 ns
     - 0.3 ns
     - none on chip. It is forwarded with ``rec_d`` and ``rec_valid``.
   * - ``spi_sclk``
     - input pad, west edge
     - 50 ns
     - 1.5 ns
     - SPI frame logic and the SPI half of the request handshake

The three source clocks are asynchronous to each other. Setup uncertainty is
3% of the period and hold uncertainty is 50 ps on every clock. The
constraints name these four clocks in every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - Mode
     - scan_en
     - Clocks
     - Notes
   * - ``func``
     - 0
     - periods above
     - BIST idle, SRAMs on their functional ports
   * - ``shift``
     - 1
     - every clock at 50 ns, 1.5 ns setup uncertainty
     - clock gates opened by their test input, reset synchronizers bypassed
   * - ``bist``
     - 0
     - periods above
     - BIST active by case analysis, SRAMs on their BIST ports

Crossings
~~~~~~~~~

Every signal between clock domains passes through one of the crossings
below. Each one has its own reset region, described in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 25 22 53

   * - Crossing
     - Direction
     - Structure
   * - sample FIFO
     - samp_clk to core_clk
     - ``tcf_async_fifo``, 32 bits by 8 words, Gray pointers through
       ``tcf_sync`` and a pointer copy register
   * - record FIFO
     - core_clk to samp_clk
     - ``tcf_async_fifo``, 64 bits by 4 words
   * - FIFO reset request and acknowledge
     - both ways
     - one pend and one acknowledge flag per half, through ``tcf_sync``
   * - SPI request
     - spi_sclk to core_clk
     - request toggle through ``tcf_sync``, with the write bit, address and
       write data held until the acknowledge
   * - SPI acknowledge
     - core_clk to spi_sclk
     - acknowledge toggle through ``tcf_sync``, with the read data held
   * - SPI handshake reset
     - core reset to spi_sclk
     - ``rst_n`` released on ``spi_sclk`` by ``tcf_reset_sync``

The constraints give the Gray pointer buses and the held handshake data a
maximum data-path delay of one period of the receiving clock, so that no
crossing is left unconstrained.

Reset assertion at the partner synchronizers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each FIFO half is cleared by its own domain's reset while the partner half
runs. The assertion sets the half's pend flag and clears its Gray pointer
through the flops' preset and clear arcs. The partner takes the flag through
its two-flop flag synchronizer, and the pointer through its two-flop pointer
synchronizer and the pointer copy register, one register more. A pointer bit
that reaches its synchronizer just before partner edge E1 can be taken at
E1 and reach the copy register at E3. The flag then has to be taken by
edge E2 at the latest, so that the partner closes at E3, in the same edge at
which the copy takes the partly cleared pointer, and never counts from it.
With t\ :sub:`flag` the latest arrival of the assertion at the flag
synchronizer and t\ :sub:`pointer` the earliest at one bit of the pointer
synchronizer, each less the partner clock's arrival at its own flop, every
bit must meet

.. math::

   t_\mathrm{flag} - t_\mathrm{pointer} \le 0.97\,T - t_\mathrm{setup} - t_\mathrm{hold}

where T is the partner's period, 0.03 T its setup uncertainty,
t\ :sub:`setup` the flag flop's setup time and t\ :sub:`hold` the pointer
flop's hold time, taken from the timed paths at each corner.

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - Half that is reset
     - Reset
     - Partner clock, T
     - Flag and pointer
   * - sample FIFO, write half
     - ``io_rst_n``
     - ``core_clk``, 7.5 ns
     - ``write_pend``, ``write_pointer_gray``
   * - sample FIFO, read half
     - ``rst_n``
     - ``samp_clk``, 10 ns
     - ``read_pend``, ``read_pointer_gray``
   * - record FIFO, write half
     - ``rst_n``
     - ``samp_clk``, 10 ns
     - ``write_pend``, ``write_pointer_gray``
   * - record FIFO, read half
     - ``io_rst_n``
     - ``core_clk``, 7.5 ns
     - ``read_pend``, ``read_pointer_gray``

The mode constraints leave the preset and clear arcs untimed, as the
sign-off does. ``make check-reset-spread`` times the fall of each reset pad
through them at the slow, typical and fast corners on the sign-off's own
parasitics of the released layout, with the on-chip variation of the mode
constraints (constraints/tcf_chip_reset.sdc). It fails when a bit is over
the bound or a path is not found, and ``make signoff`` runs it with the
other own checks.

No other flop that one domain's reset clears is read by a synchronizer of a
domain that keeps running. The acknowledge flags of each FIFO half are 0
whenever both halves are open, so a reset does not change them. Both halves
of the SPI request handshake are cleared by ``rst_n``, so neither runs while
the other is cleared, and a frame across ``rst_n`` has the open outcome that
:doc:`interface` gives.

Floorplan
---------

The die is 4,435.00 um wide and 1,319.22 um high, 5,850,741 um\ :sup:`2`.
The width is set by the south pad row and the height by 52% utilization,
both derived under `Sizes and margins`_, and the outline is fixed at RTL
freeze. The pad ring holds
79 pads of 80 by 180 um with ``sg13g2_Corner`` cells and pad fillers. The
south edge carries the sample bus, the record bus, both forwarded clocks,
``rec_valid`` and four I/O supply pads, in the order of the previous part,
because the board, front end and FPGA carry over. Core supply pads stand only
on the north, east and west edges. :doc:`pinout` lists every pad.

The core box runs from (370.08, 370.44) to (4,064.64, 948.78) um, so it is
3,694.56 by 578.34 um (2,136,712 um\ :sup:`2`). It starts about 370 um
inside each die edge, which is the 140 um bond pad and seal ring offset, the
180 um pad depth and 50 um for the core ring and its clearance.

SRAM band
~~~~~~~~~

The eight macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 by 118.78 um)
form a band along the north side of the core in two rows of four that face
each other. The upper row is placed R0, so its pins are on its lower edge.
The lower row is placed MX, so its pins are on its upper edge. The channel of
130 um between the facing edges holds the bank input registers, write
steering, hold delay cells, read registers and BIST compare of each facing
pair. The record buffer control and the BIST controller sit at the centre of
the channel. Each bank's BIST compare ends in a register of its own beside
the bank's read register, and the controller's fail flag takes it a cycle
later, so one wire a bank crosses to the controller. Without that register
the compare of bank 7 ran from the controller's expected value through the
64-bit reduction back to its fail flag and missed setup by 0.206 ns at the
slow corner (run r15 c).

Across the core width the four columns take 3,138 um. The remaining 562 um
give three gaps of about 140 um between columns and about 70 um at each end.
The central gap lies on the die's centre line under the ``core_clk`` pad and
carries the core clock trunk. The other gaps carry the record and read buses
between the channel and the logic band. Every macro has a 10 um halo.

Logic band
~~~~~~~~~~

The logic band fills the south part of the core below the lower bank row,
because the capture, deskew and compressor logic must sit by the sample pads.
The placer is left to pack it as one cluster in the middle of the band, and
no channel is held to a slice above its own pads. In run r09 a the band is
200.8 um high and holds 250,282 um\ :sup:`2` of cells. The columns more than
10% full run from x = 1,120 to 3,620 um of the core's 370 to 4,065 um, so the
south-west and south-east corners stay empty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Where it sits in run r09 a (x)
   * - capture registers
     - 1,154 to 1,703 um for the 16 channels, beside the sample FIFO
       (1,198 to 1,677 um) and ``samp_clk`` (pad at 1,730 um)
   * - deskew history
     - 1,219 to 3,265 um for the 16 channels. One channel's history spreads
       over up to 1.27 mm, and its centre lies 25 to 848 um (386 um on
       average) from the channel's two pads.
   * - glitch counters
     - 2,354 to 3,118 um for the 16 channels, about 100 um for each
   * - compressor and timestamp
     - 2,265 to 2,996 um
   * - drain
     - 3,102 to 3,418 um, towards the record pads
   * - SPI and register file
     - 1,640 to 2,339 um

The spans of the last three rows hold the middle 80% of each unit's cells.

The cluster is kept, because every limit that the placement of the band
acts on is met with margin. The figures below are from ``make band-figures``
on the final layout of run r09 a, with the sign-off's own parasitics of each
corner and its static IR result at the virus power.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Limit
     - Run r09 a
   * - hold slack of the sample inputs, slow and fast corners
     - 0 ns
     - +0.309 ns, +0.938 ns
   * - setup slack of the sample inputs, slow corner
     - 0 ns
     - +4.655 ns
   * - delay cells on the 32 sample inputs
     - none set
     - 1
   * - routed wire from a sample pad to its capture register
     - none set
     - 57 to 1,485 um, 604 um on average
   * - port registers (capture and record output) farthest from their
       mean arrival, slow and fast corners
     - 300 ps
     - 115 ps, 48 ps
   * - cell density of the 50 um tiles over the deskew history
     - none set
     - 54.9% on average, 76.1% at most
   * - clock buffers in a 50 um tile
     - none set
     - 6.9 on average over the deskew history, 4.2 over the core, 28 at
       most
   * - static IR drop over the deskew history at the virus power, VDD and
       VSS
     - 1.6%
     - 0.127%, 0.135%

The sample inputs need no slice by their pads, because the insertion delay
of ``samp_clk`` makes hold the hard side and the longer wires add to the
hold slack. The least hold slack is on short paths (+0.309 ns at 174 um and
+0.317 ns at 57 um of wire), and the one delay cell stands on a path of
117 um. The clock buffers over the deskew history are 1.6 times as dense as
over the whole core, which is the clustering that the specification names
as a risk, but the drop there is 0.135% against 1.6%.

The worst setup paths at the slow corner lie in the SRAM channel, not in
the band. They run from the compressor's record valid register (2,351,
727 um) to the address registers of bank 0 (1,155, 807 um), with 2,334 um of
wire, and from the BIST clear flag to the record buffer's counters. The
sign-off times the worst at +0.008 ns (run r09 a). Slices above the pads
would leave these paths as they are. By estimate, such slices would stretch
the ``core_clk`` tree to both ends of the band, where skew (0.533 ns at the
slow corner) and insertion delay (3.146 ns) already stand near 0.6 and
3.5 ns, and they would lengthen the lanes to the compressor.

Layers
~~~~~~

Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry the power grid.
The SRAMs block Metal1 to Metal4, so only Metal5 crosses a macro, where it
also carries the straps that feed the macro. Buses between the channel and
the logic band use the gaps between columns.

Final layout
~~~~~~~~~~~~

The floorplan check (``make check-floorplan-final``) holds the final layout
to the limits below. Utilization and SRAM channel density grow after
placement, by the clock trees, the balance and hold cells, the antenna
diodes and the ECO buffers, so on the final layout they are held to
ceilings that routing has been shown to meet. Each ceiling is the highest
figure measured on a routed layout with no global-route overflow, no
router's checker violation and a clean DRC, rounded up to the next whole
percent. The margin of 0.4% of the core (about 8,500 um\ :sup:`2`) is many
ECO rounds of the size seen so far (run r08 a added 862 um\ :sup:`2` of
cells, run r09 a 43 um\ :sup:`2`).

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Item
     - Limit on the final layout
     - Reason
   * - pad order and sides
     - as :doc:`pinout`
     - the board, front end and FPGA carry over
   * - ``core_clk`` pad
     - within 1 um of the north centre
     - the core clock trunk runs down the central macro gap
   * - bank rows
     - four R0 above four MX
     - the pins of both rows face the channel
   * - channel, gaps, north edge
     - channel 130 +/- 10 um, gaps 100 to 150 um, upper row flush
     - the channel and gap sizes above
   * - macro halos
     - no cell within 10 um of a macro
     - the rows of the channel are derived with them
   * - SRAM channel density
     - at most 51%
     - 50.5% routed clean in runs r11 a and r13 b, 50.4% in r08 a and r09 a
       (50.3% in r07 a). A 40 um
       channel has failed global routing on this kit, and 2,468 repeaters in
       the channel kept global routing in overflow after 30 rounds (run
       r04 c).
   * - utilization
     - at most 58%
     - 57.6% routed clean in runs r08 a, r09 a, r11 a and r13 b (57.5% in
       r07 a), with no
       overflow and no DRC violation in the kit's main and density decks
   * - scan flops and chains
     - every flop a scan flop, five chains
     - full scan, see `Scan`_
   * - routing layers
     - Metal2 to Metal5 for the router
     - signals stay on Metal1 to Metal5, under the grid

The check reports, and does not hold, the placement figures on the final
layout: utilization against the 52% that set the outline at RTL freeze, and
channel density against the 40% that the channel was sized for. The check
on the placed design holds both (52 +/- 2% and under 40%).

Antenna ECO
~~~~~~~~~~~

The released layout is the base's final database with one ECO on it
(``make antenna-eco``, eco/antenna.tcl), built as a flow variant of its own
after ``make final``. The RTL, constraints and flow scripts of the base
are not changed by it, and it changes no RTL or test, so eco/ holds no
patch. The ECO exists because OpenROAD's antenna check reads a little less
metal than the kit's deck made stricter (``make antenna-strict``): in
release 1.1 the input of ``fanout4004`` read 199.79 against a limit of 200
in OpenROAD and 200.51 on the stricter deck, 0.36% more, so the flow's
repair, which acts only on a violation, left it.

Every gate pin within 5% of an antenna limit in OpenROAD's check of the
base's final database gets an ``sg13g2_antennanp`` diode. Every cell of the
base is locked while the legalizer puts the diode in the free sites nearest
the pin, and the fillers are placed again afterwards, so only those under a
diode go. The pin's net is then routed again. The check is repeated on the
new wires, since a net routed again can bring another of its gates near
the limit, until no pin is within the margin. The 5% margin leaves room for
the 0.36% difference many times over. A metal-only mend, with the net
routed again and a jump to a higher layer near the gate, is not used: the
global router's jumper pass reads the global routes and not the wires, and
found nothing on them at these gates (run record Release 1.2 candidate,
section Antenna ECO).

The ECO has its own sign-off configuration (signoff/tcf_chip_eco.toml),
with the same limits as the base, every group, and a ``[frozen]`` table
that holds ports, pins, pin order, outline, netlist, logic, clock trees and
placement to the base's final database. Diodes and fillers are physical
cells, which that table does not count. Its own targets are no marker on
the stricter antenna deck, and setup and hold in every mode within 10 ps of
the base's (``[[goal]]`` rows).

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Clock
     - Tree
   * - ``core_clk``
     - Enters at the north centre, runs down the central macro gap to the
       logic band and spreads east and west on a balanced trunk. A branch
       along the SRAM channel reaches the macro clock pins (``A_CLK`` and
       ``A_BIST_CLK`` of each macro) and the bank registers.
   * - ``samp_clk``
     - A balanced spine along the south pad row from the middle of the
       sample group. It reaches the capture registers and, further east, the
       record output registers and the ``rec_clk`` pad.
   * - ``rec_clk``
     - The record output registers and the ``rec_clk`` pad driver hang on
       one leaf buffer of the ``samp_clk`` spine.
   * - ``spi_sclk``
     - A small tree at the west end of the logic band.

Skew stays within 0.6 ns in each domain and insertion delay within 3.5 ns
from the pad. Registers on port paths lie within 300 ps of their domain's
mean arrival. The design is clock-gated throughout with ``tcf_clock_gate``
(``sg13g2_slgcp_1``) on every group of eight or more register bits that load
under one enable, and ``scan_en`` drives the test input of every gate.

Power grid
----------

Core supply comes only from the five VDD and five VSS pads on the north, east
and west edges. The capture and deskew logic by the south pads toggles
hardest and is the point of the grid farthest from every supply pad. The
grid has these parts:

- a wide core ring on TopMetal1 and TopMetal2,
- TopMetal1 straps (vertical) and TopMetal2 straps (horizontal), with a
  denser pitch over the south band,
- Metal5 straps across every macro, joining its Metal4 ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` pins,
- Metal1 rails along the standard-cell rows,
- straps of its own from each supply pad across the ring, on TopMetal2, or
  on TopMetal1 where a VSS strap passes under the VDD ring on the north
  edge. Each is laid as fingers of at most 25 um, 6 um apart, since metal
  wider than 30 um needs slits (the kit's Slt.c), and the fingers keep clear
  of the grid's own straps of the same net, whose vias would otherwise
  overlap theirs (TV2.a, TV2.b) or leave a notch beside them (TM1.b).

TopMetal2 shapes keep 5 um apart where either of them is wider than 5 um and
they run side by side for more than 50 um. This is the kit's TM2.bR. It
applies between ring and strap and between straps of mixed width as well as
between wide straps. The kit's deck checks TM2.bR only among its recommended
rules, so the project measures it with its own check.

The limit is 2% static drop per rail at 1.25 times the power-virus power,
at every instance and at each SRAM's supply pins, and it must still hold
after the last grid or clock change. Static drop is linear in the current,
so at the virus power itself the limit is 2% / 1.25 = 1.6%, and the sign-off
run at the virus power is held to 1.6%. The virus activity comes from two
bench runs. ``+test=virus`` toggles every channel at every instant, which
leaves the sample words constant. ``+test=virus_data`` sends two-instant
pulses with half the channels offset by one instant and a glitch period of
3, so the data path switches while the run still writes two records per
word. The grid is signed off at the higher power of the two. The chip is
flat, so the whole limit belongs to this one level.

The pad cells draw from both supplies. In the kit's pad-cell Liberty every
leakage and internal power group names its supply in ``related_pg_pin``, and
every pin names its own in ``related_power_pin``. STA gives one power per
instance, which takes in the groups of both supplies, so the power that it
gives a pad is mostly that of the I/O supply. The output stages, which drive
the record bus's 10 pF and the other outputs at 3.3 V, draw from IOVDD and
IOVSS. The core rails carry only the core side of each pad, which is the
groups related to ``vdd`` and the switching of each input pad's ``p2c`` into
the core. The table gives the lines of the typical view that settle each
part. None of the kit's pad-cell views has a ``power_down_function``.

.. list-table:: Supply of each part of the pad power
   :header-rows: 1
   :widths: 26 14 60

   * - Part
     - Supply
     - Liberty, typical view
   * - Output stage switching its load
     - IOVDD, IOVSS
     - ``pin (pad)`` of the output cells has ``related_power_pin : iovdd``,
       ``related_ground_pin : iovss`` and ``output_voltage : "pad"``, and
       the library has ``voltage_map (iovdd, 3.3)``.
   * - Output stage, internal
     - IOVDD
     - The group of ``pin (pad)`` with ``related_pg_pin : iovdd`` gives 9.0
       to 10.1 pJ for a rising and 26 to 54 pJ for a falling output
       (``sg13g2_IOPadOut30mA``).
   * - Core side of an output pad
     - VDD
     - The group of the same pin with ``related_pg_pin : vdd`` gives at most
       0.126 pJ a transition, and 0.178 pJ in
       ``sg13g2_IOPadTriOut16mA``.
   * - Input pad driving the core
     - VDD
     - ``pin (p2c)`` has ``related_power_pin : vdd``,
       ``related_ground_pin : vss`` and ``output_voltage : "core"``. Its
       group with ``related_pg_pin : vdd`` gives at most 0.054 pJ. The group
       with ``related_pg_pin : iovdd`` gives equal and opposite energies for
       rise and fall, under 1e-6 pJ.
   * - Leakage
     - both
     - One ``leakage_power`` group for each supply and state, with its
       ``related_pg_pin``. On ``vdd`` it is at most 0.61 nW in the output
       cells, 1.76 nW in ``sg13g2_IOPadTriOut16mA`` and 0.31 nW in
       ``sg13g2_IOPadIn``.

``make ir-map`` gives each pad its core-rail share at the pad's own ``vdd``
and ``vss`` pins, which form the rails of the pad ring, and holds the pad
ring to the same limit as the core. The share takes the largest entry of
each ``vdd`` table, so it is an upper bound. The I/O share never enters VDD
or VSS and is left out of the map.

IR maps
~~~~~~~

The maps below show the static drop of each rail under the ``+test=virus``
load, from ``make ir-map``: the bench run's activity on the layout's own
netlist, the layout's SPEF at the typical corner, and the grid fed at the
supply pads. Each map's colour scale runs from 0 to its own worst drop, and
its title gives the power of the core and banks that it was solved at. The
first grid is that of run r06 b, the first full pass, whose grid had not
changed since the first placement. The pad straps were laid as fingers in
run r07, and the final grid is that of run r13 b, the release run.

The specification's limit is 2% per rail at 1.25 times the virus power.
Static drop is proportional to the current, so a drop d at the virus power P
becomes 1.25 d at 1.25 P, and 2% at 1.25 P is 2% / 1.25 = 1.6% at P. The
sign-off solves the grid at P itself and holds it to 1.6%. The table gives
each drop at P and, scaled by 1.25, against 2%. The final grid's sign-off
figures are those of ``make integration-figures`` on run r13 b, and the
first grid's come from the run record of r06 (First full pass, section Power
and IR). The drops at the bank supply pins rest on the typical view of the
SRAM macro alone and are estimates.

.. list-table:: Static drop at the virus load
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First grid, run r06 b
     - Final grid, run r13 b
   * - virus power P, core and banks, sign-off
     - 25.26 mW
     - 28.30 mW
   * - 1.25 P
     - 31.58 mW
     - 35.38 mW
   * - worst drop, sign-off, VDD and VSS
     - 0.11%, 0.12%
     - 1.527 mV (0.127%), 1.704 mV (0.142%)
   * - the same at 1.25 P, against 2%
     - 0.14%, 0.15%
     - 0.159%, 0.178%
   * - worst drop at the bank supply pins, sign-off, VDD and VSS
     - not in the run record
     - 1.105 mV (0.092%), 1.190 mV (0.099%), estimates
   * - virus power, core and banks, ``make ir-map``
     - 25.50 mW
     - 28.57 mW
   * - worst drop, ``make ir-map``, VDD and VSS
     - 2.28 mV (0.190%), 2.13 mV (0.177%)
     - 2.39 mV (0.200%), 2.70 mV (0.225%)
   * - the same at 1.25 times that power, against 2%
     - 0.238%, 0.221%
     - 0.250%, 0.281%
   * - worst drop at the bank supply pins, ``make ir-map``, VDD and VSS
     - 0.76 mV, 0.68 mV, estimates
     - 0.87 mV, 0.78 mV, estimates

``make ir-map`` gives higher drops than the sign-off. The two differ in where
they feed each rail (the pad straps at the ring against the bond pads) and
in the activity (the project's own simulation of the netlist against the
sign-off's), and which of the two makes the difference was not measured.
The heavy-data load ``+test=virus_data`` draws 1.43 times ``make ir-map``'s
virus power in run r06 b (36.53 mW) and 1.39 times in run r13 b
(39.60 mW), so more than 1.25 times. Its drop is held to 1.6% as well, which
is stricter than the specification at that power. It reaches 0.247% on VDD
and 0.229% on VSS in run r06 b, with 1.09 and 1.04 mV at the bank pins, and
0.256% and 0.298% in run r13 b, with 1.20 and 1.15 mV at the bank pins
(estimates).

The table below gives the drop of the core and of the pad ring on release
1.1's layout (run r17 a), from ``make ir-map`` on that run's final database
and SPEF. Its last column comes from the map of release 1.1 on the same
database, which gave the solver each pad's whole power at the pad's
core-rail pins. The south edge of the pad ring then carried the record bus's
drive current to the supply pads on the east and west edges, and the
solver's own report read 1.63% on VSS at the record pads against the map's
0.259% over the cells' and banks' pins. Given only the core-rail share, the
pad ring stays within 0.2 mV and the solver's worst node lies in the core.
The solver's report of total power reads the core's power less the pads'
power, because the solver adds a power given for an instance to the one that
it takes from STA but reports the given power alone.

.. list-table:: Core and pad ring at both heavy workloads, run r17 a
   :header-rows: 1
   :widths: 14 8 12 12 12 14 14 14

   * - Workload
     - Rail
     - Core and banks
     - Pads, whole
     - Pads, core rails
     - Worst drop, core
     - Worst drop, pad ring
     - Solver, whole pad power
   * - ``virus``
     - VDD
     - 26.87 mW
     - 35.2 mW
     - 0.098 mW
     - 4.76 mV (0.397%)
     - 0.02 mV (0.002%)
     - 11.4 mV (0.95%)
   * - ``virus``
     - VSS
     - 26.87 mW
     - 35.2 mW
     - 0.098 mW
     - 2.74 mV (0.228%)
     - 0.02 mV (0.002%)
     - 12.9 mV (1.08%)
   * - ``virus_data``
     - VDD
     - 38.06 mW
     - 60.3 mW
     - 0.480 mW
     - 5.01 mV (0.417%)
     - 0.18 mV (0.015%)
     - 17.2 mV (1.43%)
   * - ``virus_data``
     - VSS
     - 38.06 mW
     - 60.3 mW
     - 0.480 mW
     - 3.11 mV (0.259%)
     - 0.20 mV (0.016%)
     - 19.6 mV (1.63%)

.. figure:: ../runs/r06_ir_virus_VDD.png
   :width: 100%

   First grid, run r06 b: VDD at 25.5 mW in the core and banks, worst drop
   2.28 mV.

.. figure:: ../runs/r06_ir_virus_VSS.png
   :width: 100%

   First grid, run r06 b: VSS at 25.5 mW in the core and banks, worst drop
   2.13 mV.

.. figure:: ../runs/r13_ir_virus_VDD.png
   :width: 100%

   Final grid, run r13 b: VDD at 28.6 mW in the core and banks, worst drop
   2.39 mV.

.. figure:: ../runs/r13_ir_virus_VSS.png
   :width: 100%

   Final grid, run r13 b: VSS at 28.6 mW in the core and banks, worst drop
   2.70 mV.

Libraries and corners
---------------------

The flow and the sign-off read one set of Liberty views, the kit's own. The
standard cells are at revision 0.1.4 of November 2025 there, against 0.1.3 of
June 2025 in the flow platform's copies. A block is signed off on the kit's
current characterization, and the repairs of the flow must see the delays
that the sign-off judges, so synthesis, placement, the clock trees, both ECO
rounds, the project's own timing checks and the hand-off views all read the
files below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - Pad cells
     - SRAM
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
     - ``..._slow_1p08V_125C``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
     - ``..._typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
     - ``..._fast_1p32V_m55C``

The two sets differ as follows. The layout views that the flow reads are
unchanged, so a database built on the older views needs no new route to be
timed on the kit's.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Difference, kit against flow platform
   * - Standard-cell Liberty
     - Delay and transition tables agree within 0.2%. Input capacitance is
       now given as a range: 394 of 412 pin ranges changed, the upper end
       11.6% above the old single value on average at the slow corner (up to
       65%), the lower end 10% below it (down to 19% of it). Setup times
       use the upper end, hold times the lower. Some setup and hold
       constraint tables of the flip-flops moved by up to 13%, and the
       power tables by up to 29%.
   * - Pad-cell Liberty
     - Timing unchanged. The kit marks the pad cells ``dont_use`` and
       ``dont_touch`` and adds ``sg13g2_IOPadAnalog``.
   * - SRAM Liberty
     - One limit: ``max_capacitance`` of the data outputs reads 0.064 pF in
       the kit, where the platform's copy gives the same figure as a string
       in farads, which reads as a limit of 6.4e-14 pF.
   * - Standard-cell LEF and GDS
     - The LEF differs only in its bus-bit characters. The GDS is the same
       file.
   * - SRAM LEF and GDS
     - The LEF is the same file. The GDS differs in its header and length.
       The flow has always read the kit's copies of both.
   * - Pad-cell LEF and GDS, technology LEF
     - The pad GDS is the same file, and the kit's pad LEF adds a corner
       site. The kit's technology LEF changes the
       TopMetal1 track pitch, adds a spacing table on TopMetal2 and changes
       the enclosures of the generated TopVia1 and TopVia2 arrays. The flow
       keeps the platform's technology and pad LEF, whose vias the power
       grid was drawn and checked with, and the sign-off's DRC judges the
       GDS.

On the release 1.0 database (run r13 b) the kit's views read a worst setup
slack of -0.095 ns at the slow corner, where the older views read
+0.113 ns, and a worst hold slack of +0.012 ns at the fast corner, against
+0.025 ns (run r14 a). The loss follows the wider capacitance range.

Timing budget
-------------

Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
the slow and fast corners, in every mode. The port budgets are given in
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget and how it is met
   * - SRAM read
     - ``A_DOUT`` goes straight into a read register beside each macro. See
       `SRAM budgets`_.
   * - SRAM inputs
     - Address, data and enables are registered beside each macro, with
       delay for the macro's hold. See `SRAM budgets`_. The BIST address
       has a register of its own for the banks, so that their hold delay
       stays out of the march loop.
   * - read select
     - The eight read registers span 3.1 mm of the band. Each half of the
       band (banks 0 to 3 and 4 to 7) is selected into a register before
       the halves meet in the read data register, which costs one cycle of
       read latency.
   * - sample inputs
     - The capture registers sit at the pads. The clock's insertion delay
       makes hold the hard side, so hold is met with delay on the data.
   * - record outputs
     - One leaf buffer for the output registers and the ``rec_clk`` driver,
       and a fixed delay on the data. See `Record output delay`_.
   * - SPI
     - Half the SPI period each way, with ``spi_miso`` launched on the
       rising edge.

Scan
----

Full scan covers every flop. There are five chains, each within one clock
domain. Chains 0 to 2 are balanced in length.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 22 30

   * - Chain
     - Clock
     - Input
     - Output
     - Contents
   * - 0, 1, 2
     - ``core_clk``
     - ``scan_in[2:0]``, north
     - ``scan_out[2:0]``, north
     - every core register
   * - 3
     - ``samp_clk``
     - ``scan_in[3]``, east
     - ``scan_out[3]``, north
     - capture, FIFO write and record FIFO read halves, serializer, output
       registers
   * - 4
     - ``spi_sclk``
     - ``scan_in[4]``, east
     - ``scan_out[4]``, east
     - SPI frame logic and the SPI half of the handshake

Shift runs at 50 ns on every clock with ``scan_en`` high. No chain ends on
a synchronizer's first stage. Every clock gate opens on ``scan_en``, and each
reset synchronizer passes its pad reset straight through while ``scan_en`` is
high.

The reset synchronizers are in the chains, and their bypass ends when
``scan_en`` falls for capture. Every scan load must therefore put 1 in every
reset-synchronizer flop, as the test rule in :doc:`integration` states. The
scan shift simulation flushes a pattern through every chain, and a capture
simulation loads a pattern, lowers ``scan_en``, captures in each domain and
unloads, both on the final netlist.

Sizes and margins
-----------------

Die width
~~~~~~~~~

The width is set by the 47 pads of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Width
   * - 47 pads of 80 um
     - 3,760 um
   * - two corner cells of 180 um
     - 360 um
   * - bond pad and seal ring offset, 140 um on each side
     - 280 um
   * - pad fillers between the pads
     - about 40 um
   * - die width
     - 4,440 um

The core width is 4,440 um less 370 um on each side, which gives 3,700 um.

Core height
~~~~~~~~~~~

Utilization is the area of cells and macros over the core area, and it is
planned at 52%. The core height is therefore

.. math::

   H = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52 \times 3700\ \mathrm{um}}

with :math:`A_\mathrm{macros} = 8 \times 784.48 \times 118.78 = 745{,}444\
\mathrm{um^2}`. The cell area was measured on the placed design at
``DESKEW_DEPTH`` 48 (r03_fixed_placement), and the core height set to 578 um
from it. At RTL freeze the placed cells take 385,050 um\ :sup:`2`, which
gives 52.9% of the core. The die is then 578.34 + 370.44 x 2 = 1,319.22 um
high. The planning estimate of 0.49 mm\ :sup:`2` for 29,000 cells, which
gave a 642 um core, no longer applies, because the design synthesizes to
about 14,000 cells without buffers.

The SRAM band with its lower halo takes 377.56 um of the height (118.78 +
130 + 118.78 + 10 um, the upper row flush with the core's north edge), which
leaves about 200 um for the logic band. The west and east pad rows are
about 680 um long, which holds their six pads of 80 um each.

SRAM channel density
~~~~~~~~~~~~~~~~~~~~

Each macro has 346 signal pins, almost all on Metal2 along its pin edge, so a
facing pair puts about 690 pins into the channel. The cells beside each bank
(input registers for 75 bits, a 64-bit read register, hold delay cells,
write steering and BIST compare) are estimated at about 13,450 um\ :sup:`2`,
which is 26,900 um\ :sup:`2` per facing pair. The 130 um channel less the two
10 um halos leaves 110 um of rows along the 784.48 um of a column, which is
86,300 um\ :sup:`2`. The channel is therefore about 31% full, under the 40%
at which it is sized. A 70 um channel would have been 69% full, and 40 um
channels between SRAMs have failed global routing on this kit. The first
placement and global route give the measured density and overflow.

FIFO depths
~~~~~~~~~~~

The sample FIFO holds 8 words. The core pops every word as soon as it sees
it, so the write half only holds the words of one pointer round trip. A word
becomes visible to the core at most three core edges after it is written
(22.5 ns in the two-flop write pointer synchronizer and the pointer copy
register), it is popped in that cycle (7.5 ns), and the freed slot reaches
the write half at most three samp_clk edges later (30 ns). In those 60 ns at
most six words are written, so the write half sees at most six of its eight
slots in use. The depth is a power of two for the Gray pointers. The core's
133 MHz against 100 MHz of words leaves the read side idle about one cycle in
four.

The record FIFO holds 4 words. The serializer needs one record per 80 ns,
which is one per 10.7 core cycles. After it takes a record, the freed slot
is refilled through this loop:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - read pointer synchronizer and copy register into core_clk
     - 22.5 ns
   * - wait for a drain read opportunity (see below)
     - 30 ns
   * - registered credit
     - 7.5 ns
   * - bank input register, macro access, read register, half-band register, read data register, FIFO write
     - 45 ns
   * - write pointer synchronizer and copy register into samp_clk
     - 30 ns
   * - total
     - 135 ns

Four words keep three records ready behind the serializer, which covers
240 ns, 1.8 times the loop. A credit count of free slots against reads
in flight keeps the FIFO from overflowing.

Drain read opportunity in a full buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a full buffer record r and record r + 2048 share bank and address, so a
write into a full buffer lands on the oldest record's slot. The overwrite
moves the oldest record on past the records written in that cycle, so the
new oldest record lies in a bank that the cycle does not write, and the read
can go in the same cycle as the writes. A read is held back only when the
oldest record's bank is written in the cycle, which happens when the fill is
0 or 7 modulo 8, and then for one cycle. Cycles without a pop add further
opportunities: a word written at time t becomes visible to the core 15 to
22.5 ns later, so the pops in any N consecutive core cycles come from words
written within a span of 7.5 N ns, and in four cycles (30 ns) at most three
words are written 10 ns apart. The drain needs a read once per 10.7 cycles.

Record output delay
~~~~~~~~~~~~~~~~~~~

At the fast corner with zero hold at the receiver, the record outputs fail
hold without help, because the output pad's rise and fall delays differ and
OCV acts on 2 to 4 ns of pad delay. The ``rec_clk`` pad rises in 1.83 ns
(1.92 ns derated) and a falling data pad takes 1.46 ns (1.38 ns derated).
With 0.21 ns for the output register's launch and 0.05 ns of hold
uncertainty, the hold slack is 0.21 + 1.38 - 1.92 - 0.05 = -0.38 ns.

``rec_d`` and ``rec_valid`` therefore get a fixed delay of at least 0.8 ns at
the fast corner, which gives +0.42 ns of hold slack. The same delay is slower
at the slow corner and takes the setup slack into 10 pF from about 3 ns to
about 1.3 ns. The output registers and the ``rec_clk`` pad driver share one
leaf buffer so that no clock skew adds to either side. These figures are
estimates from the kit's pad and cell models, and the sign-off timing at
every corner replaces them.

SRAM budgets
~~~~~~~~~~~~

The macro is used with ``A_DLY`` tied high and ``A_BM`` all ones. At the slow
corner ``A_DOUT`` is valid 5.3 ns after the clock. With 5% derate (0.27 ns)
and 0.225 ns of setup uncertainty, 7.5 - 5.3 - 0.27 - 0.225 = 1.7 ns remain
for the skew between the macro clock pin and the read register and for the
register's setup. No logic stands between ``A_DOUT`` and its register.

On its inputs the macro needs about 1.0 ns of hold on ``A_DIN`` and ``A_ADDR``
and about 0.4 ns on ``A_MEN``, ``A_WEN`` and ``A_REN`` at the slow corner,
against about 0.3 ns of clock-to-output of the bank input registers. Each
input is therefore given delay cells by hold repair, which keeps every bank
register on the rising edge and in the ordinary scan chains. Launching the
inputs on the falling edge would add half a period (3.75 ns) to the hold
margin instead, at the cost of the same amount of setup and a lock-up latch in
every chain that mixes edges. The macro's hold is smaller at the fast corner,
so the slow corner sets the delay. These figures are taken from the kit's
characterization of the macro and are confirmed by the sign-off timing.
