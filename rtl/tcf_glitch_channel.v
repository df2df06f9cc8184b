module tcf_glitch_channel (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input         in_first,
  input         in_early,
  input         in_late,
  input  [15:0] period,
  input         period_above_one,
  output reg    out_early,
  output reg    out_late,
  output reg    change_early,
  output reg    change_late,
  output reg    glitch_early,
  output reg    glitch_late
);

  wire channel_clk;

  reg  [15:0] run_length;
  reg         run_known;

  wire        early_change;
  wire        late_change;
  wire [15:0] run_plus_one;
  wire [16:0] run_plus_two;
  wire        run_short;
  wire        next_run_short;
  wire        early_glitch;
  wire        late_glitch;
  wire [15:0] run_continued;
  wire [15:0] run_next;
  wire        known_next;

  tcf_clock_gate u_channel_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(channel_clk)
  );

  // changes at both instants, out_late holding the last instant of the
  // previous word
  assign early_change = (in_early ^ out_late) & ~in_first;
  assign late_change = in_late ^ in_early;

  // both compares use the stored run, the late one as run + 1 < period,
  // so the late instant does not wait for the early instant's update. The
  // increment comes from the run register alone, which keeps the period
  // broadcast off the carry chain.
  assign run_plus_one = run_length + 16'd1;
  assign run_short = run_length < period;
  assign next_run_short = run_short & (run_plus_one != period);

  assign early_glitch = early_change & run_known & run_short;
  assign late_glitch = late_change & (early_change ? period_above_one : (run_known & ~in_first & next_run_short));

  // run length after the late instant
  assign run_plus_two = {1'b0, run_length} + 17'd2;
  assign run_continued = run_plus_two[16] ? 16'hffff : run_plus_two[15:0];
  assign run_next = late_change ? 16'd1 : ((early_change | in_first) ? 16'd2 : run_continued);
  assign known_next = late_change | early_change | (run_known & ~in_first);

  always @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= 16'd0;
      run_known <= 1'b0;
      out_early <= 1'b0;
      out_late <= 1'b0;
      change_early <= 1'b0;
      change_late <= 1'b0;
      glitch_early <= 1'b0;
      glitch_late <= 1'b0;
    end else begin
      run_length <= run_next;
      run_known <= known_next;
      out_early <= in_early;
      out_late <= in_late;
      change_early <= early_change;
      change_late <= late_change;
      glitch_early <= early_glitch;
      glitch_late <= late_glitch;
    end
  end

endmodule
