module tcf_chip (
  input [31:0] samp_d,
  input samp_clk,
  output [7:0] rec_d,
  output rec_clk,
  output rec_valid,
  input spi_sclk,
  input spi_cs_n,
  input spi_mosi,
  output spi_miso,
  input core_clk,
  input rst_n,
  input io_rst_n,
  input scan_en,
  input [4:0] scan_in,
  output [4:0] scan_out
);

  wire [31:0] samp_d_core;
  wire samp_clk_core;
  wire core_clk_core;
  wire rst_n_core;
  wire io_rst_n_core;
  wire spi_sclk_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire scan_en_core;
  wire [4:0] scan_in_core;
  wire [7:0] rec_d_core;
  wire rec_clk_core;
  wire rec_valid_core;
  wire spi_miso_core;
  wire spi_miso_en_core;
  wire [4:0] scan_out_core;

  tcf_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .samp_clk(samp_clk_core),
    .io_rst_n(io_rst_n_core),
    .samp_d(samp_d_core),
    .rec_d(rec_d_core),
    .rec_valid(rec_valid_core),
    .rec_clk(rec_clk_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .spi_miso_en(spi_miso_en_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core)
  );

  // sample bus
  sg13g2_IOPadIn u_pad_samp_d_0 (.pad(samp_d[0]), .p2c(samp_d_core[0]));
  sg13g2_IOPadIn u_pad_samp_d_1 (.pad(samp_d[1]), .p2c(samp_d_core[1]));
  sg13g2_IOPadIn u_pad_samp_d_2 (.pad(samp_d[2]), .p2c(samp_d_core[2]));
  sg13g2_IOPadIn u_pad_samp_d_3 (.pad(samp_d[3]), .p2c(samp_d_core[3]));
  sg13g2_IOPadIn u_pad_samp_d_4 (.pad(samp_d[4]), .p2c(samp_d_core[4]));
  sg13g2_IOPadIn u_pad_samp_d_5 (.pad(samp_d[5]), .p2c(samp_d_core[5]));
  sg13g2_IOPadIn u_pad_samp_d_6 (.pad(samp_d[6]), .p2c(samp_d_core[6]));
  sg13g2_IOPadIn u_pad_samp_d_7 (.pad(samp_d[7]), .p2c(samp_d_core[7]));
  sg13g2_IOPadIn u_pad_samp_d_8 (.pad(samp_d[8]), .p2c(samp_d_core[8]));
  sg13g2_IOPadIn u_pad_samp_d_9 (.pad(samp_d[9]), .p2c(samp_d_core[9]));
  sg13g2_IOPadIn u_pad_samp_d_10 (.pad(samp_d[10]), .p2c(samp_d_core[10]));
  sg13g2_IOPadIn u_pad_samp_d_11 (.pad(samp_d[11]), .p2c(samp_d_core[11]));
  sg13g2_IOPadIn u_pad_samp_d_12 (.pad(samp_d[12]), .p2c(samp_d_core[12]));
  sg13g2_IOPadIn u_pad_samp_d_13 (.pad(samp_d[13]), .p2c(samp_d_core[13]));
  sg13g2_IOPadIn u_pad_samp_d_14 (.pad(samp_d[14]), .p2c(samp_d_core[14]));
  sg13g2_IOPadIn u_pad_samp_d_15 (.pad(samp_d[15]), .p2c(samp_d_core[15]));
  sg13g2_IOPadIn u_pad_samp_d_16 (.pad(samp_d[16]), .p2c(samp_d_core[16]));
  sg13g2_IOPadIn u_pad_samp_d_17 (.pad(samp_d[17]), .p2c(samp_d_core[17]));
  sg13g2_IOPadIn u_pad_samp_d_18 (.pad(samp_d[18]), .p2c(samp_d_core[18]));
  sg13g2_IOPadIn u_pad_samp_d_19 (.pad(samp_d[19]), .p2c(samp_d_core[19]));
  sg13g2_IOPadIn u_pad_samp_d_20 (.pad(samp_d[20]), .p2c(samp_d_core[20]));
  sg13g2_IOPadIn u_pad_samp_d_21 (.pad(samp_d[21]), .p2c(samp_d_core[21]));
  sg13g2_IOPadIn u_pad_samp_d_22 (.pad(samp_d[22]), .p2c(samp_d_core[22]));
  sg13g2_IOPadIn u_pad_samp_d_23 (.pad(samp_d[23]), .p2c(samp_d_core[23]));
  sg13g2_IOPadIn u_pad_samp_d_24 (.pad(samp_d[24]), .p2c(samp_d_core[24]));
  sg13g2_IOPadIn u_pad_samp_d_25 (.pad(samp_d[25]), .p2c(samp_d_core[25]));
  sg13g2_IOPadIn u_pad_samp_d_26 (.pad(samp_d[26]), .p2c(samp_d_core[26]));
  sg13g2_IOPadIn u_pad_samp_d_27 (.pad(samp_d[27]), .p2c(samp_d_core[27]));
  sg13g2_IOPadIn u_pad_samp_d_28 (.pad(samp_d[28]), .p2c(samp_d_core[28]));
  sg13g2_IOPadIn u_pad_samp_d_29 (.pad(samp_d[29]), .p2c(samp_d_core[29]));
  sg13g2_IOPadIn u_pad_samp_d_30 (.pad(samp_d[30]), .p2c(samp_d_core[30]));
  sg13g2_IOPadIn u_pad_samp_d_31 (.pad(samp_d[31]), .p2c(samp_d_core[31]));
  sg13g2_IOPadIn u_pad_samp_clk (.pad(samp_clk), .p2c(samp_clk_core));

  // record bus
  sg13g2_IOPadOut30mA u_pad_rec_d_0 (.pad(rec_d[0]), .c2p(rec_d_core[0]));
  sg13g2_IOPadOut30mA u_pad_rec_d_1 (.pad(rec_d[1]), .c2p(rec_d_core[1]));
  sg13g2_IOPadOut30mA u_pad_rec_d_2 (.pad(rec_d[2]), .c2p(rec_d_core[2]));
  sg13g2_IOPadOut30mA u_pad_rec_d_3 (.pad(rec_d[3]), .c2p(rec_d_core[3]));
  sg13g2_IOPadOut30mA u_pad_rec_d_4 (.pad(rec_d[4]), .c2p(rec_d_core[4]));
  sg13g2_IOPadOut30mA u_pad_rec_d_5 (.pad(rec_d[5]), .c2p(rec_d_core[5]));
  sg13g2_IOPadOut30mA u_pad_rec_d_6 (.pad(rec_d[6]), .c2p(rec_d_core[6]));
  sg13g2_IOPadOut30mA u_pad_rec_d_7 (.pad(rec_d[7]), .c2p(rec_d_core[7]));
  sg13g2_IOPadOut30mA u_pad_rec_clk (.pad(rec_clk), .c2p(rec_clk_core));
  sg13g2_IOPadOut30mA u_pad_rec_valid (.pad(rec_valid), .c2p(rec_valid_core));

  // spi
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_en_core));

  // clock and resets
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_io_rst_n (.pad(io_rst_n), .p2c(io_rst_n_core));

  // scan
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));

  // core supply
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();

  // i/o supply
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

endmodule
