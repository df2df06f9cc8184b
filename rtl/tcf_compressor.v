module tcf_compressor (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             in_valid,
  input             in_first,
  input      [15:0] in_early,
  input      [15:0] in_late,
  input      [15:0] change_early,
  input      [15:0] change_late,
  input      [15:0] glitch_early,
  input      [15:0] glitch_late,
  output reg        rec0_valid,
  output     [63:0] rec0_data,
  output reg        rec1_valid,
  output     [63:0] rec1_data
);

  // transport stage from the channel slices
  reg        word_valid;
  reg        word_first;
  reg [15:0] state_early;
  reg [15:0] state_late;
  reg [15:0] changed_early;
  reg [15:0] changed_late;
  reg [15:0] flag_early;
  reg [15:0] flag_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      state_early <= 16'd0;
      state_late <= 16'd0;
      changed_early <= 16'd0;
      changed_late <= 16'd0;
      flag_early <= 16'd0;
      flag_late <= 16'd0;
    end else begin
      word_valid <= in_valid;
      word_first <= in_first;
      state_early <= in_early;
      state_late <= in_late;
      changed_early <= change_early;
      changed_late <= change_late;
      flag_early <= glitch_early;
      flag_late <= glitch_late;
    end
  end

  // the two instants of a word are stamped {word_count, 0} and
  // {word_count, 1}, so only the upper 31 bits are counted
  wire        count_clk;
  reg  [30:0] word_count;
  wire [30:0] word_index;

  tcf_clock_gate u_count_gate (
    .clk(clk),
    .enable(word_valid),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  assign word_index = word_first ? 31'd0 : word_count;

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 31'd0;
    end else if (word_first) begin
      word_count <= 31'd1;
    end else begin
      word_count <= word_count + 31'd1;
    end
  end

  // record forming, with one word index register for both records
  wire early_record;
  wire late_record;

  reg [31:0] rec0_body;
  reg [31:0] rec1_body;
  reg [30:0] record_index;
  reg        rec0_late;

  assign early_record = |changed_early;
  assign late_record = |changed_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec0_valid <= 1'b0;
      rec1_valid <= 1'b0;
      rec0_body <= 32'd0;
      rec1_body <= 32'd0;
      record_index <= 31'd0;
      rec0_late <= 1'b0;
    end else begin
      rec0_valid <= word_valid & (early_record | late_record);
      rec1_valid <= word_valid & early_record & late_record;
      rec0_body <= early_record ? {state_early, flag_early} : {state_late, flag_late};
      rec1_body <= {state_late, flag_late};
      record_index <= word_index;
      rec0_late <= ~early_record;
    end
  end

  assign rec0_data = {rec0_body, record_index, rec0_late};
  assign rec1_data = {rec1_body, record_index, 1'b1};

endmodule
