`timescale 1ns/1ps

module tb_tcf_drain;

  localparam real CORE_PERIOD = 7.5;
  localparam real SAMP_PERIOD = 10.0;
  localparam READ_LATENCY = 4;

  // clocks, stopped low when their run flag drops
  reg core_run = 1'b1;
  reg samp_run = 1'b1;
  reg core_clk = 1'b0;
  reg samp_clk = 1'b0;

  always begin
    #(CORE_PERIOD / 2.0);
    if (core_run || core_clk) core_clk = ~core_clk;
  end

  initial begin
    #(1.3);
    forever begin
      #(SAMP_PERIOD / 2.0);
      if (samp_run || samp_clk) samp_clk = ~samp_clk;
    end
  end

  reg  rst_pad_n = 1'b0;
  reg  io_rst_pad_n = 1'b0;
  wire core_rst_n;
  wire samp_rst_n;

  tcf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_pad_n),
    .scan_en(1'b0),
    .rst_n_out(core_rst_n)
  );

  tcf_reset_sync u_samp_reset (
    .clk(samp_clk),
    .rst_n_in(io_rst_pad_n),
    .scan_en(1'b0),
    .rst_n_out(samp_rst_n)
  );

  // record buffer model: a read issues when drain_ready and the source wants
  // one, and its record follows exactly READ_LATENCY core cycles later
  reg         source_want = 1'b0;
  reg  [63:0] pipe_data [0:READ_LATENCY-1];
  reg         pipe_valid [0:READ_LATENCY-1];
  wire [63:0] read_data;
  wire        read_valid;
  reg         clear = 1'b0;
  wire        read_issue;
  wire        drain_ready;
  wire [15:0] dropped_count;
  wire        record_link_up;
  wire [7:0]  rec_d;
  wire        rec_valid;
  wire        rec_clk;

  assign read_issue = drain_ready & source_want;
  assign read_valid = pipe_valid[READ_LATENCY-1];
  assign read_data = pipe_data[READ_LATENCY-1];

  tcf_drain dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .samp_clk(samp_clk),
    .samp_rst_n(samp_rst_n),
    .scan_en(1'b0),
    .read_issue(read_issue),
    .read_valid(read_valid),
    .read_data(read_data),
    .drain_ready(drain_ready),
    .clear(clear),
    .dropped_count(dropped_count),
    .record_link_up(record_link_up),
    .rec_d(rec_d),
    .rec_valid(rec_valid),
    .rec_clk(rec_clk)
  );

  // capture uncertainty of the record fifo synchronizers: a bit that changed
  // within 0.4 of the core period before a capturing edge resolves to its old
  // value half of the time, never more than one edge late
  localparam real SETTLE = 0.4 * CORE_PERIOD;
  int late_captures = 0;

`define TB_SYNC_JITTER(name, path, clock, bits) \
  for (genvar b = 0; b < bits; b = b + 1) begin : name \
    real changed = -1000.0; \
    real prior_edge = -1000.0; \
    always @(path.d[b]) \
      changed = $realtime; \
    always @(posedge clock) begin \
      reg captured; \
      real edge_time; \
      captured = path.d[b]; \
      edge_time = $realtime; \
      #0.001; \
      if (changed > prior_edge && changed < edge_time && edge_time - changed < SETTLE && ($urandom % 2)) begin \
        path.g_bit[b].sync_meta = ~captured; \
        late_captures = late_captures + 1; \
      end \
      prior_edge = edge_time; \
    end \
  end

  `TB_SYNC_JITTER(g_read_state_jitter, dut.u_record_fifo.u_read_state_sync, core_clk, 2)
  `TB_SYNC_JITTER(g_read_pointer_jitter, dut.u_record_fifo.u_read_pointer_sync, core_clk, 3)
  `TB_SYNC_JITTER(g_write_state_jitter, dut.u_record_fifo.u_write_state_sync, samp_clk, 2)
  `TB_SYNC_JITTER(g_write_pointer_jitter, dut.u_record_fifo.u_write_pointer_sync, samp_clk, 3)

  function automatic [63:0] record_of(input int unsigned serial);
    record_of = {serial ^ 32'h5a3c96e1, serial};
  endfunction

  int unsigned issued[$];
  int unsigned next_serial = 1;
  int unsigned issue_count = 0;
  int unsigned delivered_count = 0;
  int unsigned cut_count = 0;
  int unsigned issue_percent = 100;
  int unsigned source_left = 0;
  int unsigned last_delivered = 0;
  bit          link_last = 1'b0;
  bit          link_before = 1'b0;
  bit          io_reset_seen = 1'b0;
  bit          stream_check = 1'b0;
  bit          stream_started = 1'b0;
  int          errors = 0;
  int          scenario_errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          seed = 1;
  string       scenario = "start";

  task automatic error(input string message);
    begin
      errors = errors + 1;
      scenario_errors = scenario_errors + 1;
      if (errors <= 20)
        $display("ERROR %0.3f ns [%s] %s", $realtime, scenario, message);
    end
  endtask

  // core side: source, latency pipe and credit check
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage = stage + 1)
        pipe_valid[stage] <= 1'b0;
      source_want <= 1'b0;
    end else begin
      // records left behind the flush are gone, except the one that the
      // serializer is still finishing
      if (record_link_up && !link_last) begin
        if (rec_valid && issued.size() > 0)
          while (issued.size() > 1)
            void'(issued.pop_back());
        else
          issued.delete();
      end
      link_last = record_link_up;

      if (read_issue) begin
        issued.push_back(next_serial);
        pipe_data[0] <= record_of(next_serial);
        next_serial = next_serial + 1;
        issue_count = issue_count + 1;
        if (source_left > 0)
          source_left = source_left - 1;
      end
      pipe_valid[0] <= read_issue;
      for (int stage = 1; stage < READ_LATENCY; stage = stage + 1) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
        pipe_data[stage] <= pipe_data[stage-1];
      end
      source_want <= (source_left > 0) && (($urandom % 100) < issue_percent);

      if (read_valid && dut.u_record_fifo.w_open && !dut.u_record_fifo.w_ready)
        error("record arrived at a full fifo");
      // drain_ready is a register and follows a close one cycle late
      if (drain_ready && !record_link_up && !link_before)
        error("drain_ready while the record fifo is closed");
      link_before = record_link_up;
    end
  end

  // receiver as the FPGA sees it: each byte on the next rec_clk rising edge
  reg [63:0] assembly;
  int        byte_count = 0;

  task automatic check_record(input [63:0] record);
    int unsigned serial;
    begin
      serial = record[31:0];
      if (record !== record_of(serial))
        error($sformatf("corrupt record %h", record));
      else if (serial <= last_delivered)
        error($sformatf("duplicate or stale record %0d after %0d", serial, last_delivered));
      else if (issued.size() == 0 || issued[0] != serial)
        error($sformatf("record %0d out of order", serial));
      else
        void'(issued.pop_front());
      if (serial > last_delivered)
        last_delivered = serial;
      delivered_count = delivered_count + 1;
    end
  endtask

  always @(posedge rec_clk) begin
    if (rec_clk !== samp_clk)
      error("rec_clk differs from samp_clk");
    if (rec_valid) begin
      assembly[8*byte_count +: 8] = rec_d;
      byte_count = byte_count + 1;
      if (byte_count == 8) begin
        check_record(assembly);
        byte_count = 0;
      end
      stream_started = 1'b1;
    end else begin
      if (byte_count != 0) begin
        if (!io_reset_seen)
          error($sformatf("record cut after %0d bytes without an io reset", byte_count));
        cut_count = cut_count + 1;
        byte_count = 0;
      end
      if (stream_check && stream_started)
        error("gap in the record stream while records wait");
    end
  end

  // the serializer stops at once on io reset
  always @(negedge samp_rst_n) begin
    io_reset_seen = 1'b1;
    #0.001;
    if (rec_valid !== 1'b0)
      error("rec_valid still high after io reset");
  end

  // scenario helpers
  task automatic begin_scenario(input string name);
    begin
      scenario = name;
      scenario_errors = 0;
      io_reset_seen = 1'b0;
    end
  endtask

  task automatic end_scenario;
    begin
      if (scenario_errors == 0)
        passed = passed + 1;
      else
        failed = failed + 1;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic samp_cycles(input int count);
    repeat (count) @(posedge samp_clk);
  endtask

  task automatic wait_link;
    int limit;
    begin
      limit = 0;
      while (!(record_link_up && dut.u_record_fifo.r_open) && limit < 3000) begin
        #1;
        limit = limit + 1;
      end
      if (!record_link_up)
        error("record fifo did not reopen");
    end
  endtask

  // stop the source and let every record leave
  task automatic settle;
    begin
      source_left = 0;
      core_cycles(READ_LATENCY + 2);
      samp_cycles(8 * 6 + 10);
      if (issued.size() != 0)
        error($sformatf("%0d records never delivered", issued.size()));
      if (byte_count != 0)
        error("partial record at rest");
    end
  endtask

  task automatic core_reset(input real length);
    begin
      rst_pad_n = 1'b0;
      #(length);
      rst_pad_n = 1'b1;
    end
  endtask

  task automatic io_reset(input real length);
    begin
      io_rst_pad_n = 1'b0;
      #(length);
      io_rst_pad_n = 1'b1;
    end
  endtask

  real core_min;
  real io_min;
  int unsigned issue_mark;
  int unsigned delivered_mark;
  int unsigned cut_mark;
  int unsigned dropped_mark;
  int          missing;
  int          cuts;

  // a run that stops making progress fails the scenario in hand
  initial begin
    #(2000000.0);
    error("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    core_min = 4.0 * CORE_PERIOD;
    io_min = 4.0 * SAMP_PERIOD;

    #(100.0);
    rst_pad_n = 1'b1;
    io_rst_pad_n = 1'b1;

    // sustained stream: eight samp_clk cycles per record, no gaps
    begin
      real first_time;
      real last_time;
      int unsigned first_count;
      begin_scenario("sustained stream");
      wait_link;
      issue_percent = 100;
      source_left = 300;
      while (delivered_count < 20)
        @(posedge samp_clk);
      stream_check = 1'b1;
      first_time = $realtime;
      first_count = delivered_count;
      while (delivered_count < first_count + 200)
        @(posedge samp_clk);
      last_time = $realtime;
      stream_check = 1'b0;
      if ((last_time - first_time) > 200.0 * 8.0 * SAMP_PERIOD + 0.01 || (last_time - first_time) < 200.0 * 8.0 * SAMP_PERIOD - 0.01)
        error($sformatf("%0.2f samp_clk cycles per record", (last_time - first_time) / SAMP_PERIOD / 200.0));
      $display("drain samp_clk cycles per record %0.2f", (last_time - first_time) / SAMP_PERIOD / 200.0);
      settle;
      stream_started = 1'b0;
      end_scenario;
    end

    // sparse and bursty sources
    for (int step = 0; step < 6; step = step + 1) begin
      begin_scenario($sformatf("source at %0d percent", 5 + step * 15));
      issue_percent = 5 + step * 15;
      source_left = 60;
      samp_cycles(8 * 70);
      settle;
      end_scenario;
    end

    // io reset alone, swept over the bytes of a record
    issue_percent = 100;
    for (int step = 0; step < 40; step = step + 1) begin
      begin_scenario($sformatf("io reset mid-stream, offset step %0d", step));
      issue_mark = issue_count;
      delivered_mark = delivered_count;
      cut_mark = cut_count;
      dropped_mark = dropped_count;
      source_left = 20;
      samp_cycles(30);
      #(0.3 + step * 2.37);
      io_reset(io_min);
      wait_link;
      source_left = source_left + 8;
      samp_cycles(8 * 12);
      settle;
      missing = (issue_count - issue_mark) - (delivered_count - delivered_mark) - (dropped_count - dropped_mark);
      cuts = cut_count - cut_mark;
      if (missing < 0 || missing > cuts)
        error($sformatf("records unaccounted: issued %0d delivered %0d dropped %0d cut %0d", issue_count - issue_mark, delivered_count - delivered_mark, dropped_count - dropped_mark, cuts));
      end_scenario;
    end

    // core reset alone: the record in the serializer is finished
    for (int step = 0; step < 30; step = step + 1) begin
      begin_scenario($sformatf("core reset mid-stream, offset step %0d", step));
      cut_mark = cut_count;
      source_left = 20;
      samp_cycles(30);
      #(0.2 + step * 2.91);
      source_left = 0;
      core_reset(core_min);
      if (dropped_count != 0)
        error("dropped_count not cleared by the core reset");
      if (drain_ready)
        error("drain_ready during core reset");
      samp_cycles(20);
      if (rec_valid)
        error("record sent after the core reset closed the fifo");
      wait_link;
      source_left = 8;
      samp_cycles(8 * 12);
      settle;
      if (cut_count != cut_mark)
        error("record cut by a core reset");
      end_scenario;
    end

    // both resets together
    for (int step = 0; step < 10; step = step + 1) begin
      begin_scenario($sformatf("both resets, step %0d", step));
      source_left = 20;
      samp_cycles(25);
      #(step * 3.3);
      fork
        core_reset(core_min);
        io_reset(io_min);
      join
      wait_link;
      source_left = 8;
      samp_cycles(8 * 12);
      settle;
      end_scenario;
    end

    // samp_clk stopped through a core reset
    for (int step = 0; step < 3; step = step + 1) begin
      begin_scenario($sformatf("samp_clk stopped during core reset, step %0d", step));
      source_left = 10;
      samp_cycles(20 + step * 3);
      samp_run = 1'b0;
      #(SAMP_PERIOD + step * 2.1);
      core_reset(core_min);
      core_cycles(80);
      if (record_link_up || drain_ready)
        error("record fifo open with samp_clk stopped");
      samp_run = 1'b1;
      wait_link;
      source_left = 8;
      samp_cycles(8 * 12);
      settle;
      end_scenario;
    end

    // buffer clear empties the dropped count
    begin_scenario("clear");
    source_left = 20;
    samp_cycles(30);
    io_reset(io_min);
    wait_link;
    settle;
    if (dropped_count == 0)
      error("no records dropped by the io reset");
    @(negedge core_clk);
    clear = 1'b1;
    @(negedge core_clk);
    clear = 1'b0;
    if (dropped_count != 0)
      error("dropped_count not cleared");
    end_scenario;

    // the dropped count saturates
    begin_scenario("dropped count saturation");
    @(negedge core_clk);
    dut.dropped_count = 16'hfffd;
    source_left = 30;
    samp_cycles(30);
    io_reset(io_min);
    wait_link;
    settle;
    if (dropped_count != 16'hffff)
      error($sformatf("dropped_count %h, expected ffff", dropped_count));
    @(negedge core_clk);
    clear = 1'b1;
    @(negedge core_clk);
    clear = 1'b0;
    end_scenario;

    $display("late synchronizer captures %0d", late_captures);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
