module tcf_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // one kept flop pair per bit, so that both stages keep their names
  // (g_bit[i].sync_meta, g_bit[i].sync_q) through flattening for the
  // constraints, even where the parent gives the same net another name
  genvar position;
  generate
    for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
      (* keep *) reg sync_meta;
      (* keep *) reg sync_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sync_meta <= 1'b0;
          sync_q <= 1'b0;
        end else begin
          sync_meta <= d[position];
          sync_q <= sync_meta;
        end
      end

      assign q[position] = sync_q;
    end
  endgenerate

endmodule
