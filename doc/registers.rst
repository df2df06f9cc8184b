Registers
=========

The registers are 16 bits wide at 7-bit addresses and are reached through
the SPI frame of :doc:`interface`. They live in the ``core_clk`` domain and
are reset by ``rst_n``. Every stored field resets to 0 except ``ID``. Bits
that a register does not list read 0. Unmapped addresses read 0 and ignore
writes, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x7CF1
     - [15:0] 0x7CF1
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - [0] ``capture_enable``. [1] ``buffer_clear``, write 1 to clear,
       reads 0.
   * - 0x02
     - ``STATUS``
     - R
     - 0x0002
     - [0] ``capture_enable``. [1] ``empty``. [2] ``full``. [3]
       ``bist_busy``. [4] ``bist_done``. [5] ``bist_pass``, done and no bank
       failed. [6] ``bist_refused``, sticky. [7] ``io_reset_stop``, sticky.
       [8] ``sample_link_up``. [9] ``record_link_up``.
   * - 0x03
     - ``FILL``
     - R
     - 0x0000
     - [11:0] records held, 0 to 2,048
   * - 0x04
     - ``GLITCH_PERIOD``
     - RW
     - 0x0000
     - [15:0] glitch period in instants
   * - 0x05
     - ``BIST_CTRL``
     - W
     - 0x0000
     - [0] ``start``, write 1 to start, reads 0
   * - 0x06
     - ``BIST_RESULT``
     - R
     - 0x0000
     - [7:0] bit b set when bank b failed
   * - 0x08
     - ``OVERRUN_LO``
     - R
     - 0x0000
     - [15:0] overrun count bits 15:0. In the core cycle in which the read
       is served, bits 31:16 of the same count are copied into the overrun
       holding register.
   * - 0x09
     - ``OVERRUN_HI``
     - R
     - 0x0000
     - [15:0] the overrun holding register, bits 31:16 of the count at the
       last ``OVERRUN_LO`` read
   * - 0x0A
     - ``RECORDS_LO``
     - R
     - 0x0000
     - [15:0] record count bits 15:0. In the core cycle in which the read
       is served, bits 31:16 of the same count are copied into the record
       holding register.
   * - 0x0B
     - ``RECORDS_HI``
     - R
     - 0x0000
     - [15:0] the record holding register, bits 31:16 of the count at the
       last ``RECORDS_LO`` read
   * - 0x0C
     - ``DROPPED``
     - R
     - 0x0000
     - [15:0] records discarded by ``io_rst_n`` flushes, saturating
   * - 0x10 + c
     - ``DESKEW`` c, c = 0 to 15
     - RW
     - 0x0000
     - [``DELAY_BITS`` - 1:0] delay of channel c in instants. A write above
       ``DESKEW_DEPTH`` - 1 stores ``DESKEW_DEPTH`` - 1.

``DELAY_BITS`` is ceil(log2(``DESKEW_DEPTH``)), which is 6 at the synthesized
depth of 48, so ``DESKEW`` c holds bits [5:0] and stores at most 47. The
holding registers are 16 bits wide, because the low half of a count is
returned in the cycle in which it is copied. The reset value of
``STATUS`` is its value while the FIFOs are still closed. Bits 1, 2, 3, 8 and
9 follow the state of the design. Bits 0, 4, 6 and 7 are stored, and bit 5
follows bit 4 and ``BIST_RESULT``. Bit 7 is cleared by the next capture enable
and bit 6 by the next accepted BIST start. ``FILL`` follows the buffer.
``GLITCH_PERIOD`` and ``DESKEW`` take effect at the next capture enable, as
:doc:`interface` states. ``OVERRUN`` and ``RECORDS`` count since the last
reset or buffer clear and wrap at 32 bits.
