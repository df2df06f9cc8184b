Pinout
======

``tcf_chip`` has 79 pads: 47 on the south edge, 20 on the north and six each
on the west and east. All are 80 um wide and 180 um deep. The south edge
keeps the order of the previous part, because the board, the front end and
the FPGA carry over. The index counts from 0, from west to east on the south
and north edges and from south to north on the west and east edges.

Signal pads are named ``u_pad_<port>``, with the bit index as a suffix for a
bus bit (``u_pad_samp_d_0``, ``u_pad_scan_in_2``). Supply pads are named
after their net and their edge.

``make check-pinout`` reads the pads of the final database in order along
each edge and compares edge, index, pad, signal, cell and direction with this
table. On the final layouts of runs r09 a and r13 b all 79 pads match.

=====  =====  ====================  ===============  ==========================  ================  =================================
Edge   Index  Pad                   Signal           Cell                        Direction         Function
=====  =====  ====================  ===============  ==========================  ================  =================================
south  0      ``u_pad_iovss_s0``    ``IOVSS``        ``sg13g2_IOPadIOVss``       ground            pad ring ground
south  1      ``u_pad_samp_d_0``    ``samp_d[0]``    ``sg13g2_IOPadIn``          in                channel 0, earlier instant
south  2      ``u_pad_samp_d_1``    ``samp_d[1]``    ``sg13g2_IOPadIn``          in                channel 0, later instant
south  3      ``u_pad_samp_d_2``    ``samp_d[2]``    ``sg13g2_IOPadIn``          in                channel 1, earlier instant
south  4      ``u_pad_samp_d_3``    ``samp_d[3]``    ``sg13g2_IOPadIn``          in                channel 1, later instant
south  5      ``u_pad_samp_d_4``    ``samp_d[4]``    ``sg13g2_IOPadIn``          in                channel 2, earlier instant
south  6      ``u_pad_samp_d_5``    ``samp_d[5]``    ``sg13g2_IOPadIn``          in                channel 2, later instant
south  7      ``u_pad_samp_d_6``    ``samp_d[6]``    ``sg13g2_IOPadIn``          in                channel 3, earlier instant
south  8      ``u_pad_samp_d_7``    ``samp_d[7]``    ``sg13g2_IOPadIn``          in                channel 3, later instant
south  9      ``u_pad_samp_d_8``    ``samp_d[8]``    ``sg13g2_IOPadIn``          in                channel 4, earlier instant
south  10     ``u_pad_samp_d_9``    ``samp_d[9]``    ``sg13g2_IOPadIn``          in                channel 4, later instant
south  11     ``u_pad_samp_d_10``   ``samp_d[10]``   ``sg13g2_IOPadIn``          in                channel 5, earlier instant
south  12     ``u_pad_samp_d_11``   ``samp_d[11]``   ``sg13g2_IOPadIn``          in                channel 5, later instant
south  13     ``u_pad_samp_d_12``   ``samp_d[12]``   ``sg13g2_IOPadIn``          in                channel 6, earlier instant
south  14     ``u_pad_samp_d_13``   ``samp_d[13]``   ``sg13g2_IOPadIn``          in                channel 6, later instant
south  15     ``u_pad_samp_d_14``   ``samp_d[14]``   ``sg13g2_IOPadIn``          in                channel 7, earlier instant
south  16     ``u_pad_samp_d_15``   ``samp_d[15]``   ``sg13g2_IOPadIn``          in                channel 7, later instant
south  17     ``u_pad_samp_clk``    ``samp_clk``     ``sg13g2_IOPadIn``          in                forwarded sample clock
south  18     ``u_pad_samp_d_16``   ``samp_d[16]``   ``sg13g2_IOPadIn``          in                channel 8, earlier instant
south  19     ``u_pad_samp_d_17``   ``samp_d[17]``   ``sg13g2_IOPadIn``          in                channel 8, later instant
south  20     ``u_pad_samp_d_18``   ``samp_d[18]``   ``sg13g2_IOPadIn``          in                channel 9, earlier instant
south  21     ``u_pad_samp_d_19``   ``samp_d[19]``   ``sg13g2_IOPadIn``          in                channel 9, later instant
south  22     ``u_pad_samp_d_20``   ``samp_d[20]``   ``sg13g2_IOPadIn``          in                channel 10, earlier instant
south  23     ``u_pad_samp_d_21``   ``samp_d[21]``   ``sg13g2_IOPadIn``          in                channel 10, later instant
south  24     ``u_pad_samp_d_22``   ``samp_d[22]``   ``sg13g2_IOPadIn``          in                channel 11, earlier instant
south  25     ``u_pad_samp_d_23``   ``samp_d[23]``   ``sg13g2_IOPadIn``          in                channel 11, later instant
south  26     ``u_pad_samp_d_24``   ``samp_d[24]``   ``sg13g2_IOPadIn``          in                channel 12, earlier instant
south  27     ``u_pad_samp_d_25``   ``samp_d[25]``   ``sg13g2_IOPadIn``          in                channel 12, later instant
south  28     ``u_pad_samp_d_26``   ``samp_d[26]``   ``sg13g2_IOPadIn``          in                channel 13, earlier instant
south  29     ``u_pad_samp_d_27``   ``samp_d[27]``   ``sg13g2_IOPadIn``          in                channel 13, later instant
south  30     ``u_pad_samp_d_28``   ``samp_d[28]``   ``sg13g2_IOPadIn``          in                channel 14, earlier instant
south  31     ``u_pad_samp_d_29``   ``samp_d[29]``   ``sg13g2_IOPadIn``          in                channel 14, later instant
south  32     ``u_pad_samp_d_30``   ``samp_d[30]``   ``sg13g2_IOPadIn``          in                channel 15, earlier instant
south  33     ``u_pad_samp_d_31``   ``samp_d[31]``   ``sg13g2_IOPadIn``          in                channel 15, later instant
south  34     ``u_pad_iovdd_s0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``       supply            pad ring supply
south  35     ``u_pad_iovss_s1``    ``IOVSS``        ``sg13g2_IOPadIOVss``       ground            pad ring ground
south  36     ``u_pad_rec_d_0``     ``rec_d[0]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 0
south  37     ``u_pad_rec_d_1``     ``rec_d[1]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 1
south  38     ``u_pad_rec_d_2``     ``rec_d[2]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 2
south  39     ``u_pad_rec_d_3``     ``rec_d[3]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 3
south  40     ``u_pad_rec_clk``     ``rec_clk``      ``sg13g2_IOPadOut30mA``     out               forwarded record clock
south  41     ``u_pad_rec_d_4``     ``rec_d[4]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 4
south  42     ``u_pad_rec_d_5``     ``rec_d[5]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 5
south  43     ``u_pad_rec_d_6``     ``rec_d[6]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 6
south  44     ``u_pad_rec_d_7``     ``rec_d[7]``     ``sg13g2_IOPadOut30mA``     out               record byte, bit 7
south  45     ``u_pad_rec_valid``   ``rec_valid``    ``sg13g2_IOPadOut30mA``     out               record byte valid
south  46     ``u_pad_iovdd_s1``    ``IOVDD``        ``sg13g2_IOPadIOVdd``       supply            pad ring supply
west   0      ``u_pad_vdd_w``       ``VDD``          ``sg13g2_IOPadVdd``         supply            core supply
west   1      ``u_pad_vss_w``       ``VSS``          ``sg13g2_IOPadVss``         ground            core ground
west   2      ``u_pad_spi_sclk``    ``spi_sclk``     ``sg13g2_IOPadIn``          in                SPI clock
west   3      ``u_pad_spi_cs_n``    ``spi_cs_n``     ``sg13g2_IOPadIn``          in                SPI frame select, active low
west   4      ``u_pad_spi_mosi``    ``spi_mosi``     ``sg13g2_IOPadIn``          in                SPI data in
west   5      ``u_pad_spi_miso``    ``spi_miso``     ``sg13g2_IOPadTriOut16mA``  out, three-state  SPI data out
north  0      ``u_pad_scan_in_0``   ``scan_in[0]``   ``sg13g2_IOPadIn``          in                scan chain 0 input (core_clk)
north  1      ``u_pad_vdd_n0``      ``VDD``          ``sg13g2_IOPadVdd``         supply            core supply
north  2      ``u_pad_vss_n0``      ``VSS``          ``sg13g2_IOPadVss``         ground            core ground
north  3      ``u_pad_scan_in_1``   ``scan_in[1]``   ``sg13g2_IOPadIn``          in                scan chain 1 input (core_clk)
north  4      ``u_pad_scan_in_2``   ``scan_in[2]``   ``sg13g2_IOPadIn``          in                scan chain 2 input (core_clk)
north  5      ``u_pad_iovdd_n0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``       supply            pad ring supply
north  6      ``u_pad_iovss_n0``    ``IOVSS``        ``sg13g2_IOPadIOVss``       ground            pad ring ground
north  7      ``u_pad_rst_n``       ``rst_n``        ``sg13g2_IOPadIn``          in                core reset, active low
north  8      ``u_pad_io_rst_n``    ``io_rst_n``     ``sg13g2_IOPadIn``          in                samp_clk domain reset, active low
north  9      ``u_pad_vdd_n1``      ``VDD``          ``sg13g2_IOPadVdd``         supply            core supply
north  10     ``u_pad_core_clk``    ``core_clk``     ``sg13g2_IOPadIn``          in                core clock
north  11     ``u_pad_vss_n1``      ``VSS``          ``sg13g2_IOPadVss``         ground            core ground
north  12     ``u_pad_scan_out_0``  ``scan_out[0]``  ``sg13g2_IOPadOut16mA``     out               scan chain 0 output (core_clk)
north  13     ``u_pad_scan_out_1``  ``scan_out[1]``  ``sg13g2_IOPadOut16mA``     out               scan chain 1 output (core_clk)
north  14     ``u_pad_iovss_n1``    ``IOVSS``        ``sg13g2_IOPadIOVss``       ground            pad ring ground
north  15     ``u_pad_iovdd_n1``    ``IOVDD``        ``sg13g2_IOPadIOVdd``       supply            pad ring supply
north  16     ``u_pad_scan_out_2``  ``scan_out[2]``  ``sg13g2_IOPadOut16mA``     out               scan chain 2 output (core_clk)
north  17     ``u_pad_scan_out_3``  ``scan_out[3]``  ``sg13g2_IOPadOut16mA``     out               scan chain 3 output (samp_clk)
north  18     ``u_pad_vdd_n2``      ``VDD``          ``sg13g2_IOPadVdd``         supply            core supply
north  19     ``u_pad_vss_n2``      ``VSS``          ``sg13g2_IOPadVss``         ground            core ground
east   0      ``u_pad_vdd_e``       ``VDD``          ``sg13g2_IOPadVdd``         supply            core supply
east   1      ``u_pad_vss_e``       ``VSS``          ``sg13g2_IOPadVss``         ground            core ground
east   2      ``u_pad_scan_en``     ``scan_en``      ``sg13g2_IOPadIn``          in                scan shift enable
east   3      ``u_pad_scan_in_3``   ``scan_in[3]``   ``sg13g2_IOPadIn``          in                scan chain 3 input (samp_clk)
east   4      ``u_pad_scan_in_4``   ``scan_in[4]``   ``sg13g2_IOPadIn``          in                scan chain 4 input (spi_sclk)
east   5      ``u_pad_scan_out_4``  ``scan_out[4]``  ``sg13g2_IOPadOut16mA``     out               scan chain 4 output (spi_sclk)
=====  =====  ====================  ===============  ==========================  ================  =================================

Placement along the edges
-------------------------

The south pads form one contiguous row with pad fillers between them, since
they set the die width (see :doc:`plan`). ``samp_clk`` sits in the middle of
the sample group, and ``rec_clk`` in the middle of the record group.

On the north edge ``core_clk`` is centred on the die's vertical centre line,
and the other pads follow at a pitch of 180 um on either side of it. The
three core supply pairs are centred at about one sixth, one half and five
sixths of the die width, with the middle pair on either side of
``core_clk``. The order of the other north pads is a choice of this
floorplan. The two I/O supply pairs sit at about one third and two thirds
of the width. ``rst_n`` and ``io_rst_n`` sit west of the middle supply pair.
The scan inputs are west of the centre and the scan outputs east of it:
``scan_in[0]`` at the west end, ``scan_in[1]`` and ``scan_in[2]`` between
the west core supply pair and the first I/O supply pair, ``scan_out[0]``
and ``scan_out[1]`` east of the middle supply pair, and ``scan_out[2]`` and
``scan_out[3]`` between the second I/O supply pair and the east core supply
pair. Pad fillers fill the gaps.

On the west and east edges the core supply pair is the southern pair of
pads, so that it stands nearest the logic band, which draws most of the core
current. The SPI pads follow on the west edge and the scan pads on the east.
