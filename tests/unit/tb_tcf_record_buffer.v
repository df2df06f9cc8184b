`timescale 1ns/1ps

module tb_tcf_record_buffer;

  localparam DEPTH = 2048;
  localparam LATENCY = 5;

  // source modes
  localparam SOURCE_OFF = 0;
  localparam SOURCE_SINGLE = 1;
  localparam SOURCE_DOUBLE = 2;
  localparam SOURCE_VIRUS = 3;
  localparam SOURCE_RANDOM = 4;

  // drain modes
  localparam DRAIN_STOP = 0;
  localparam DRAIN_ALWAYS = 1;
  localparam DRAIN_CREDIT = 2;
  localparam DRAIN_RANDOM = 3;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg rec0_valid;
  reg [63:0] rec0_data;
  reg rec1_valid;
  reg [63:0] rec1_data;
  reg host_clear;
  reg drain_ready;
  reg bist_start;

  wire read_issue;
  wire read_valid;
  wire [63:0] read_data;
  wire [11:0] fill;
  wire empty;
  wire full;
  wire [31:0] overrun_count;
  wire [31:0] record_count;
  wire bist_busy;
  wire bist_done;
  wire [7:0] bist_fail;
  wire bist_busy_req;
  wire bist_en;
  wire bist_men;
  wire bist_wen;
  wire bist_ren;
  wire [7:0] bist_addr;
  wire [63:0] bist_din;
  wire [8*64-1:0] bist_dout;
  wire bist_clear;
  wire clear;

  assign clear = host_clear | bist_clear;

  tcf_record_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data),
    .clear(clear),
    .drain_ready(drain_ready),
    .read_issue(read_issue),
    .read_valid(read_valid),
    .read_data(read_data),
    .bist_busy(bist_busy_req),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout),
    .fill(fill),
    .empty(empty),
    .full(full),
    .overrun_count(overrun_count),
    .record_count(record_count)
  );

  tcf_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .bist_busy_req(bist_busy_req),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout),
    .clear(bist_clear)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  // result bookkeeping
  integer passed;
  integer failed;
  integer errors;
  integer shown;

  task check;
    input condition;
    input [8*96-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  task report;
    input [8*80-1:0] text;
    begin
      errors = errors + 1;
      if (shown < 20) begin
        shown = shown + 1;
        $display("  error at %0t: %0s", $time, text);
      end
    end
  endtask

  // reference model of the buffer, updated at every rising edge
  reg [63:0] stored [0:65535];
  reg [31:0] pending_seq [0:15];
  integer pending_due [0:15];
  integer pending_head;
  integer pending_tail;
  integer cycle;
  integer model_write;
  integer model_read;
  integer model_overrun;
  integer model_written;
  integer model_drained;
  integer delivered;
  integer in_flight;
  integer drain_fifo;
  integer drain_phase;
  integer last_stamp;
  integer issued_while_full;
  integer bank_blocked;
  integer double_writes;
  integer overwrites;
  integer bist_reads_out;
  integer functional_in_bist;
  integer model_busy;

  integer start_cycle;
  integer done_cycle;
  integer accepted;
  integer count;
  integer bank0;
  integer bank1;
  integer excess;
  integer expect_issue;
  integer held;
  integer seq;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      model_write = 0;
      model_read = 0;
      model_overrun = 0;
      model_written = 0;
      model_drained = 0;
      pending_head = 0;
      pending_tail = 0;
      in_flight = 0;
      drain_fifo = 0;
      drain_phase = 0;
      last_stamp = -1;
    end else begin
      cycle <= cycle + 1;
      held = model_write - model_read;

      // outputs of the cycle that ends now
      if (fill !== held) begin
        report("fill differs from the model");
      end
      if (empty !== (held == 0)) begin
        report("empty differs from the model");
      end
      if (full !== (held == DEPTH)) begin
        report("full differs from the model");
      end
      if (overrun_count !== model_overrun) begin
        report("overrun_count differs from the model");
      end
      if (record_count !== model_written) begin
        report("record_count differs from the model");
      end

      // writes, overwrite and the read rule
      accepted = !bist_busy_req && !clear;
      count = 0;
      if (accepted && rec0_valid) begin
        count = rec1_valid ? 2 : 1;
      end
      if (!rec0_valid && rec1_valid) begin
        report("bench drove rec1 without rec0");
      end
      bank0 = (count >= 1) ? (model_write % 8) : -1;
      bank1 = (count == 2) ? ((model_write + 1) % 8) : -1;
      if (count >= 1) begin
        stored[model_write % 65536] = rec0_data;
      end
      if (count == 2) begin
        stored[(model_write + 1) % 65536] = rec1_data;
        double_writes = double_writes + 1;
      end
      model_write = model_write + count;
      model_written = model_written + count;
      excess = 0;
      if (model_write - model_read > DEPTH) begin
        excess = model_write - model_read - DEPTH;
        model_read = model_read + excess;
        model_overrun = model_overrun + excess;
        overwrites = overwrites + 1;
      end
      expect_issue = accepted && drain_ready && (model_write > model_read) &&
                     ((model_read % 8) != bank0) && ((model_read % 8) != bank1);
      if (accepted && drain_ready && (model_write > model_read) && !expect_issue) begin
        bank_blocked = bank_blocked + 1;
      end
      if (read_issue !== expect_issue) begin
        report("read_issue differs from the model");
      end
      if (read_issue === 1'b1) begin
        if (model_write - model_read == DEPTH) begin
          issued_while_full = issued_while_full + 1;
        end
        pending_seq[pending_tail % 16] = model_read;
        pending_due[pending_tail % 16] = cycle + LATENCY;
        pending_tail = pending_tail + 1;
        model_read = model_read + 1;
        model_drained = model_drained + 1;
      end
      if (clear) begin
        model_read = model_write;
        model_overrun = 0;
        model_written = 0;
        model_drained = 0;
      end

      // delivery exactly LATENCY cycles after the issue
      if (pending_head != pending_tail && pending_due[pending_head % 16] == cycle) begin
        if (read_valid !== 1'b1) begin
          report("read_valid missing LATENCY cycles after read_issue");
        end else begin
          seq = pending_seq[pending_head % 16];
          if (read_data !== stored[seq % 65536]) begin
            report("read_data differs from the record written");
          end
          if ($signed({1'b0, read_data[31:0]}) <= last_stamp) begin
            report("drained timestamps do not rise strictly");
          end
          last_stamp = read_data[31:0];
          delivered = delivered + 1;
        end
        pending_head = pending_head + 1;
      end else if (read_valid !== 1'b0) begin
        report("read_valid without an issued read");
      end
      if (read_valid === 1'b1 && bist_busy_req) begin
        bist_reads_out = bist_reads_out + 1;
      end
      if (bist_start === 1'b1) begin
        start_cycle = cycle;
      end
      if (bist_done === 1'b1 && done_cycle < start_cycle) begin
        done_cycle = cycle;
      end

      // drain credit model: four slots, one record out per 80 ns
      in_flight = in_flight + (read_issue === 1'b1) - (read_valid === 1'b1);
      drain_fifo = drain_fifo + (read_valid === 1'b1);
      drain_phase = drain_phase + 75;
      if (drain_phase >= 800) begin
        drain_phase = drain_phase - 800;
        if (drain_fifo > 0) begin
          drain_fifo = drain_fifo - 1;
        end
      end
    end
  end

  // macro access rule around every A_BIST_EN change
  integer idle_violations;
  integer bist_en_changes;
  integer read_loads;
  integer stray_loads;

  genvar watched;
  generate
    for (watched = 0; watched < 8; watched = watched + 1) begin : g_watch
      wire en_now;
      wire access_now;
      wire functional_now;
      reg  en_before;
      reg  access_before;

      assign en_now = u_buffer.g_bank[watched].u_bank.u_macro.A_BIST_EN;
      assign functional_now = u_buffer.g_bank[watched].u_bank.u_macro.A_MEN;
      assign access_now = functional_now | u_buffer.g_bank[watched].u_bank.u_macro.A_BIST_MEN;

      always @(posedge clk) begin
        if (rst_n) begin
          if (en_now !== en_before) begin
            bist_en_changes = bist_en_changes + 1;
            if (access_now !== 1'b0 || access_before !== 1'b0) begin
              idle_violations = idle_violations + 1;
            end
          end
          if (en_now === 1'b1 && functional_now !== 1'b0) begin
            functional_in_bist = functional_in_bist + 1;
          end
        end
        en_before <= en_now;
        access_before <= access_now;
      end

      // the read register of a bank clocks only in the cycle after its read
      always @(posedge u_buffer.g_bank[watched].read_clk) begin
        if (rst_n) begin
          read_loads = read_loads + 1;
          if (u_buffer.g_bank[watched].bank_read_done !== 1'b1) begin
            stray_loads = stray_loads + 1;
          end
        end
      end
    end
  endgenerate

  // stimulus, driven 1 ns after each rising edge
  integer source_mode;
  integer drain_mode;
  integer word;
  integer pop_phase;
  integer pick;
  reg [31:0] stamp;

  always @(posedge clk) begin
    #1;
    rec0_valid = 1'b0;
    rec1_valid = 1'b0;
    pick = $random;
    case (source_mode)
      SOURCE_SINGLE: begin
        rec0_valid = 1'b1;
      end
      SOURCE_DOUBLE: begin
        rec0_valid = 1'b1;
        rec1_valid = 1'b1;
      end
      SOURCE_VIRUS: begin
        pop_phase = pop_phase + 3;
        if (pop_phase >= 4) begin
          pop_phase = pop_phase - 4;
          rec0_valid = 1'b1;
          rec1_valid = 1'b1;
        end
      end
      SOURCE_RANDOM: begin
        if (pick[1:0] == 2'd1) begin
          rec0_valid = 1'b1;
        end else if (pick[1:0] != 2'd0) begin
          rec0_valid = 1'b1;
          rec1_valid = 1'b1;
        end
      end
      default: begin
      end
    endcase
    stamp = 2 * word;
    if (rec1_valid) begin
      rec0_data = {$random, stamp};
      rec1_data = {$random, stamp + 32'd1};
      word = word + 1;
    end else if (rec0_valid) begin
      rec0_data = {$random, stamp + pick[2]};
      word = word + 1;
    end
    case (drain_mode)
      DRAIN_ALWAYS: drain_ready = 1'b1;
      DRAIN_CREDIT: drain_ready = (drain_fifo + in_flight) < 4;
      DRAIN_RANDOM: drain_ready = pick[5];
      default: drain_ready = 1'b0;
    endcase
  end

  task run;
    input integer cycles;
    begin
      repeat (cycles) @(posedge clk);
    end
  endtask

  // stop the source and the drain, and let reads in flight land
  task settle;
    begin
      source_mode = SOURCE_OFF;
      drain_mode = DRAIN_STOP;
      run(LATENCY + 3);
    end
  endtask

  task pulse_clear;
    begin
      @(posedge clk);
      #1;
      host_clear = 1'b1;
      @(posedge clk);
      #1;
      host_clear = 1'b0;
    end
  endtask

  task start_bist;
    begin
      @(posedge clk);
      #1;
      bist_start = 1'b1;
      @(posedge clk);
      #1;
      bist_start = 1'b0;
    end
  endtask

  task reset_pulse;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  integer errors_before;
  integer first_fill;

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    shown = 0;
    delivered = 0;
    issued_while_full = 0;
    bank_blocked = 0;
    double_writes = 0;
    overwrites = 0;
    bist_reads_out = 0;
    functional_in_bist = 0;
    idle_violations = 0;
    bist_en_changes = 0;
    read_loads = 0;
    stray_loads = 0;
    word = 0;
    pop_phase = 0;
    source_mode = SOURCE_OFF;
    drain_mode = DRAIN_STOP;
    scan_en = 1'b0;
    rec0_valid = 1'b0;
    rec1_valid = 1'b0;
    rec0_data = 64'd0;
    rec1_data = 64'd0;
    host_clear = 1'b0;
    drain_ready = 1'b0;
    bist_start = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run(2);

    check(fill === 12'd0 && empty === 1'b1 && full === 1'b0 && read_valid === 1'b0 &&
          overrun_count === 32'd0 && record_count === 32'd0 && bist_busy === 1'b0,
          "reset state");

    // single records and the read latency
    errors_before = errors;
    source_mode = SOURCE_SINGLE;
    drain_mode = DRAIN_ALWAYS;
    run(40);
    settle();
    $display("  single records: written %0d delivered %0d", record_count, delivered);
    check(errors == errors_before && delivered + fill == 40 && fill <= 1,
          "single records drain in order, four cycles after issue");

    // two records per cycle
    errors_before = errors;
    double_writes = 0;
    source_mode = SOURCE_DOUBLE;
    drain_mode = DRAIN_ALWAYS;
    run(200);
    settle();
    check(errors == errors_before && double_writes == 200,
          "two records per cycle written and drained");
    drain_mode = DRAIN_ALWAYS;
    run(400);
    settle();
    check(errors == errors_before && fill === 12'd0 && record_count == delivered,
          "two records per cycle fully drained");

    // full buffer at two records per word, drain at its own rate
    pulse_clear();
    settle();
    errors_before = errors;
    delivered = 0;
    issued_while_full = 0;
    overwrites = 0;
    last_stamp = -1;
    source_mode = SOURCE_VIRUS;
    drain_mode = DRAIN_CREDIT;
    run(8000);
    settle();
    $display("  full run: written %0d drained %0d overrun %0d held %0d",
             record_count, model_drained, overrun_count, fill);
    $display("  full run: reads issued while full %0d", issued_while_full);
    check(errors == errors_before && full === 1'b1 && overrun_count > 0 && issued_while_full > 100,
          "full buffer at two records per word overwrites the oldest");
    check(record_count == delivered + overrun_count + fill && delivered == model_drained,
          "full buffer: written = drained + overrun + held");
    drain_mode = DRAIN_ALWAYS;
    run(2100);
    settle();
    check(errors == errors_before && empty === 1'b1 && record_count == delivered + overrun_count,
          "full buffer drained out, timestamps strictly increasing");

    // random traffic, every fill level and bank collision
    pulse_clear();
    settle();
    errors_before = errors;
    delivered = 0;
    bank_blocked = 0;
    source_mode = SOURCE_RANDOM;
    drain_mode = DRAIN_RANDOM;
    run(20000);
    settle();
    $display("  random run: written %0d drained %0d overrun %0d held %0d, reads held back by a write %0d",
             record_count, delivered, overrun_count, fill, bank_blocked);
    check(errors == errors_before && bank_blocked > 100 && record_count == delivered + overrun_count + fill,
          "random traffic matches the model");

    // clear in mid-traffic, with records offered in the clear cycle
    errors_before = errors;
    source_mode = SOURCE_VIRUS;
    drain_mode = DRAIN_CREDIT;
    run(3000);
    first_fill = fill;
    @(posedge clk);
    source_mode = SOURCE_DOUBLE;
    #1;
    host_clear = 1'b1;
    @(posedge clk);
    source_mode = SOURCE_OFF;
    drain_mode = DRAIN_STOP;
    #1;
    host_clear = 1'b0;
    check(errors == errors_before && first_fill == DEPTH && fill === 12'd0 && empty === 1'b1 &&
          overrun_count === 32'd0 && record_count === 32'd0,
          "clear of a full buffer in mid-traffic");
    run(LATENCY + 3);
    delivered = 0;
    source_mode = SOURCE_VIRUS;
    drain_mode = DRAIN_ALWAYS;
    run(50);
    settle();
    check(errors == errors_before && record_count == delivered + overrun_count + fill,
          "records after a clear");

    // BIST with records waiting and records offered during the test
    pulse_clear();
    source_mode = SOURCE_VIRUS;
    drain_mode = DRAIN_STOP;
    run(400);
    drain_mode = DRAIN_ALWAYS;
    errors_before = errors;
    idle_violations = 0;
    bist_en_changes = 0;
    bist_reads_out = 0;
    functional_in_bist = 0;
    first_fill = fill;
    start_cycle = 0;
    done_cycle = -1;
    start_bist();
    wait (bist_done === 1'b1);
    #1;
    check(empty === 1'b1 && fill === 12'd0 && record_count === 32'd0 && overrun_count === 32'd0,
          "bist ends with the buffer empty");
    run(2);
    $display("  bist: %0d records waiting at start, done %0d cycles after start, fail %b",
             first_fill, done_cycle - start_cycle, bist_fail);
    $display("  bist: %0d records issued before the start landed during the test", bist_reads_out);
    check(bist_fail === 8'h00 && bist_busy === 1'b0 && done_cycle - start_cycle == 2567,
          "bist passes every bank");
    check(errors == errors_before && first_fill > 500 && bist_reads_out > 0,
          "bist sends no record and discards records offered during the test");
    check(idle_violations == 0 && bist_en_changes == 16 && functional_in_bist == 0,
          "ports idle in the cycle before and after each A_BIST_EN change");
    errors_before = errors;
    delivered = 0;
    source_mode = SOURCE_VIRUS;
    drain_mode = DRAIN_CREDIT;
    run(300);
    settle();
    drain_mode = DRAIN_ALWAYS;
    run(500);
    settle();
    check(errors == errors_before && delivered == record_count && delivered > 300,
          "records after bist");

    // BIST with a stuck bit in bank 5
    force u_buffer.g_bank[5].bank_dout[17] = 1'b1;
    start_bist();
    wait (bist_done === 1'b1);
    @(posedge clk);
    release u_buffer.g_bank[5].bank_dout[17];
    $display("  bist with bank 5 bit 17 stuck at one: fail %b", bist_fail);
    check(bist_fail === 8'b0010_0000, "bist flags only the failing bank");
    start_bist();
    wait (bist_done === 1'b1);
    @(posedge clk);
    check(bist_fail === 8'h00, "bist passes again once the fault is gone");

    // BIST cut short by rst_n
    pulse_clear();
    source_mode = SOURCE_VIRUS;
    drain_mode = DRAIN_STOP;
    run(200);
    start_bist();
    run(1000);
    reset_pulse();
    check(bist_busy === 1'b0 && bist_en === 1'b0 && empty === 1'b1 && record_count === 32'd0,
          "bist cut short by rst_n leaves the buffer empty");
    errors_before = errors;
    delivered = 0;
    last_stamp = -1;
    drain_mode = DRAIN_ALWAYS;
    run(200);
    source_mode = SOURCE_OFF;
    run(300);
    settle();
    $display("  after the aborted bist: written %0d delivered %0d", record_count, delivered);
    check(errors == errors_before && delivered == record_count && delivered > 200,
          "records after the aborted bist");

    $display("  read register loads %0d, loads without a read the cycle before %0d", read_loads, stray_loads);
    check(stray_loads == 0 && read_loads > 10000, "read registers load only after a read of their bank");
    check(errors == 0, "reference model agreed in every cycle");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
