`timescale 1ns/1ps

module tb_tcf_datapath;

  parameter DESKEW_DEPTH = 32;
  parameter SEED = 1;

  localparam DELAY_BITS = $clog2(DESKEW_DEPTH);
  localparam LATENCY = 5;
  localparam RING = 16;
  localparam MAX_INSTANTS = 262144;
  localparam MAX_RECORDS = 8192;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg in_valid = 1'b0;
  reg [31:0] in_word = 32'd0;
  reg capture_enable = 1'b0;
  reg capture_start = 1'b0;
  reg [16*DELAY_BITS-1:0] delay = {(16*DELAY_BITS){1'b0}};
  reg [15:0] period = 16'd0;

  wire deskew_valid;
  wire deskew_first;
  wire [15:0] deskew_early;
  wire [15:0] deskew_late;
  wire glitch_valid;
  wire glitch_first;
  wire [15:0] state_early;
  wire [15:0] state_late;
  wire [15:0] change_early;
  wire [15:0] change_late;
  wire [15:0] glitch_early;
  wire [15:0] glitch_late;
  wire rec0_valid;
  wire [63:0] rec0_data;
  wire rec1_valid;
  wire [63:0] rec1_data;

  always #3.75 clk = ~clk;

  tcf_deskew #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_deskew (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_word(in_word),
    .capture_enable(capture_enable),
    .capture_start(capture_start),
    .delay(delay),
    .out_valid(deskew_valid),
    .out_first(deskew_first),
    .out_early(deskew_early),
    .out_late(deskew_late)
  );

  tcf_glitch u_glitch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(deskew_valid),
    .in_first(deskew_first),
    .in_early(deskew_early),
    .in_late(deskew_late),
    .period(period),
    .out_valid(glitch_valid),
    .out_first(glitch_first),
    .out_early(state_early),
    .out_late(state_late),
    .change_early(change_early),
    .change_late(change_late),
    .glitch_early(glitch_early),
    .glitch_late(glitch_late)
  );

  tcf_compressor u_compressor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(glitch_valid),
    .in_first(glitch_first),
    .in_early(state_early),
    .in_late(state_late),
    .change_early(change_early),
    .change_late(change_late),
    .glitch_early(glitch_early),
    .glitch_late(glitch_late),
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data)
  );

  integer edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // reference model
  // every sample word popped since reset is kept, and a deskewed instant i of
  // channel c is input instant i - delay (zero before the first word)
  reg [15:0] samples [0:MAX_INSTANTS-1];
  integer sample_count = 0;

  integer model_delay [0:15];
  reg [15:0] model_period = 16'd0;
  reg model_open = 1'b0;
  reg model_first = 1'b0;
  integer model_origin = 0;
  reg [15:0] model_last = 16'd0;
  integer model_run [0:15];
  reg [15:0] model_known = 16'd0;

  reg exp_valid0 [0:RING-1];
  reg exp_valid1 [0:RING-1];
  reg [63:0] exp_data0 [0:RING-1];
  reg [63:0] exp_data1 [0:RING-1];

  function [15:0] deskewed(input integer instant);
    integer c;
    integer source;
    begin
      for (c = 0; c < 16; c = c + 1) begin
        source = instant - model_delay[c];
        if (source >= 0) begin
          deskewed[c] = samples[source][c];
        end else begin
          deskewed[c] = 1'b0;
        end
      end
    end
  endfunction

  task model_word(input integer slot);
    integer k;
    integer c;
    integer instant;
    integer count;
    reg [15:0] states;
    reg [15:0] changes;
    reg [15:0] glitches;
    reg [31:0] stamp;
    begin
      count = 0;
      for (k = 0; k < 2; k = k + 1) begin
        instant = sample_count - 2 + k;
        states = deskewed(instant);
        changes = 16'd0;
        glitches = 16'd0;
        if (model_first && k == 0) begin
          model_origin = instant;
          model_last = states;
          model_known = 16'd0;
          for (c = 0; c < 16; c = c + 1) begin
            model_run[c] = 1;
          end
        end else begin
          for (c = 0; c < 16; c = c + 1) begin
            if (states[c] != model_last[c]) begin
              changes[c] = 1'b1;
              glitches[c] = model_known[c] && (model_run[c] < model_period);
              model_run[c] = 1;
              model_known[c] = 1'b1;
            end else if (model_run[c] < 65535) begin
              model_run[c] = model_run[c] + 1;
            end
          end
          model_last = states;
        end
        if (changes != 16'd0) begin
          stamp = instant - model_origin;
          if (count == 0) begin
            exp_valid0[slot] = 1'b1;
            exp_data0[slot] = {states, glitches, stamp};
          end else begin
            exp_valid1[slot] = 1'b1;
            exp_data1[slot] = {states, glitches, stamp};
          end
          count = count + 1;
        end
      end
      model_first = 1'b0;
    end
  endtask

  // checking and record log
  integer mismatches = 0;
  integer test_mismatches = 0;
  integer passed = 0;
  integer failed = 0;
  reg [63:0] observed [0:MAX_RECORDS-1];
  integer observed_count = 0;

  task check_outputs;
    integer slot;
    reg bad;
    begin
      slot = edge_count % RING;
      bad = 1'b0;
      if (rec0_valid !== exp_valid0[slot] || rec1_valid !== exp_valid1[slot]) begin
        bad = 1'b1;
      end
      if (exp_valid0[slot] && rec0_data !== exp_data0[slot]) begin
        bad = 1'b1;
      end
      if (exp_valid1[slot] && rec1_data !== exp_data1[slot]) begin
        bad = 1'b1;
      end
      if (bad) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10) begin
          $display("mismatch at edge %0d: rec0 %b %h rec1 %b %h, expected rec0 %b %h rec1 %b %h",
            edge_count, rec0_valid, rec0_data, rec1_valid, rec1_data,
            exp_valid0[slot], exp_data0[slot], exp_valid1[slot], exp_data1[slot]);
        end
      end
      if (rec0_valid === 1'b1 && observed_count < MAX_RECORDS) begin
        observed[observed_count] = rec0_data;
        observed_count = observed_count + 1;
      end
      if (rec1_valid === 1'b1 && observed_count < MAX_RECORDS) begin
        observed[observed_count] = rec1_data;
        observed_count = observed_count + 1;
      end
      exp_valid0[slot] = 1'b0;
      exp_valid1[slot] = 1'b0;
    end
  endtask

  // register-side controls, applied with the next step
  reg next_enable = 1'b0;
  reg next_start = 1'b0;
  reg [16*DELAY_BITS-1:0] next_delay = {(16*DELAY_BITS){1'b0}};
  reg [15:0] next_period = 16'd0;
  reg load_after_start = 1'b0;
  reg [16*DELAY_BITS-1:0] start_delay;
  reg [15:0] start_period;
  integer words_captured = 0;
  integer seed = SEED;

  task step(input valid, input [15:0] early, input [15:0] late);
    integer slot;
    integer c;
    begin
      @(negedge clk);
      check_outputs;
      in_valid = valid;
      for (c = 0; c < 16; c = c + 1) begin
        in_word[2*c] = valid ? early[c] : $random(seed);
        in_word[2*c+1] = valid ? late[c] : $random(seed);
      end
      capture_enable = next_enable;
      capture_start = next_start;
      delay = next_delay;
      period = next_period;

      slot = (edge_count + LATENCY) % RING;
      if (valid) begin
        samples[sample_count] = early;
        samples[sample_count + 1] = late;
        sample_count = sample_count + 2;
      end
      if (next_start) begin
        model_open = 1'b1;
        model_first = 1'b1;
      end
      if (!next_enable) begin
        model_open = 1'b0;
      end
      if (valid && model_open) begin
        model_word(slot);
        words_captured = words_captured + 1;
      end

      next_start = 1'b0;
      if (load_after_start) begin
        next_delay = start_delay;
        next_period = start_period;
        load_after_start = 1'b0;
      end
    end
  endtask

  task idle(input integer cycles);
    integer n;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        step(1'b0, 16'd0, 16'd0);
      end
    end
  endtask

  // the shadow registers load the active values either in the start cycle
  // or one cycle after it, and both must give the same records
  task start_capture(input [16*DELAY_BITS-1:0] new_delay, input [15:0] new_period, input load_late);
    integer c;
    begin
      next_enable = 1'b1;
      next_start = 1'b1;
      for (c = 0; c < 16; c = c + 1) begin
        model_delay[c] = new_delay[c*DELAY_BITS +: DELAY_BITS];
      end
      model_period = new_period;
      if (load_late) begin
        start_delay = new_delay;
        start_period = new_period;
        load_after_start = 1'b1;
      end else begin
        next_delay = new_delay;
        next_period = new_period;
      end
    end
  endtask

  task stop_capture;
    begin
      next_enable = 1'b0;
    end
  endtask

  task begin_test;
    begin
      test_mismatches = mismatches;
      observed_count = 0;
      words_captured = 0;
    end
  endtask

  // stop and let the pipeline run empty
  task drain;
    begin
      stop_capture;
      idle(LATENCY + 3);
    end
  endtask

  task end_test(input [8*32-1:0] name, input directed_ok);
    begin
      if (mismatches == test_mismatches && directed_ok) begin
        passed = passed + 1;
        $display("PASS %0s (depth %0d, %0d words, %0d records)", name, DESKEW_DEPTH, words_captured, observed_count);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s (depth %0d, %0d model mismatches, directed check %0s)", name, DESKEW_DEPTH,
          mismatches - test_mismatches, directed_ok ? "ok" : "failed");
      end
    end
  endtask

  function [16*DELAY_BITS-1:0] random_delays(input integer limit);
    integer c;
    integer value;
    begin
      for (c = 0; c < 16; c = c + 1) begin
        if (c == 0) begin
          value = 0;
        end else if (c == 15) begin
          value = limit - 1;
        end else begin
          value = {$random(seed)} % limit;
        end
        random_delays[c*DELAY_BITS +: DELAY_BITS] = value;
      end
    end
  endfunction

  function [16*DELAY_BITS-1:0] uniform_delays(input integer value);
    integer c;
    begin
      for (c = 0; c < 16; c = c + 1) begin
        uniform_delays[c*DELAY_BITS +: DELAY_BITS] = value;
      end
    end
  endfunction

  function [15:0] saturation_level(input integer instant);
    begin
      saturation_level = 16'd0;
      saturation_level[0] = (instant >= 4) && (instant < 4 + 65534);
      saturation_level[1] = (instant >= 4) && (instant < 4 + 65535);
      saturation_level[2] = (instant >= 4) && (instant < 4 + 70000);
      saturation_level[3] = (instant >= 5) && (instant < 5 + 65534);
      saturation_level[4] = (instant >= 5) && (instant < 5 + 65535);
    end
  endfunction

  // hold every channel at one level long enough to fill the history
  task preroll(input [15:0] level);
    integer n;
    begin
      for (n = 0; n < DESKEW_DEPTH + 2; n = n + 1) begin
        step(1'b1, level, level);
      end
    end
  endtask

  // random pulse source, runs of 1 to 7 instants with a few long ones
  reg [15:0] random_level = 16'd0;
  integer random_left [0:15];

  task random_instant(output [15:0] value);
    integer c;
    begin
      for (c = 0; c < 16; c = c + 1) begin
        if (random_left[c] <= 0) begin
          random_level[c] = ~random_level[c];
          if ({$random(seed)} % 8 == 0) begin
            random_left[c] = 8 + {$random(seed)} % 40;
          end else begin
            random_left[c] = 1 + {$random(seed)} % 7;
          end
        end
        random_left[c] = random_left[c] - 1;
      end
      value = random_level;
    end
  endtask

  integer n;
  integer k;
  integer c;
  integer session;
  integer aligned_edge;
  integer gap_mode;
  reg ok;
  reg [15:0] early;
  reg [15:0] late;
  reg [15:0] glitch_seen;
  reg [16*DELAY_BITS-1:0] delays;

  initial begin
    for (k = 0; k < RING; k = k + 1) begin
      exp_valid0[k] = 1'b0;
      exp_valid1[k] = 1'b0;
      exp_data0[k] = 64'd0;
      exp_data1[k] = 64'd0;
    end
    for (c = 0; c < 16; c = c + 1) begin
      model_delay[c] = 0;
      model_run[c] = 0;
      random_left[c] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // virus: every channel toggles at every instant, one word per cycle
    begin_test;
    preroll(16'h0000);
    start_capture(uniform_delays(0), 16'd2, 1'b0);
    for (n = 0; n < 400; n = n + 1) begin
      step(1'b1, 16'hffff, 16'h0000);
    end
    drain;
    ok = (observed_count == 2 * 400 - 1);
    for (k = 1; k < observed_count; k = k + 1) begin
      if (observed[k][47:32] != 16'hffff) begin
        ok = 1'b0;
      end
    end
    end_test("virus", ok);

    // the same toggling with a period of one instant flags nothing
    begin_test;
    preroll(16'h0000);
    start_capture(uniform_delays(0), 16'd1, 1'b0);
    for (n = 0; n < 100; n = n + 1) begin
      step(1'b1, 16'hffff, 16'h0000);
    end
    drain;
    ok = (observed_count == 2 * 100 - 1);
    for (k = 0; k < observed_count; k = k + 1) begin
      if (observed[k][47:32] != 16'h0000) begin
        ok = 1'b0;
      end
    end
    end_test("period_one", ok);

    // two-instant pulses, channels 8 to 15 one instant later, period 3
    begin_test;
    preroll(16'h0000);
    start_capture(uniform_delays(0), 16'd3, 1'b0);
    for (n = 0; n < 400; n = n + 1) begin
      early = {{8{n[0]}}, {8{n[0]}}};
      late = {{8{~n[0]}}, {8{n[0]}}};
      if (n % 4 == 3) begin
        idle(1);
      end
      step(1'b1, early, late);
    end
    drain;
    ok = (observed_count == 2 * 400 - 1);
    for (k = 2; k < observed_count; k = k + 1) begin
      if (observed[k][47:32] != (observed[k][0] ? 16'hff00 : 16'h00ff)) begin
        ok = 1'b0;
      end
    end
    end_test("virus_data", ok);

    // one edge on every channel, skewed at the input by its own delay
    begin_test;
    preroll(16'h0000);
    delays = random_delays(DESKEW_DEPTH);
    start_capture(delays, 16'd4, 1'b0);
    aligned_edge = 2 * DESKEW_DEPTH + 10;
    for (n = 0; n < DESKEW_DEPTH + 20; n = n + 1) begin
      for (c = 0; c < 16; c = c + 1) begin
        early[c] = (2 * n >= aligned_edge - model_delay[c]);
        late[c] = (2 * n + 1 >= aligned_edge - model_delay[c]);
      end
      if (n % 4 == 2) begin
        idle(1);
      end
      step(1'b1, early, late);
    end
    drain;
    ok = (observed_count == 1) && (observed[0] == {16'hffff, 16'h0000, 32'd0 + aligned_edge});
    end_test("aligned_edge", ok);

    // channel 3 is high long before enable and falls after it. Channels 4
    // to 11 change while capture is off, inside the old delays' reach but
    // outside the new ones', so a word selected with an old delay would show
    // a false edge. The start comes in a cycle without a word and the active
    // values load one cycle after it.
    begin_test;
    next_delay = uniform_delays(DESKEW_DEPTH - 1);
    preroll(16'ha5cb);
    for (n = 0; n < DESKEW_DEPTH / 4; n = n + 1) begin
      step(1'b1, 16'haa3b, 16'haa3b);
    end
    delays = random_delays(DESKEW_DEPTH / 2);
    start_capture(delays, 16'd1000, 1'b1);
    idle(1);
    for (n = 0; n < DESKEW_DEPTH + 20; n = n + 1) begin
      if (n < 10) begin
        step(1'b1, 16'haa3b, 16'haa3b);
      end else begin
        step(1'b1, 16'haa33, 16'haa33);
      end
    end
    drain;
    ok = (observed_count == 1) && (observed[0][63:32] == {16'haa33, 16'h0000});
    end_test("enable_start_state", ok);

    // random pulses, delays, periods, gaps and restarts
    begin_test;
    glitch_seen = 16'd0;
    for (session = 0; session < 8; session = session + 1) begin
      delays = random_delays(DESKEW_DEPTH);
      gap_mode = session % 3;
      for (n = 0; n < ((session == 4) ? 0 : 20); n = n + 1) begin
        random_instant(early);
        random_instant(late);
        step(1'b1, early, late);
      end
      start_capture(delays, session, session[0]);
      for (n = 0; n < 300; n = n + 1) begin
        random_instant(early);
        random_instant(late);
        if (gap_mode == 1 && n % 4 == 3) begin
          idle(1);
        end
        if (gap_mode == 2 && {$random(seed)} % 3 == 0) begin
          idle(1 + {$random(seed)} % 3);
        end
        step(1'b1, early, late);
      end
      stop_capture;
      for (n = 0; n < session % 4; n = n + 1) begin
        random_instant(early);
        random_instant(late);
        step(1'b1, early, late);
      end
    end
    drain;
    for (k = 0; k < observed_count; k = k + 1) begin
      glitch_seen = glitch_seen | observed[k][47:32];
    end
    ok = (observed_count > 1000) && (glitch_seen == 16'hffff);
    end_test("random_sessions", ok);

    // window compare at the top of the 16-bit run: runs of 65534 end
    // flagged (channel 0 at an early, channel 3 at a late instant), runs of
    // 65535 (channels 1 and 4) and a saturated run (channel 2) do not
    begin_test;
    preroll(16'h0000);
    start_capture(uniform_delays(0), 16'hffff, 1'b0);
    for (n = 0; n < 35010; n = n + 1) begin
      step(1'b1, saturation_level(2 * n), saturation_level(2 * n + 1));
    end
    drain;
    glitch_seen = 16'd0;
    for (k = 0; k < observed_count; k = k + 1) begin
      glitch_seen = glitch_seen | observed[k][47:32];
    end
    ok = (observed_count == 6) && (glitch_seen == 16'h0009);
    end_test("run_saturation", ok);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
