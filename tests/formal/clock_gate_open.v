// every clock gate open, for proofs whose observations do not depend on
// whether a gated register holds or takes its input
module tcf_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  assign gclk = clk;

endmodule
