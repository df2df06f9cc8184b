`timescale 1ns/1ps

module tb_tcf_async_fifo;

  parameter WIDTH = 32;
  parameter ADDR_BITS = 3;
  parameter real WRITE_PERIOD = 10.0;
  parameter real READ_PERIOD = 7.5;

  localparam DEPTH = 1 << ADDR_BITS;
  localparam LANES = WIDTH / 32;

  // clocks, stopped low when their run flag drops
  real write_half = WRITE_PERIOD / 2.0;
  real read_half = READ_PERIOD / 2.0;
  reg  write_run = 1'b1;
  reg  read_run = 1'b1;
  reg  wclk = 1'b0;
  reg  rclk = 1'b0;

  always begin
    #(write_half);
    if (write_run || wclk) wclk = ~wclk;
  end

  initial begin
    #(0.37);
    forever begin
      #(read_half);
      if (read_run || rclk) rclk = ~rclk;
    end
  end

  // pad resets through the unit reset synchronizers, as in the core
  reg  write_reset_pad_n = 1'b0;
  reg  read_reset_pad_n = 1'b0;
  wire wrst_n;
  wire rrst_n;

  tcf_reset_sync u_write_reset (
    .clk(wclk),
    .rst_n_in(write_reset_pad_n),
    .scan_en(1'b0),
    .rst_n_out(wrst_n)
  );

  tcf_reset_sync u_read_reset (
    .clk(rclk),
    .rst_n_in(read_reset_pad_n),
    .scan_en(1'b0),
    .rst_n_out(rrst_n)
  );

  reg              w_push = 1'b0;
  reg  [WIDTH-1:0] w_data = {WIDTH{1'b0}};
  reg              r_pop = 1'b0;
  wire             w_ready;
  wire             w_open;
  wire             w_flush;
  wire [ADDR_BITS:0] w_count;
  wire             r_valid;
  wire [WIDTH-1:0] r_data;
  wire             r_open;
  wire             r_flush;

  tcf_async_fifo #(
    .WIDTH(WIDTH),
    .ADDR_BITS(ADDR_BITS)
  ) dut (
    .wclk(wclk),
    .wrst_n(wrst_n),
    .w_push(w_push),
    .w_data(w_data),
    .w_ready(w_ready),
    .w_open(w_open),
    .w_flush(w_flush),
    .w_count(w_count),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_pop(r_pop),
    .r_open(r_open),
    .r_flush(r_flush),
    .scan_en(1'b0)
  );

  // capture uncertainty of the synchronizers: a bit that changed within the
  // settling window before a capturing edge resolves to its old value half of
  // the time, so partner flags and pointer bits can arrive one cycle apart.
  // The window stays below both clock periods, so no bit is ever more than
  // one edge late and a Gray step is never seen out of order.
  int late_captures = 0;

  function automatic real settle_window;
    settle_window = 0.8 * ((write_half < read_half) ? write_half : read_half);
  endfunction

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
      if (changed > prior_edge && changed < edge_time && edge_time - changed < settle_window() && ($urandom % 2)) begin \
        path.g_bit[b].sync_meta = ~captured; \
        late_captures = late_captures + 1; \
      end \
      prior_edge = edge_time; \
    end \
  end

  `TB_SYNC_JITTER(g_read_state_jitter, dut.u_read_state_sync, wclk, 2)
  `TB_SYNC_JITTER(g_read_pointer_jitter, dut.u_read_pointer_sync, wclk, ADDR_BITS + 1)
  `TB_SYNC_JITTER(g_write_state_jitter, dut.u_write_state_sync, rclk, 2)
  `TB_SYNC_JITTER(g_write_pointer_jitter, dut.u_write_pointer_sync, rclk, ADDR_BITS + 1)

  // every word carries a serial number that never repeats in the run
  function automatic [WIDTH-1:0] word_of(input int unsigned serial);
    int lane;
    begin
      for (lane = 0; lane < LANES; lane = lane + 1)
        word_of[32*lane +: 32] = serial ^ (lane * 32'h9e3779b9);
    end
  endfunction

  int unsigned pushed[$];
  int unsigned next_serial = 1;
  int unsigned old_limit = 0;
  int unsigned last_popped = 0;
  int unsigned push_percent = 100;
  int unsigned pop_percent = 100;
  bit          read_closed_since_reset = 1'b1;
  bit          write_waits_for_flush = 1'b0;
  bit          read_waits_for_flush = 1'b0;
  bit          write_open_last = 1'b0;
  bit          read_open_last = 1'b0;
  bit          check_read_closed = 1'b0;
  int          max_count = 0;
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

  // reset events seen at the units
  always @(negedge wrst_n) begin
    old_limit = next_serial;
    write_waits_for_flush = 1'b1;
    if (!r_open)
      read_closed_since_reset = 1'b1;
    else
      read_closed_since_reset = 1'b0;
  end

  always @(negedge rrst_n) begin
    old_limit = next_serial;
    read_waits_for_flush = 1'b1;
    read_closed_since_reset = 1'b1;
  end

  // write side driver and monitor
  always @(posedge wclk) begin
    if (w_ready && !w_open)
      error("w_ready while closed");
    if (w_flush && w_open)
      error("w_open while flushing");
    if (!w_open && w_count != 0)
      error("w_count not zero while closed");
    if (w_count > DEPTH)
      error($sformatf("w_count %0d above depth", w_count));
    if (w_count > max_count)
      max_count = w_count;
    if (w_flush)
      read_waits_for_flush = 1'b0;

    if (w_open && !write_open_last) begin
      if (write_waits_for_flush)
        error("write half opened before the read half flushed");
      if (w_push && !w_ready)
        error("push refused in the first open cycle");
      pushed.delete();
    end
    write_open_last = w_open;

    if (w_push && w_ready) begin
      pushed.push_back(next_serial);
      next_serial = next_serial + 1;
    end
    w_push <= ($urandom % 100) < push_percent;
    w_data <= word_of(next_serial);
  end

  // read side driver and checker
  task automatic check_pop(input [WIDTH-1:0] word);
    int unsigned serial;
    int index;
    begin
      serial = word[31:0];
      index = -1;
      if (word !== word_of(serial)) begin
        error($sformatf("corrupt word %h", word));
      end else begin
        for (int i = 0; i < pushed.size(); i = i + 1)
          if (pushed[i] == serial && index < 0)
            index = i;
        if (serial <= last_popped)
          error($sformatf("duplicate or stale word %0d after %0d", serial, last_popped));
        else if (index < 0)
          error($sformatf("word %0d was never pushed or was flushed", serial));
        else if (index > 0)
          error($sformatf("word %0d popped with %0d earlier words missing", serial, index));
        if (serial < old_limit && read_closed_since_reset)
          error($sformatf("word %0d from before the reset popped after the flush", serial));
        if (index >= 0)
          for (int i = 0; i <= index; i = i + 1)
            void'(pushed.pop_front());
        if (serial > last_popped)
          last_popped = serial;
      end
    end
  endtask

  always @(posedge rclk) begin
    if (r_valid && !r_open)
      error("r_valid while closed");
    if (r_flush && r_open)
      error("r_open while flushing");
    if (!r_open)
      read_closed_since_reset = 1'b1;
    if (r_flush)
      write_waits_for_flush = 1'b0;
    if (check_read_closed && r_open)
      error("read half open while the write clock is stopped");

    if (r_open && !read_open_last && read_waits_for_flush)
      error("read half opened before the write half flushed");
    read_open_last = r_open;

    if (r_pop && r_valid)
      check_pop(r_data);
    r_pop <= ($urandom % 100) < pop_percent;
  end

  // scenario helpers
  task automatic begin_scenario(input string name);
    begin
      scenario = name;
      scenario_errors = 0;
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

  task automatic write_cycles(input int count);
    repeat (count) @(posedge wclk);
  endtask

  task automatic wait_open;
    int limit;
    begin
      limit = 0;
      while (!(w_open && r_open) && limit < 2000) begin
        #1;
        limit = limit + 1;
      end
      if (!(w_open && r_open))
        error("halves did not reopen after the handshake");
    end
  endtask

  // let the reader empty the fifo and require every open-time word delivered
  task automatic drain;
    int keep_push;
    int keep_pop;
    begin
      keep_push = push_percent;
      keep_pop = pop_percent;
      push_percent = 0;
      pop_percent = 100;
      write_cycles(4);
      repeat (8 * DEPTH + 16) @(posedge rclk);
      write_cycles(4);
      if (pushed.size() != 0)
        error($sformatf("%0d words never delivered", pushed.size()));
      if (r_valid)
        error("r_valid with the fifo drained");
      push_percent = keep_push;
      pop_percent = keep_pop;
    end
  endtask

  task automatic write_reset(input real length);
    begin
      write_reset_pad_n = 1'b0;
      #(length);
      write_reset_pad_n = 1'b1;
    end
  endtask

  task automatic read_reset(input real length);
    begin
      read_reset_pad_n = 1'b0;
      #(length);
      read_reset_pad_n = 1'b1;
    end
  endtask

  task automatic wait_push;
    begin
      @(posedge wclk);
      while (!(w_push && w_ready))
        @(posedge wclk);
    end
  endtask

  task automatic wait_pop;
    begin
      @(posedge rclk);
      while (!(r_pop && r_valid))
        @(posedge rclk);
    end
  endtask

  // minimum pad reset lengths, four periods of the own clock
  real write_min;
  real read_min;

  // a run that stops making progress fails the scenario in hand
  initial begin
    #(5000000.0);
    error("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    write_min = 8.0 * write_half;
    read_min = 8.0 * read_half;

    // power-on reset
    #(20.0 * WRITE_PERIOD + 20.0 * READ_PERIOD);
    write_reset_pad_n = 1'b1;
    read_reset_pad_n = 1'b1;
    begin_scenario("power-on");
    wait_open;
    write_cycles(50);
    drain;
    end_scenario;

    // data order across clock ratios
    begin
      real ratios [0:13];
      ratios = '{5.0, 3.75, 3.75, 5.0, 5.0, 1.37, 1.41, 5.3, 4.6, 4.5, 2.9, 7.1, 6.3, 6.3};
      for (int pair = 0; pair < 7; pair = pair + 1) begin
        for (int load = 0; load < 3; load = load + 1) begin
          begin_scenario($sformatf("order write %0.2f ns read %0.2f ns load %0d", 2.0 * ratios[2*pair], 2.0 * ratios[2*pair+1], load));
          write_half = ratios[2*pair];
          read_half = ratios[2*pair+1];
          push_percent = (load == 1) ? 35 : 100;
          pop_percent = (load == 2) ? 30 : 100;
          max_count = 0;
          write_cycles(400);
          if (load == 2 && max_count != DEPTH)
            error($sformatf("slow reader never filled the fifo, max %0d", max_count));
          // with eight words or more, a faster reader that always pops must
          // keep a slot free, because the pointer round trip is about six
          // write cycles and the capture side pushes in every cycle
          if (load == 0 && DEPTH >= 8 && read_half < write_half && max_count >= DEPTH)
            error($sformatf("fifo filled with a faster reader, max %0d", max_count));
          drain;
          end_scenario;
        end
      end
      write_half = WRITE_PERIOD / 2.0;
      read_half = READ_PERIOD / 2.0;
      push_percent = 100;
      pop_percent = 100;
      write_cycles(10);
    end

    // write reset alone, swept across a pointer crossing
    for (int step = 0; step < 120; step = step + 1) begin
      begin_scenario($sformatf("write reset alone, offset step %0d", step));
      push_percent = (step % 3 == 2) ? 60 : 100;
      pop_percent = (step % 4 == 3) ? 50 : 100;
      write_cycles(12 + step % 5);
      wait_push;
      #(0.11 + step * 0.41);
      write_reset(write_min);
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    // read reset alone, swept across a pointer crossing
    for (int step = 0; step < 120; step = step + 1) begin
      begin_scenario($sformatf("read reset alone, offset step %0d", step));
      push_percent = (step % 4 == 3) ? 50 : 100;
      pop_percent = (step % 3 == 2) ? 60 : 100;
      write_cycles(12 + step % 5);
      wait_pop;
      #(0.07 + step * 0.39);
      read_reset(read_min);
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    // both resets, together and staggered
    push_percent = 100;
    pop_percent = 100;
    for (int step = 0; step < 40; step = step + 1) begin
      real stagger;
      stagger = (step < 8) ? 0.0 : (($urandom % 4000) / 100.0 - 20.0);
      begin_scenario($sformatf("both resets, stagger %0.2f ns", stagger));
      write_cycles(10 + step % 7);
      #(($urandom % 1000) / 100.0);
      if (stagger >= 0.0) begin
        fork
          write_reset(write_min);
          begin
            #(stagger);
            read_reset(read_min);
          end
        join
      end else begin
        fork
          read_reset(read_min);
          begin
            #(-stagger);
            write_reset(write_min);
          end
        join
      end
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    // pad pulses far below the minimum still close and reopen both halves
    for (int step = 0; step < 10; step = step + 1) begin
      begin_scenario($sformatf("short pad pulse, step %0d", step));
      write_cycles(12);
      #(step * 1.1);
      if (step % 2 == 0)
        write_reset(0.4);
      else
        read_reset(0.4);
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    // write clock stopped through a read reset
    for (int step = 0; step < 6; step = step + 1) begin
      begin_scenario($sformatf("write clock stopped during read reset, step %0d", step));
      write_cycles(20 + step);
      write_run = 1'b0;
      #(4.0 * write_half);
      #(step * 1.7);
      read_reset(read_min);
      #(2.0 * READ_PERIOD);
      check_read_closed = 1'b1;
      repeat (60) @(posedge rclk);
      check_read_closed = 1'b0;
      if (r_open)
        error("read half open with the write clock stopped");
      write_run = 1'b1;
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    // read clock stopped through a write reset
    for (int step = 0; step < 6; step = step + 1) begin
      begin_scenario($sformatf("read clock stopped during write reset, step %0d", step));
      write_cycles(20 + step);
      read_run = 1'b0;
      #(4.0 * read_half);
      #(step * 1.3);
      write_reset(write_min);
      repeat (60) @(posedge wclk);
      if (w_open)
        error("write half open with the read clock stopped");
      if (w_ready)
        error("write half accepting with the read clock stopped");
      read_run = 1'b1;
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    // random resets from random traffic states
    for (int step = 0; step < 80; step = step + 1) begin
      int kind;
      kind = $urandom % 3;
      begin_scenario($sformatf("random reset kind %0d, step %0d", kind, step));
      push_percent = 20 + $urandom % 81;
      pop_percent = 20 + $urandom % 81;
      write_cycles(5 + $urandom % 40);
      #(($urandom % 2000) / 100.0);
      if (kind == 0)
        write_reset(write_min + ($urandom % 3000) / 100.0);
      else if (kind == 1)
        read_reset(read_min + ($urandom % 3000) / 100.0);
      else
        fork
          write_reset(write_min + ($urandom % 3000) / 100.0);
          read_reset(read_min + ($urandom % 3000) / 100.0);
        join
      wait_open;
      write_cycles(30);
      drain;
      end_scenario;
    end

    $display("late synchronizer captures %0d", late_captures);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
