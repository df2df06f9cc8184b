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
  // follows the pad instead
  assign rst_n_out = scan_en ? rst_n_in : sync_q;

endmodule
