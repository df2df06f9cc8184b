module tcf_glitch (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input         in_first,
  input  [15:0] in_early,
  input  [15:0] in_late,
  input  [15:0] period,
  output reg    out_valid,
  output reg    out_first,
  output [15:0] out_early,
  output [15:0] out_late,
  output [15:0] change_early,
  output [15:0] change_late,
  output [15:0] glitch_early,
  output [15:0] glitch_late
);

  wire period_above_one;

  assign period_above_one = |period[15:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_channel
      tcf_glitch_channel u_channel (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_first(in_first),
        .in_early(in_early[c]),
        .in_late(in_late[c]),
        .period(period),
        .period_above_one(period_above_one),
        .out_early(out_early[c]),
        .out_late(out_late[c]),
        .change_early(change_early[c]),
        .change_late(change_late[c]),
        .glitch_early(glitch_early[c]),
        .glitch_late(glitch_late[c])
      );
    end
  endgenerate

endmodule
