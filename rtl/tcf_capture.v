module tcf_capture (
  input             samp_clk,
  input             samp_rst_n,
  input      [31:0] samp_d,
  input             core_clk,
  input             core_rst_n,
  input             scan_en,
  output reg        word_valid,
  output reg [31:0] word_data,
  output            sample_link_up,
  output            sample_partner_reset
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

  // sample fifo, offered a word on every samp_clk edge and popped as soon
  // as a word is seen
  wire        sample_waiting;
  wire [31:0] sample_head;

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
    .r_valid(sample_waiting),
    .r_data(sample_head),
    .r_pop(sample_waiting),
    .r_open(sample_link_up),
    .r_flush(sample_partner_reset),
    .scan_en(scan_en)
  );

  // popped word register, one stage for every lane, so that the fanout to
  // the 16 deskew slices starts at a flop
  wire word_clk;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sample_waiting;
    end
  end

  tcf_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(sample_waiting),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_data <= 32'd0;
    end else begin
      word_data <= sample_head;
    end
  end

endmodule
