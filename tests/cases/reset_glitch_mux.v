module tcf_chip (core_clk, rst_n, scan_en, d, q);
  input core_clk;
  input rst_n;
  input scan_en;
  input d;
  output q;

  wire scan_en_core;
  wire sync_q;
  wire sync_q_n;
  wire pad_term;
  wire core_rst_n;

  // the bypass as synthesis built it from gates: scan_en ? rst_n : sync_q
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_inv_1 u_sync_inv (.A(sync_q), .Y(sync_q_n));
  sg13g2_nand2_1 u_pad_nand (.A(rst_n), .B(scan_en_core), .Y(pad_term));
  sg13g2_o21ai_1 u_bypass (.A1(scan_en_core), .A2(sync_q_n), .B1(pad_term), .Y(core_rst_n));
  sg13g2_dfrbpq_1 u_sync_q (.CLK(core_clk), .D(d), .RESET_B(rst_n), .Q(sync_q));
  sg13g2_dfrbpq_1 u_flop (.CLK(core_clk), .D(d), .RESET_B(core_rst_n), .Q(q));
endmodule
