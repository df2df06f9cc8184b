module tcf_deskew_channel #(
  parameter DESKEW_DEPTH = 32
) (
  input                              clk,
  input                              rst_n,
  input                              scan_en,
  input                              in_valid,
  input                              in_early,
  input                              in_late,
  input  [$clog2(DESKEW_DEPTH)-1:0] delay,
  output reg                         out_early,
  output reg                         out_late
);

  wire history_clk;

  reg  [DESKEW_DEPTH:0]   history;
  wire [DESKEW_DEPTH-1:0] late_taps;
  wire [DESKEW_DEPTH-1:0] early_taps;

  tcf_clock_gate u_history_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(history_clk)
  );

  // history, newest instant at bit 0
  always @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= {(DESKEW_DEPTH + 1){1'b0}};
    end else begin
      history <= {history[DESKEW_DEPTH-2:0], in_early, in_late};
    end
  end

  // delay selectors, late = history[delay] and early = history[delay + 1].
  // The register file clamps delays to DESKEW_DEPTH - 1, so a select beyond
  // the taps of a non-power-of-two depth is left undefined.
  assign late_taps = history[DESKEW_DEPTH-1:0];
  assign early_taps = history[DESKEW_DEPTH:1];

  // ungated, because the selection only moves with the history or the delay
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_early <= 1'b0;
      out_late <= 1'b0;
    end else begin
      out_early <= early_taps[delay];
      out_late <= late_taps[delay];
    end
  end

endmodule
