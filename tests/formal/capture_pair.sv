// capture unit with both reset synchronizers, as tcf_core wires them, beside
// the same with tcf_capture_mutant; every output of the pair must agree in
// every step
module capture_pair (
  input        samp_hold,
  input        rst_n,
  input        io_rst_n,
  input [31:0] samp_d
);

  wire core_clk;
  wire samp_clk;

  reset_rules u_rules (
    .samp_hold(samp_hold),
    .rst_n(rst_n),
    .io_rst_n(io_rst_n),
    .core_clk(core_clk),
    .samp_clk(samp_clk)
  );

  // scan_en is low in operation
  wire scan_en = 1'b0;

  wire core_rst_n;
  wire samp_rst_n;

  tcf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_en(scan_en),
    .rst_n_out(core_rst_n)
  );

  tcf_reset_sync u_samp_reset (
    .clk(samp_clk),
    .rst_n_in(io_rst_n),
    .scan_en(scan_en),
    .rst_n_out(samp_rst_n)
  );

  wire        word_valid [2];
  wire [31:0] word_data [2];
  wire        sample_link_up [2];
  wire        sample_partner_reset [2];

  tcf_capture u_capture (
    .samp_clk(samp_clk),
    .samp_rst_n(samp_rst_n),
    .samp_d(samp_d),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid[0]),
    .word_data(word_data[0]),
    .sample_link_up(sample_link_up[0]),
    .sample_partner_reset(sample_partner_reset[0])
  );

  tcf_capture_mutant u_capture_mutant (
    .samp_clk(samp_clk),
    .samp_rst_n(samp_rst_n),
    .samp_d(samp_d),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid[1]),
    .word_data(word_data[1]),
    .sample_link_up(sample_link_up[1]),
    .sample_partner_reset(sample_partner_reset[1])
  );

  always @(*) begin
    assert (word_valid[0] == word_valid[1]);
    assert (word_data[0] == word_data[1]);
    assert (sample_link_up[0] == sample_link_up[1]);
    assert (sample_partner_reset[0] == sample_partner_reset[1]);
  end

endmodule
