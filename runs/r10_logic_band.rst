Logic band of the final layout
==============================

Run a: ``make band-figures`` on the final layout of run r09 a, with the
sign-off's own SPEF of the slow and fast corners (one corner loaded per
session, ``func`` mode) and the sign-off's static IR result at the virus
power. Then ``make check-floorplan-final`` on the same database, with the
final-layout limits of the plan (section Floorplan, Final layout). No flow
stage was built.

Cause
-----

The plan laid the logic band out as one slice per channel above its two
sample pads, about 165 um wide, so that the deskew history and its clock
buffers would spread over 2.6 mm. The placer is given no regions, and in run r09 a
it packs the band into the middle of the core instead (picture of run
r09 a), so the south-west and south-east corners of the band are empty. The question was whether the cluster misses or nearly misses a
limit, which would call for placement by region and a full rebuild, or
whether the plan should describe the cluster.

Figures
-------

From ``make band-figures`` (flow/band_layout.tcl, flow/band_timing.tcl)::

   band: columns over 10% full span x 1120 to 3620 um of the core's 370 to 4065 um
   band: deskew centres lie 25 to 848 um from their pads, 386 um on average
   band: 105 tiles hold the deskew history, density 54.9% on average and 76.1% at most
   band: clock buffers per tile, 6.89 on average over the deskew history, 4.23 over every tile, 28 at most
   band: ir VSS worst over the deskew history 1.618 mV (0.135%) at u_core.u_deskew.first_pending$_DFF_PN0_ at (2307.3030, 475.9770)
   band: slow sample inputs, hold slack 0.309 ns and setup slack 4.655 ns at least, 1 delay or buffer cells on 32 paths, routed wire 57 to 1485 um, 604 um on average
   band: slow port_registers  41 registers, arrival 1.376 to 1.590 ns, spread 0.214 ns, at most 0.115 ns from the port registers' mean
   band: slow worst setup slack -0.167 ns, u_core.u_compressor.rec0_valid$_DFF_PN0_/Q at (2351, 727) um to u_core.u_record_buffer.g_bank[0].bank_addr[5]$_DFF_PN0_/D at (1155, 807) um, 2334 um of wire

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run r09 a
   * - Band columns over 10% full
     - none set
     - x = 1,120 to 3,620 um of 370 to 4,065 um
   * - Band cell density, whole band and columns of 250 um
     - none set
     - 33.7%, 50.7% to 61.2% in the columns from 1,120 to 3,120 um
   * - Deskew centre from its channel's pads
     - none set
     - 25 to 848 um, 386 um on average
   * - Sample inputs, hold slack, slow and fast
     - 0 ns
     - +0.309 ns, +0.938 ns
   * - Sample inputs, setup slack, slow and fast
     - 0 ns
     - +4.655 ns, +4.795 ns
   * - Delay cells on the 32 sample inputs
     - none set
     - 1 (``dlygate4sd3_1`` on ``samp_d[14]``)
   * - Sample pad to capture register, routed wire
     - none set
     - 57 to 1,485 um, 604 um on average
   * - Port registers from their mean arrival, slow and fast
     - 300 ps
     - 115 ps, 48 ps (spread 0.214 ns and 0.092 ns)
   * - Densest 50 um tile, band and anywhere
     - none set
     - 84.6% at (1,670, 470) um, 86.6% at (1,770, 720) um in the channel
   * - Tiles over the deskew history, density
     - none set
     - 105 tiles, 54.9% on average, 76.1% at most
   * - Clock buffers per 50 um tile
     - none set
     - 6.89 over the deskew history, 4.23 over the core, 28 at most
   * - Static IR drop over the deskew history, VDD and VSS
     - 1.6%
     - 0.127%, 0.135% (0.127% and 0.142% anywhere)
   * - Worst setup, slow corner, ``func``
     - 0 ns
     - +0.008 ns in the sign-off, -0.167 ns on the kit's Liberty (see
       below), in the SRAM channel

The ten densest tiles and the ten with the most clock buffers hold at most
three deskew cells each, so the clock buffers do not gather over the
history itself. The worst setup paths all end in the record buffer: the
compressor's record valid register to the bank 0 address registers at the
west end of the channel, and the BIST clear flag to the record and overrun
counters and the read pointer. None starts or ends in a channel slice.

Decision
--------

The central cluster is kept, and the plan's Floorplan section now
describes it with these figures. Every limit that the band's placement acts
on is met with margin, and the one limit that is nearly missed, setup, is
missed in the SRAM channel, which slices by the pads would not change.
Placement by region would shorten the sample input wires (604 um on
average) and bring the band's density down towards its average of 33.7%,
neither of which a limit asks for. By estimate it would stretch the
``core_clk`` tree to both ends of the band (skew 0.533 ns against 0.6 ns at
the slow corner, insertion delay 3.146 ns against 3.5 ns), lengthen the
lanes to the compressor to up to 1.4 mm, and cost a rebuild from placement
through two ECO rounds and the sign-off. This was reasoned, not tried.

Final layout limits
-------------------

``make check-floorplan-final`` now holds the final layout to a utilization
of at most 58% and an SRAM channel density of at most 51%, and reports the
52% and 40% of placement without holding them::

   PASS channel-density        50.4% of the sram channel, at most 51.0%
   INFO channel-sizing         50.4% against the 40% the channel was sized for
   PASS utilization            57.6%, at most 58.0% (cells 485083 um2, macros 745444 um2, core 2136712 um2)
   INFO utilization-sizing     57.6% against the 52% that sized the core
   floorplan check (final): all met
   MISS channel-density        53.5% of the sram channel, at most 51.0%
   MISS utilization            58.2%, at most 58.0% (cells 497086 um2, macros 745444 um2, core 2136712 um2)
   PASS tests/cases/floorplan_final_crowded.tcl was rejected

The case adds 12,000 um\ :sup:`2` of delay cells along the middle of the
channel.

Not measured or open
--------------------

- The band's figures rest on the r09 a layout alone. No layout with
  slices by the pads was built, so its figures are estimates.
- The project's corner views (flow/corner_views.tcl) load the kit's
  standard-cell Liberty, revision 0.1.4. On it the worst setup path has
  -0.167 ns, and four more paths of the record buffer are below zero. The
  flow platform's copy of the same Liberty, revision 0.1.3, gives +0.01 ns
  with the other views unchanged, which matches the sign-off's +0.008 ns. The
  difference is not in the band, but it leaves setup open on the kit's
  current Liberty.
- Only ``func`` was measured. Cells are grouped by name, so the deskew
  figures count the history flops, gates and clock buffers, not the
  unnamed selector cells among them.
- The IR figures are the sign-off's at the virus power; ``virus_data`` was
  not mapped per tile.
- The Timing budget (sample inputs) and Data path sections of the plan
  still speak of capture registers at the pads and of channel slices.
