module tcf_reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_en,
  output rst_n_out
);

  reg sync_meta;
  reg sync_q;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q <= sync_meta;
    end
  end

  // during scan shift these two flops carry chain data, so the domain reset
  // follows the pad instead. scan_en enters once and uninverted: a mux here
  // can pulse the reset low when scan_en rises after a capture. A low pad
  // clears sync_q at once, so this equals the mux wherever it matters.
  assign rst_n_out = sync_q | (scan_en & rst_n_in);

endmodule
