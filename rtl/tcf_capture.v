module tcf_capture (
  input         samp_clk,
  input         samp_rst_n,
  input  [31:0] samp_d,
  input         core_clk,
  input         core_rst_n,
  input         scan_en,
  output        word_valid,
  output [31:0] word_data,
  input         word_pop,
  output        sample_link_up,
  output        sample_partner_reset
);

  // input registers at the pad row
  wire [31:0] sample_word;

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_channel
      reg [1:0] pad_q;

      always @(posedge samp_clk or negedge samp_rst_n) begin
        if (!samp_rst_n) begin
          pad_q <= 2'b00;
        end else begin
          pad_q <= samp_d[2*channel +: 2];
        end
      end

      assign sample_word[2*channel +: 2] = pad_q;
    end
  endgenerate

  // sample fifo, offered a word on every samp_clk edge
  tcf_async_fifo #(
    .WIDTH(32),
    .ADDR_BITS(3)
  ) u_sample_fifo (
    .wclk(samp_clk),
    .wrst_n(samp_rst_n),
    .w_push(1'b1),
    .w_data(sample_word),
    .w_ready(),
    .w_open(),
    .w_flush(),
    .w_count(),
    .rclk(core_clk),
    .rrst_n(core_rst_n),
    .r_valid(word_valid),
    .r_data(word_data),
    .r_pop(word_pop),
    .r_open(sample_link_up),
    .r_flush(sample_partner_reset),
    .scan_en(scan_en)
  );

endmodule
