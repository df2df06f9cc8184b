First synthesis and the choice of DESKEW_DEPTH
==============================================

The first complete RTL of ``tcf_core`` was synthesized to count cells before
``DESKEW_DEPTH`` was fixed. Two syntheses were read: a generic Yosys run
(``synth -flatten``, ``dfflibmap`` and ``abc`` against the typical Liberty)
and the flow's own synthesis (ORFS with ``ABC_AREA = 1``), counted without the
buffers that ABC leaves.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - DESKEW_DEPTH
     - Cells
     - Flops
     - Cell area (um2)
   * - generic Yosys, tcf_core
     - 32
     - 9,858
     - 3,475
     - 244,521
   * - generic Yosys, tcf_core
     - 48
     - 10,411
     - 3,762
     - 265,325
   * - flow, tcf_chip, without 1,006 ABC buffers
     - 32
     - 12,649
     -
     - 253,330
   * - flow, tcf_chip, without ABC buffers
     - 48
     - 13,761
     -
     - 274,444

The flow's count includes the 79 pad cells and the tie cells that the kit's
flops without a reset need. Both counts exclude the eight SRAM banks
(745,444 um2).

The design is far below the planned 29,000 cells at every accepted depth.
``DESKEW_DEPTH`` is set to 48, the end of the accepted range of 24 to 48 that
comes nearest. Nothing was added to reach the planned size, and no function
was cut. The gap comes from the estimate: each channel's history and
selectors are about 100 cells at depth 48, and the record buffer control,
FIFOs, glitch counters and registers are small beside the SRAM banks.

Core height
-----------

The core height follows from 52% utilization, (cells + macros) over the core
area, with the core 3,694.56 um wide. With the placed cell area of the first
full placement at depth 48 (374,877 um2, scan flops and repair buffers
included) the height is 578.34 um (rows of 3.78 um), which gives 52.4% in the
floorplan check. The die is 4,435.00 x 1,319.22 um.

Not checked in this run: timing. The figures above come from synthesis
reports only.
