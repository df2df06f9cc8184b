`timescale 1ns/1ps

module tb_tcf_mbist;

  localparam OPERATIONS = 2560;
  localparam RUN_CYCLES = 2567;

  // fault kinds
  localparam FAULT_NONE = 0;
  localparam FAULT_STUCK_ZERO = 1;
  localparam FAULT_NO_FALL = 2;
  localparam FAULT_ALIAS = 3;
  localparam FAULT_COUPLING = 4;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg start;

  wire busy;
  wire done;
  wire [7:0] fail;
  wire bist_busy_req;
  wire bist_en;
  wire bist_men;
  wire bist_wen;
  wire bist_ren;
  wire [7:0] bist_addr;
  wire [63:0] bist_din;
  reg [8*64-1:0] bist_dout;
  wire clear;

  tcf_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .busy(busy),
    .done(done),
    .fail(fail),
    .bist_busy_req(bist_busy_req),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout),
    .clear(clear)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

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

  // expected March C- access list, written out element by element
  reg [7:0] expect_addr [0:OPERATIONS-1];
  reg       expect_write [0:OPERATIONS-1];
  reg       expect_data [0:OPERATIONS-1];
  integer   element;
  integer   step;
  integer   position;
  integer   listed;

  task list_access;
    input [7:0] address;
    input write;
    input data;
    begin
      expect_addr[listed] = address;
      expect_write[listed] = write;
      expect_data[listed] = data;
      listed = listed + 1;
    end
  endtask

  initial begin
    listed = 0;
    for (position = 0; position < 256; position = position + 1) begin
      list_access(position, 1'b1, 1'b0);
    end
    for (position = 0; position < 256; position = position + 1) begin
      list_access(position, 1'b0, 1'b0);
      list_access(position, 1'b1, 1'b1);
    end
    for (position = 0; position < 256; position = position + 1) begin
      list_access(position, 1'b0, 1'b1);
      list_access(position, 1'b1, 1'b0);
    end
    for (position = 255; position >= 0; position = position - 1) begin
      list_access(position, 1'b0, 1'b0);
      list_access(position, 1'b1, 1'b1);
    end
    for (position = 255; position >= 0; position = position - 1) begin
      list_access(position, 1'b0, 1'b1);
      list_access(position, 1'b1, 1'b0);
    end
    for (position = 0; position < 256; position = position + 1) begin
      list_access(position, 1'b0, 1'b0);
    end
  end

  // eight banks behind the BIST port, with the read register timing of the
  // record buffer: data out after the access edge, registered one edge later
  reg [63:0] memory [0:2047];
  reg [63:0] macro_out [0:7];
  reg        read_done;
  integer    fault_kind;
  integer    fault_bank;
  integer    bank;
  reg [63:0] word;

  always @(posedge clk) begin
    if (read_done) begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        bist_dout[bank*64 +: 64] <= macro_out[bank];
      end
    end
    read_done <= bist_en && bist_men && bist_ren;
    if (bist_en && bist_men) begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        if (bist_wen) begin
          word = bist_din;
          if (bank == fault_bank && fault_kind == FAULT_STUCK_ZERO && bist_addr == 8'd77) begin
            word[5] = 1'b0;
          end
          if (bank == fault_bank && fault_kind == FAULT_NO_FALL && bist_addr == 8'd200) begin
            word[63] = word[63] | memory[bank*256 + 200][63];
          end
          if (bank == fault_bank && fault_kind == FAULT_ALIAS && bist_addr == 8'd10) begin
            memory[bank*256 + 11] = word;
          end
          if (bank == fault_bank && fault_kind == FAULT_COUPLING && bist_addr == 8'd100 &&
              word[3] && !memory[bank*256 + 100][3]) begin
            memory[bank*256 + 50][3] = 1'b0;
          end
          memory[bank*256 + bist_addr] = word;
        end else if (bist_ren) begin
          macro_out[bank] <= memory[bank*256 + bist_addr];
        end
      end
    end
  end

  // cycle trace of one run, indexed from the cycle of the start pulse
  integer cycle;
  integer start_cycle;
  integer operations_seen;
  reg [5:0] trace [0:RUN_CYCLES+8];
  integer offset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (start === 1'b1 && busy === 1'b0) begin
        start_cycle = cycle;
        operations_seen = 0;
      end
      offset = cycle - start_cycle;
      if (offset >= 0 && offset <= RUN_CYCLES + 8) begin
        trace[offset] = {done, clear, busy, bist_men, bist_en, bist_busy_req};
      end
      if (bist_busy_req !== busy) begin
        report("bist_busy_req differs from busy");
      end
      if (bist_men === 1'b1) begin
        if (bist_en !== 1'b1) begin
          report("access with bist_en low");
        end
        if (operations_seen >= OPERATIONS) begin
          report("more accesses than March C- has");
        end else begin
          if (bist_addr !== expect_addr[operations_seen] || bist_wen !== expect_write[operations_seen] ||
              bist_ren !== !expect_write[operations_seen]) begin
            report("access out of March C- order");
          end
          if (bist_wen === 1'b1 && bist_din !== {64{expect_data[operations_seen]}}) begin
            report("write data differs from March C-");
          end
        end
        operations_seen = operations_seen + 1;
      end
    end
  end

  // trace bits: 0 bist_busy_req, 1 bist_en, 2 bist_men, 3 busy, 4 clear, 5 done
  integer sequence_errors;

  task check_sequence;
    begin
      sequence_errors = 0;
      if (trace[0][3] !== 1'b0 || trace[0][1] !== 1'b0) begin
        sequence_errors = sequence_errors + 1;
      end
      for (offset = 1; offset <= RUN_CYCLES + 8; offset = offset + 1) begin
        if (trace[offset][3] !== (offset < RUN_CYCLES)) begin
          sequence_errors = sequence_errors + 1;
        end
        if (trace[offset][1] !== (offset >= 3 && offset <= RUN_CYCLES - 3)) begin
          sequence_errors = sequence_errors + 1;
        end
        if (trace[offset][2] !== (offset >= 4 && offset <= RUN_CYCLES - 4)) begin
          sequence_errors = sequence_errors + 1;
        end
        if (trace[offset][4] !== (offset == RUN_CYCLES - 1)) begin
          sequence_errors = sequence_errors + 1;
        end
        if (trace[offset][5] !== (offset >= RUN_CYCLES)) begin
          sequence_errors = sequence_errors + 1;
        end
      end
    end
  endtask

  task pulse_start;
    begin
      @(posedge clk);
      #1;
      start = 1'b1;
      @(posedge clk);
      #1;
      start = 1'b0;
    end
  endtask

  task run_bist;
    input integer kind;
    input integer where;
    begin
      fault_kind = kind;
      fault_bank = where;
      pulse_start();
      repeat (RUN_CYCLES + 10) @(posedge clk);
    end
  endtask

  integer errors_before;

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    shown = 0;
    fault_kind = FAULT_NONE;
    fault_bank = 0;
    start_cycle = 1 << 30;
    operations_seen = 0;
    read_done = 1'b0;
    bist_dout = {8*64{1'bx}};
    scan_en = 1'b0;
    start = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    check(busy === 1'b0 && done === 1'b0 && fail === 8'd0 && bist_en === 1'b0 && bist_men === 1'b0 &&
          clear === 1'b0, "reset state");

    errors_before = errors;
    run_bist(FAULT_NONE, 0);
    check_sequence();
    $display("  fault-free run: %0d accesses, fail %b", operations_seen, fail);
    check(errors == errors_before && operations_seen == OPERATIONS, "accesses follow March C- in order");
    check(sequence_errors == 0,
          "two idle cycles, bist_en, idle cycle, march, idle cycle, bist_en low, idle cycle, clear, done");
    check(done === 1'b1 && fail === 8'd0, "fault-free banks pass");

    run_bist(FAULT_STUCK_ZERO, 2);
    $display("  bank 2 address 77 bit 5 stuck at zero: fail %b", fail);
    check(done === 1'b1 && fail === 8'b0000_0100, "stuck-at fault found in its bank only");

    run_bist(FAULT_NO_FALL, 6);
    $display("  bank 6 address 200 bit 63 cannot fall: fail %b", fail);
    check(done === 1'b1 && fail === 8'b0100_0000, "transition fault found in its bank only");

    run_bist(FAULT_ALIAS, 1);
    $display("  bank 1 writes to address 10 also land on 11: fail %b", fail);
    check(done === 1'b1 && fail === 8'b0000_0010, "address decoder fault found in its bank only");

    run_bist(FAULT_COUPLING, 0);
    $display("  bank 0 rise at address 100 bit 3 clears address 50 bit 3: fail %b", fail);
    check(done === 1'b1 && fail === 8'b0000_0001, "coupling fault found in its bank only");

    // a second start during a run is ignored, and a new start clears the result
    fault_kind = FAULT_NONE;
    pulse_start();
    check(done === 1'b0 && fail === 8'd0 && busy === 1'b1, "start clears done and fail");
    repeat (100) @(posedge clk);
    pulse_start();
    repeat (RUN_CYCLES - 100 - 4) @(posedge clk);
    check(busy === 1'b1 && done === 1'b0, "second start during a run is ignored");
    repeat (10) @(posedge clk);
    check(busy === 1'b0 && done === 1'b1 && fail === 8'd0, "run completes after an ignored start");

    // rst_n in mid-run
    pulse_start();
    repeat (1200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(busy === 1'b0 && bist_en === 1'b0 && bist_men === 1'b0 && done === 1'b0 && fail === 8'd0,
          "rst_n stops the test at once");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    errors_before = errors;
    run_bist(FAULT_NONE, 0);
    check_sequence();
    check(errors == errors_before && sequence_errors == 0 && done === 1'b1 && fail === 8'd0,
          "full run after a reset in mid-run");

    check(errors == 0, "no protocol error in any run");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
