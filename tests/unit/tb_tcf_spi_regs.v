`timescale 1ns/1ps
module tb_tcf_spi_regs;

  parameter DESKEW_DEPTH = 32;
  localparam DELAY_BITS = $clog2(DESKEW_DEPTH);
  localparam real SPI_HALF = 25.0;
  localparam real CORE_HALF = 3.75;
  localparam real CS_HIGH = 50.0;

  reg core_clk = 1'b0;
  reg rst_n = 1'b1;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;

  reg sample_link_up = 1'b1;
  reg sample_partner_reset = 1'b0;
  reg record_link_up = 1'b1;
  reg [11:0] fill = 12'h000;
  reg empty = 1'b1;
  reg full = 1'b0;
  reg [31:0] overrun_count = 32'h0;
  reg [31:0] record_count = 32'h0;
  reg [31:0] overrun_step = 32'h0;
  reg [31:0] record_step = 32'h0;
  reg [15:0] dropped_count = 16'h0;

  reg bist_busy;
  reg bist_done;
  reg [7:0] bist_fail;
  reg [7:0] bist_fail_next = 8'h00;
  integer bist_length = 2000;
  integer bist_timer;

  wire core_rst_n;
  wire hs_rst_n;
  wire spi_miso;
  wire spi_miso_en;
  wire miso_line;
  wire req_toggle;
  wire req_write;
  wire [6:0] req_addr;
  wire [15:0] req_wdata;
  wire ack_toggle;
  wire [15:0] rdata;
  wire capture_enable;
  wire capture_start;
  wire [16*DELAY_BITS-1:0] delay_active;
  wire [15:0] period_active;
  wire buffer_clear;
  wire bist_start;

  integer passed = 0;
  integer failed = 0;

  // clocks: core_clk on its own phase, stopped low while core_clock_run is 0
  reg core_clock_run = 1'b1;

  initial begin
    #3.1;
    forever begin
      #(CORE_HALF);
      if (core_clock_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  tcf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_en   (1'b0),
    .rst_n_out (core_rst_n)
  );

  tcf_reset_sync u_spi_reset (
    .clk       (spi_sclk),
    .rst_n_in  (rst_n),
    .scan_en   (1'b0),
    .rst_n_out (hs_rst_n)
  );

  tcf_spi u_spi (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .hs_rst_n    (hs_rst_n),
    .scan_en     (1'b0),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rdata       (rdata)
  );

  tcf_regs #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .req_toggle           (req_toggle),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .rdata                (rdata),
    .capture_enable       (capture_enable),
    .capture_start        (capture_start),
    .delay_active         (delay_active),
    .period_active        (period_active),
    .buffer_clear         (buffer_clear),
    .bist_start           (bist_start),
    .sample_link_up       (sample_link_up),
    .sample_partner_reset (sample_partner_reset),
    .record_link_up       (record_link_up),
    .fill                 (fill),
    .empty                (empty),
    .full                 (full),
    .overrun_count        (overrun_count),
    .record_count         (record_count),
    .dropped_count        (dropped_count),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // tri-state pad as seen on the bus
  assign miso_line = spi_miso_en ? spi_miso : 1'bz;

  // counters driven by the bench
  always @(posedge core_clk) begin
    overrun_count <= overrun_count + overrun_step;
    record_count <= record_count + record_step;
  end

  // bist stand-in with the tcf_mbist handshake
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 8'h00;
      bist_timer <= 0;
    end else if (bist_start) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_timer <= bist_length;
    end else if (bist_busy) begin
      if (bist_timer == 0) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= bist_fail_next;
      end else begin
        bist_timer <= bist_timer - 1;
      end
    end

  // checks
  task check(input string name, input [31:0] got, input [31:0] expected);
    begin
      if (got === expected) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: got %h expected %h at %0t", name, got, expected, $time);
      end
    end
  endtask

  // monitors
  integer miso_en_errors = 0;
  integer miso_value_errors = 0;
  integer pulse_errors = 0;
  integer active_errors = 0;
  integer serves = 0;
  integer expected_serves = 0;
  integer capture_starts = 0;
  integer buffer_clears = 0;
  integer bist_starts = 0;
  reg [16*DELAY_BITS-1:0] delay_active_seen;
  reg [15:0] period_active_seen;

  always @(spi_cs_n or spi_miso_en or miso_line) begin
    #0.01;
    if (spi_miso_en !== !spi_cs_n)
      miso_en_errors = miso_en_errors + 1;
    if (spi_cs_n && miso_line !== 1'bz)
      miso_en_errors = miso_en_errors + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (u_regs.serve)
        serves = serves + 1;
      if (capture_start)
        capture_starts = capture_starts + 1;
      if (buffer_clear)
        buffer_clears = buffer_clears + 1;
      if (bist_start)
        bist_starts = bist_starts + 1;
      if ((delay_active !== delay_active_seen || period_active !== period_active_seen) && !capture_start)
        active_errors = active_errors + 1;
      if (capture_start && !capture_enable)
        active_errors = active_errors + 1;
    end
    delay_active_seen = delay_active;
    period_active_seen = period_active;
  end

  reg capture_start_last = 1'b0;
  reg buffer_clear_last = 1'b0;
  reg bist_start_last = 1'b0;

  always @(negedge core_clk) begin
    if ((capture_start && capture_start_last) || (buffer_clear && buffer_clear_last) || (bist_start && bist_start_last))
      pulse_errors = pulse_errors + 1;
    capture_start_last = capture_start;
    buffer_clear_last = buffer_clear;
    bist_start_last = bist_start;
  end

  // reset pulse generator, fired from inside a frame
  real reset_length = 30.0;
  event reset_pulse;

  always @(reset_pulse) begin
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
  end

  // register model
  reg [15:0] model_period;
  reg [DELAY_BITS-1:0] model_delay [0:15];
  integer index;

  task model_reset;
    begin
      model_period = 16'h0000;
      for (index = 0; index < 16; index = index + 1)
        model_delay[index] = {DELAY_BITS{1'b0}};
    end
  endtask

  function [DELAY_BITS-1:0] clamp(input [15:0] value);
    begin
      if (value > DESKEW_DEPTH - 1)
        clamp = DESKEW_DEPTH - 1;
      else
        clamp = value[DELAY_BITS-1:0];
    end
  endfunction

  // spi master, mode 0 at 20 MHz
  // edges: rising edges before the master deselects (32 for a whole frame)
  // reset_edge: fire a reset pulse after the falling edge that follows this rising edge
  task spi_frame(input reading, input [6:0] address, input [15:0] data, input integer edges, input real deselect_delay, input integer reset_edge, output [15:0] received);
    reg [31:0] frame;
    integer k;
    begin
      frame = {reading, address, 8'hA5, data};
      received = 16'h0000;
      spi_mosi = frame[31];
      spi_cs_n = 1'b0;
      #(SPI_HALF);
      for (k = 1; k <= edges; k = k + 1) begin
        if (reading && k >= 17)
          received = {received[14:0], spi_miso};
        else if (spi_miso !== 1'b0)
          miso_value_errors = miso_value_errors + 1;
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
        if (k < 32)
          spi_mosi = frame[31 - k];
        if (k == reset_edge) begin
          #5.0;
          -> reset_pulse;
          #(SPI_HALF - 5.0);
        end else if (k < edges) begin
          #(SPI_HALF);
        end
      end
      if (edges == 32 && spi_miso !== 1'b0)
        miso_value_errors = miso_value_errors + 1;
      #(deselect_delay);
      spi_cs_n = 1'b1;
      #(CS_HIGH);
    end
  endtask

  reg [15:0] read_data;

  task spi_write(input [6:0] address, input [15:0] data);
    begin
      spi_frame(1'b0, address, data, 32, 0.0, 0, read_data);
      expected_serves = expected_serves + 1;
    end
  endtask

  task spi_read(input [6:0] address, output [15:0] data);
    begin
      spi_frame(1'b1, address, 16'h0000, 32, 0.0, 0, data);
      expected_serves = expected_serves + 1;
    end
  endtask

  task read_check(input string name, input [6:0] address, input [15:0] expected);
    begin
      spi_read(address, read_data);
      check(name, read_data, expected);
    end
  endtask

  task write_delay(input integer channel, input [15:0] value);
    begin
      spi_write(7'h10 + channel, value);
      model_delay[channel] = clamp(value);
    end
  endtask

  task check_all_config(input string name);
    begin
      read_check({name, " period"}, 7'h04, model_period);
      for (index = 0; index < 16; index = index + 1)
        read_check({name, " delay"}, 7'h10 + index, model_delay[index]);
    end
  endtask

  function [16*DELAY_BITS-1:0] model_delays;
    input dummy;
    integer channel;
    begin
      for (channel = 0; channel < 16; channel = channel + 1)
        model_delays[channel*DELAY_BITS +: DELAY_BITS] = model_delay[channel];
    end
  endfunction

  task wait_core_phase(input real phase);
    begin
      @(posedge core_clk);
      #(phase);
    end
  endtask

  // status word for the current bench inputs
  function [15:0] status_word(input capture, input refused, input io_stop);
    begin
      status_word = {6'b0, record_link_up, sample_link_up, io_stop, refused, bist_done && bist_fail == 8'h00, bist_done, bist_busy, full, empty, capture};
    end
  endfunction

  // counter pair read: the pair must equal one value held during the low read
  task counter_pair(input string name, input [6:0] low_address, input integer offset, input integer which);
    reg [31:0] low_bound;
    reg [31:0] high_bound;
    reg [15:0] low;
    reg [15:0] high;
    reg [31:0] pair;
    begin
      @(posedge core_clk);
      #0.5;
      if (which == 0)
        overrun_count = 32'h0003_0000 - 53 + offset;
      else
        record_count = 32'h7FFF_0000 - 7 * 53 + 7 * offset;
      low_bound = which == 0 ? overrun_count : record_count;
      spi_read(low_address, low);
      high_bound = which == 0 ? overrun_count : record_count;
      spi_read(low_address + 7'h01, high);
      pair = {high, low};
      if (pair >= low_bound && pair <= high_bound) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s offset %0d: pair %h outside %h..%h", name, offset, pair, low_bound, high_bound);
      end
    end
  endtask

  integer phase_index;
  integer channel;
  integer edges;
  integer offset;
  integer starts_before;
  integer clears_before;
  integer bist_before;
  reg [15:0] value;
  reg [15:0] period_previous;
  reg [16*DELAY_BITS-1:0] delays_started;
  reg arm_partner_race = 1'b0;

  // sample-side reset raised in the very cycle a CTRL write is served
  always @(negedge core_clk)
    if (arm_partner_race && u_regs.serve && u_regs.ctrl_write) begin
      sample_partner_reset = 1'b1;
      arm_partner_race = 1'b0;
    end

  initial begin
    model_reset;

    // power-on reset, the spi clock is stopped throughout
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    check("hs reset held while spi_sclk is stopped", hs_rst_n, 1'b0);
    #20.0;
    check("core reset released", core_rst_n, 1'b1);
    check("no unknown control output after reset", ^{ack_toggle, rdata, capture_enable, capture_start, delay_active, period_active, buffer_clear, bist_start, req_toggle, req_write, req_addr, req_wdata} !== 1'bx, 1'b1);

    // identity in the first frame after reset
    read_check("ID first frame", 7'h00, 16'h7CF1);
    read_check("ID", 7'h00, 16'h7CF1);
    read_check("STATUS after reset", 7'h02, status_word(1'b0, 1'b0, 1'b0));

    // CTRL
    starts_before = capture_starts;
    clears_before = buffer_clears;
    spi_write(7'h01, 16'h0001);
    read_check("CTRL enable", 7'h01, 16'h0001);
    check("capture_enable port", capture_enable, 1'b1);
    check("capture_start once", capture_starts - starts_before, 1);
    spi_write(7'h01, 16'h0001);
    check("CTRL 1 while 1 gives no start", capture_starts - starts_before, 1);
    spi_write(7'h01, 16'h0000);
    read_check("CTRL disable", 7'h01, 16'h0000);
    spi_write(7'h01, 16'h0003);
    read_check("CTRL enable and clear", 7'h01, 16'h0001);
    check("enable and clear start", capture_starts - starts_before, 2);
    check("enable and clear clear", buffer_clears - clears_before, 1);
    spi_write(7'h01, 16'h0002);
    read_check("CTRL clear alone disables", 7'h01, 16'h0000);
    check("clear alone", buffer_clears - clears_before, 2);
    check("clear alone gives no start", capture_starts - starts_before, 2);

    // GLITCH_PERIOD
    spi_write(7'h04, 16'hA5C3);
    read_check("PERIOD a5c3", 7'h04, 16'hA5C3);
    spi_write(7'h04, 16'hFFFF);
    read_check("PERIOD ffff", 7'h04, 16'hFFFF);
    spi_write(7'h04, 16'h0000);
    read_check("PERIOD 0000", 7'h04, 16'h0000);
    spi_write(7'h04, 16'h5A3C);
    model_period = 16'h5A3C;
    read_check("PERIOD 5a3c", 7'h04, 16'h5A3C);

    // DESKEW, every channel, then the clamp
    for (channel = 0; channel < 16; channel = channel + 1)
      write_delay(channel, (channel * 7 + 3) % DESKEW_DEPTH);
    check_all_config("config");
    write_delay(5, DESKEW_DEPTH - 1);
    read_check("DESKEW top tap", 7'h15, DESKEW_DEPTH - 1);
    write_delay(5, DESKEW_DEPTH);
    read_check("DESKEW clamp depth", 7'h15, DESKEW_DEPTH - 1);
    write_delay(6, (1 << DELAY_BITS) - 1);
    read_check("DESKEW clamp all ones", 7'h16, clamp((1 << DELAY_BITS) - 1));
    write_delay(7, 16'h0100);
    read_check("DESKEW clamp high bits", 7'h17, DESKEW_DEPTH - 1);
    write_delay(8, 16'hFFFF);
    read_check("DESKEW clamp ffff", 7'h18, DESKEW_DEPTH - 1);
    write_delay(5, 0);
    read_check("DESKEW zero", 7'h15, 16'h0000);

    // read-only and unmapped addresses
    spi_write(7'h00, 16'h0000);
    spi_write(7'h02, 16'hFFFF);
    spi_write(7'h03, 16'hFFFF);
    spi_write(7'h06, 16'hFFFF);
    spi_write(7'h07, 16'hFFFF);
    spi_write(7'h09, 16'hFFFF);
    spi_write(7'h0D, 16'hFFFF);
    spi_write(7'h20, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    read_check("ID after write", 7'h00, 16'h7CF1);
    read_check("BIST_CTRL reads 0", 7'h05, 16'h0000);
    read_check("unmapped 07", 7'h07, 16'h0000);
    read_check("unmapped 0d", 7'h0D, 16'h0000);
    read_check("unmapped 0f", 7'h0F, 16'h0000);
    read_check("unmapped 20", 7'h20, 16'h0000);
    read_check("unmapped 7f", 7'h7F, 16'h0000);
    check_all_config("after ignored writes");

    // status inputs
    fill = 12'h800;
    empty = 1'b0;
    full = 1'b1;
    sample_link_up = 1'b0;
    dropped_count = 16'hBEEF;
    read_check("FILL", 7'h03, 16'h0800);
    read_check("STATUS inputs", 7'h02, status_word(1'b0, 1'b0, 1'b0));
    read_check("DROPPED", 7'h0C, 16'hBEEF);
    fill = 12'h3A5;
    full = 1'b0;
    sample_link_up = 1'b1;
    record_link_up = 1'b0;
    read_check("FILL 3a5", 7'h03, 16'h03A5);
    read_check("STATUS record link", 7'h02, status_word(1'b0, 1'b0, 1'b0));
    record_link_up = 1'b1;
    empty = 1'b1;
    fill = 12'h000;

    // write with spi_cs_n rising right after the last falling edge, over the core_clk phase,
    // each read back in the next frame after the minimum deselect time
    for (phase_index = 0; phase_index < 16; phase_index = phase_index + 1) begin
      wait_core_phase(phase_index * 0.47);
      if (phase_index % 2 == 0) begin
        value = 16'h1000 + phase_index * 16'h0111;
        spi_write(7'h04, value);
        model_period = value;
        read_check("earliest deselect period", 7'h04, value);
      end else begin
        channel = phase_index;
        value = (phase_index * 5 + 1) % DESKEW_DEPTH;
        write_delay(channel, value);
        read_check("earliest deselect delay", 7'h10 + channel, model_delay[channel]);
      end
    end
    check("serves after phase sweep", serves, expected_serves);
    check_all_config("after phase sweep");

    // aborted writes at every bit position do nothing
    period_previous = model_period;
    for (edges = 0; edges < 32; edges = edges + 1) begin
      wait_core_phase(edges * 0.23);
      spi_frame(1'b0, 7'h04, 16'hDEAD, edges, 0.0, 0, read_data);
    end
    check("serves after aborted writes", serves, expected_serves);
    read_check("PERIOD after aborted writes", 7'h04, period_previous);
    spi_frame(1'b0, 7'h13, 16'h0007, 31, 0.0, 0, read_data);
    read_check("DESKEW after aborted write", 7'h13, model_delay[3]);

    // aborted reads: a read raised at edge 8 is served and does no harm
    for (edges = 0; edges < 32; edges = edges + 3) begin
      spi_frame(1'b1, 7'h00, 16'h0000, edges, 0.0, 0, read_data);
      if (edges >= 8)
        expected_serves = expected_serves + 1;
      read_check("ID after aborted read", 7'h00, 16'h7CF1);
    end
    check("serves after aborted reads", serves, expected_serves);

    // frames across rst_n
    // rst_n low over edge 32: the write is lost with the rest of the state
    reset_length = 100.0;
    spi_frame(1'b0, 7'h04, 16'h1111, 32, 0.0, 30, read_data);
    model_reset;
    check_all_config("reset over edge 32");

    // rst_n pulse of minimum length early in a write: released before edge 32, so it lands
    reset_length = 30.0;
    write_delay(2, 9);
    spi_frame(1'b0, 7'h04, 16'h2222, 32, 0.0, 10, read_data);
    expected_serves = expected_serves + 1;
    model_reset;
    model_period = 16'h2222;
    check_all_config("reset early in write");

    // rst_n low over edge 8 of a read: the read returns 0
    reset_length = 200.0;
    spi_frame(1'b1, 7'h00, 16'h0000, 32, 0.0, 5, read_data);
    check("ID read across reset", read_data, 16'h0000);
    read_check("ID after reset in read", 7'h00, 16'h7CF1);

    // rst_n during the data bits of an answered read: the loaded word completes
    reset_length = 30.0;
    spi_frame(1'b1, 7'h00, 16'h0000, 32, 0.0, 18, read_data);
    expected_serves = expected_serves + 1;
    check("ID read with reset in data bits", read_data, 16'h7CF1);

    // a frame that begins as rst_n is released, clock stopped during the reset
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    spi_write(7'h04, 16'h3333);
    model_reset;
    model_period = 16'h3333;
    read_check("PERIOD first frame after reset", 7'h04, 16'h3333);
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    model_reset;
    read_check("ID first frame after reset", 7'h00, 16'h7CF1);
    read_check("PERIOD reset", 7'h04, 16'h0000);
    check("serves after reset frames", serves, expected_serves);

    // a read the core has not answered by edge 16 returns 0, never the previous word
    read_check("ID before clock stop", 7'h00, 16'h7CF1);
    core_clock_run = 1'b0;
    read_check("read with core_clk stopped", 7'h04, 16'h0000);
    core_clock_run = 1'b1;
    read_check("read after clock restart", 7'h04, 16'h0000);
    spi_write(7'h04, 16'h4444);
    read_check("PERIOD after clock restart", 7'h04, 16'h4444);
    model_period = 16'h4444;

    // 32-bit counters across a carry of the low half
    overrun_step = 32'd1;
    record_step = 32'd7;
    for (offset = -300; offset <= 300; offset = offset + 50)
      counter_pair("overrun pair", 7'h08, offset, 0);
    for (offset = -300; offset <= 300; offset = offset + 50)
      counter_pair("records pair", 7'h0A, offset, 1);
    for (offset = -6; offset <= 6; offset = offset + 1)
      counter_pair("overrun pair near serve", 7'h08, offset, 0);

    // each counter has its own copy
    @(posedge core_clk);
    #0.5;
    overrun_count = 32'h1234_FF00;
    record_count = 32'h89AB_FF00;
    overrun_step = 32'd0;
    record_step = 32'd0;
    read_check("OVERRUN_LO", 7'h08, 16'hFF00);
    read_check("RECORDS_LO", 7'h0A, 16'hFF00);
    overrun_count = 32'h5555_5555;
    record_count = 32'h6666_6666;
    read_check("OVERRUN_HI from copy", 7'h09, 16'h1234);
    read_check("RECORDS_HI from copy", 7'h0B, 16'h89AB);
    read_check("OVERRUN_HI again", 7'h09, 16'h1234);

    // bist start accepted with capture off
    bist_length = 2000;
    bist_before = bist_starts;
    starts_before = capture_starts;
    spi_write(7'h05, 16'h0001);
    check("bist accepted", bist_starts - bist_before, 1);
    read_check("STATUS bist busy", 7'h02, status_word(1'b0, 1'b0, 1'b0));
    check("bench bist busy", bist_busy, 1'b1);
    spi_write(7'h01, 16'h0001);
    read_check("CTRL enable ignored during bist", 7'h01, 16'h0000);
    check("no capture start during bist", capture_starts - starts_before, 0);
    spi_write(7'h05, 16'h0001);
    check("start during bist refused", bist_starts - bist_before, 1);
    read_check("STATUS refused during bist", 7'h02, status_word(1'b0, 1'b1, 1'b0));
    @(negedge bist_busy);
    #1.0;
    read_check("STATUS bist done", 7'h02, status_word(1'b0, 1'b1, 1'b0));
    check("bench bist pass", bist_done && bist_fail == 8'h00, 1'b1);
    read_check("BIST_RESULT pass", 7'h06, 16'h0000);

    // bist start refused with capture on
    spi_write(7'h01, 16'h0001);
    spi_write(7'h05, 16'h0001);
    check("bist refused while capturing", bist_starts - bist_before, 1);
    read_check("STATUS refused while capturing", 7'h02, status_word(1'b1, 1'b1, 1'b0));
    spi_write(7'h05, 16'h0000);
    check("bist ctrl 0 starts nothing", bist_starts - bist_before, 1);

    // accepted start clears refused and done
    spi_write(7'h01, 16'h0000);
    bist_fail_next = 8'h24;
    spi_write(7'h05, 16'h0001);
    check("bist accepted again", bist_starts - bist_before, 2);
    read_check("STATUS refused cleared", 7'h02, status_word(1'b0, 1'b0, 1'b0));
    check("bench bist done cleared", bist_done, 1'b0);
    @(negedge bist_busy);
    #1.0;
    read_check("STATUS bist fail", 7'h02, status_word(1'b0, 1'b0, 1'b0));
    read_check("BIST_RESULT fail", 7'h06, 16'h0024);

    // shadow and active delays
    for (channel = 0; channel < 16; channel = channel + 1)
      write_delay(channel, (channel * 3 + 1) % DESKEW_DEPTH);
    spi_write(7'h04, 16'h0033);
    model_period = 16'h0033;
    starts_before = capture_starts;
    spi_write(7'h01, 16'h0001);
    check("start pulse", capture_starts - starts_before, 1);
    check("delays active at start", delay_active === model_delays(1'b0), 1'b1);
    delays_started = model_delays(1'b0);
    check("period active at start", period_active, 16'h0033);
    for (channel = 0; channel < 16; channel = channel + 1)
      write_delay(channel, (channel * 11 + 5) % DESKEW_DEPTH);
    spi_write(7'h04, 16'h0044);
    model_period = 16'h0044;
    check("delays held during capture", delay_active === delays_started, 1'b1);
    check("period held during capture", period_active, 16'h0033);
    check_all_config("shadow during capture");
    spi_write(7'h01, 16'h0001);
    check("enable while enabled keeps delays", period_active, 16'h0033);
    spi_write(7'h01, 16'h0000);
    spi_write(7'h01, 16'h0001);
    check("second start pulse", capture_starts - starts_before, 2);
    check("new delays at next start", delay_active === model_delays(1'b0), 1'b1);
    check("new period at next start", period_active, 16'h0044);

    // sample-side reset during capture
    wait_core_phase(1.0);
    sample_partner_reset = 1'b1;
    sample_link_up = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.5;
    check("capture stopped by io reset", capture_enable, 1'b0);
    sample_partner_reset = 1'b0;
    sample_link_up = 1'b1;
    read_check("CTRL after io reset", 7'h01, 16'h0000);
    read_check("STATUS io reset stop", 7'h02, status_word(1'b0, 1'b0, 1'b1));
    starts_before = capture_starts;
    spi_write(7'h01, 16'h0001);
    check("restart after io reset", capture_starts - starts_before, 1);
    read_check("STATUS io stop cleared", 7'h02, status_word(1'b1, 1'b0, 1'b0));
    spi_write(7'h01, 16'h0000);

    // sample-side reset with capture off is not a stop
    sample_partner_reset = 1'b1;
    repeat (20) @(posedge core_clk);
    #0.5;
    sample_partner_reset = 1'b0;
    read_check("STATUS io reset while idle", 7'h02, status_word(1'b0, 1'b0, 1'b0));

    // sample-side reset in the cycle of an enable write
    starts_before = capture_starts;
    arm_partner_race = 1'b1;
    spi_write(7'h01, 16'h0001);
    check("race armed and fired", arm_partner_race, 1'b0);
    repeat (20) @(posedge core_clk);
    #0.5;
    sample_partner_reset = 1'b0;
    check("no start against io reset", capture_starts - starts_before, 0);
    read_check("CTRL after race", 7'h01, 16'h0000);
    read_check("STATUS after race", 7'h02, status_word(1'b0, 1'b0, 1'b1));

    // monitor results
    check("serves match requests", serves, expected_serves);
    check("spi_miso_en follows spi_cs_n and the line floats while deselected", miso_en_errors, 0);
    check("spi_miso low outside read data bits", miso_value_errors, 0);
    check("single-cycle pulses", pulse_errors, 0);
    check("active copies change only at capture start", active_errors, 0);

    $display("DESKEW_DEPTH %0d", DESKEW_DEPTH);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #5_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
