module tcf_deskew #(
  parameter DESKEW_DEPTH = 32
) (
  input                                 clk,
  input                                 rst_n,
  input                                 scan_en,
  input                                 in_valid,
  input  [31:0]                         in_word,
  input                                 capture_enable,
  input                                 capture_start,
  input  [16*$clog2(DESKEW_DEPTH)-1:0] delay,
  output reg                            out_valid,
  output reg                            out_first,
  output [15:0]                         out_early,
  output [15:0]                         out_late
);

  localparam DELAY_BITS = $clog2(DESKEW_DEPTH);

  reg  first_pending;
  reg  history_valid;
  reg  history_first;
  wire word_captured;
  wire word_first;

  // capture qualification at the input
  assign word_captured = in_valid & capture_enable;
  assign word_first = word_captured & (capture_start | first_pending);

  // a start without a word in its cycle marks the next captured word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else begin
      first_pending <= ~in_valid & (capture_start | first_pending);
    end
  end

  // valid and first follow the two register stages of every channel
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      history_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      history_valid <= word_captured;
      history_first <= word_first;
      out_valid <= history_valid;
      out_first <= history_first;
    end
  end

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_channel
      tcf_deskew_channel #(
        .DESKEW_DEPTH(DESKEW_DEPTH)
      ) u_channel (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_early(in_word[2*c]),
        .in_late(in_word[2*c+1]),
        .delay(delay[c*DELAY_BITS +: DELAY_BITS]),
        .out_early(out_early[c]),
        .out_late(out_late[c])
      );
    end
  endgenerate

endmodule
