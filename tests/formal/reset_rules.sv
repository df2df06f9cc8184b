// Clocks and resets within the rules for operation. One step is 1.25 ns:
// core_clk runs at 6 steps, samp_clk at 8 steps and may be held low for any
// number of steps, which also gives it every phase. Each reset lasts at
// least its minimum length, and after a release neither reset is asserted
// again for 32 samp_clk cycles unless the other one is low at that time.
module reset_rules (
  input      samp_hold,
  input      rst_n,
  input      io_rst_n,
  output     core_clk,
  output     samp_clk
);

  reg [2:0] core_phase;
  reg [2:0] samp_phase;
  reg       started;
  reg       rst_n_before;
  reg       io_rst_n_before;
  reg       samp_clk_before;
  reg [5:0] rst_low_steps;
  reg [5:0] io_low_steps;
  reg [5:0] samp_edges_since_release;

  assign core_clk = core_phase >= 3'd3;
  assign samp_clk = samp_phase[2];

  wire samp_rise = samp_clk & ~samp_clk_before;
  wire rst_rise = rst_n & ~rst_n_before;
  wire io_rise = io_rst_n & ~io_rst_n_before;
  wire rst_fall = ~rst_n & rst_n_before;
  wire io_fall = ~io_rst_n & io_rst_n_before;

  always @($global_clock) begin
    started <= 1'b1;
    core_phase <= core_phase == 3'd5 ? 3'd0 : core_phase + 3'd1;
    if (!(samp_hold && !samp_clk))
      samp_phase <= samp_phase + 3'd1;
    rst_n_before <= rst_n;
    io_rst_n_before <= io_rst_n;
    samp_clk_before <= samp_clk;
    rst_low_steps <= rst_n ? 6'd0 : (rst_low_steps == 6'd63 ? 6'd63 : rst_low_steps + 6'd1);
    io_low_steps <= io_rst_n ? 6'd0 : (io_low_steps == 6'd63 ? 6'd63 : io_low_steps + 6'd1);
    if (rst_rise || io_rise)
      samp_edges_since_release <= 6'd0;
    else if (samp_rise && samp_edges_since_release != 6'd63)
      samp_edges_since_release <= samp_edges_since_release + 6'd1;
  end

  // 4 core_clk periods of 6 steps and 4 samp_clk periods of 8 steps
  always @(*) begin
    if (!started)
      assume (!rst_n && !io_rst_n);
    if (rst_rise)
      assume (rst_low_steps >= 6'd24);
    if (io_rise)
      assume (io_low_steps >= 6'd32);
    if (started && rst_fall && samp_edges_since_release < 6'd32)
      assume (!io_rst_n);
    if (started && io_fall && samp_edges_since_release < 6'd32)
      assume (!rst_n);
  end

endmodule
