`timescale 1ns/1ps

module xcheck_tb;

  reg         core_clk;
  reg         samp_clk;
  reg         spi_sclk;
  reg         rst_n;
  reg         io_rst_n;
  reg         scan_en;
  reg  [4:0]  scan_in;
  reg         spi_cs_n;
  reg         spi_mosi;
  reg  [31:0] samp_d;
  wire [4:0]  scan_out;
  wire [7:0]  rec_d;
  wire        rec_clk;
  wire        rec_valid;
  wire        spi_miso;

  // inputs leave unknown at time zero, so that every asynchronous reset
  // and clock pin sees an edge
  initial begin
    rst_n = 1'b0;
    io_rst_n = 1'b0;
    core_clk = 1'b0;
    samp_clk = 1'b0;
    spi_sclk = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'b00000;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    samp_d = 32'h00000000;
  end

  tcf_chip dut (
    .samp_d(samp_d),
    .samp_clk(samp_clk),
    .rec_d(rec_d),
    .rec_clk(rec_clk),
    .rec_valid(rec_valid),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .io_rst_n(io_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional periods
  always #3.75 core_clk = !core_clk;
  always #5.0 samp_clk = !samp_clk;

  wire spi_miso_en = dut.u_pad_spi_miso.c2p_en;

  // samples fall between clock edges, from 50 ns into the reset to the end
  localparam integer SIGNALS = 10;
  reg     checking = 1'b0;
  integer unknown [0:SIGNALS-1];
  integer first [0:SIGNALS-1];
  integer samples = 0;
  integer bit_index;
  integer index;

  task note(input integer which, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[which] == 0)
        first[which] = $realtime;
      unknown[which] = unknown[which] + 1;
    end
  endtask

  initial begin
    for (bit_index = 0; bit_index < SIGNALS; bit_index = bit_index + 1) begin
      unknown[bit_index] = 0;
      first[bit_index] = -1;
    end
    #0.3;
    forever begin
      if (checking) begin
        samples = samples + 1;
        note(0, rec_valid);
        note(1, rec_clk);
        note(2, spi_miso_en);
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
          note(3 + bit_index, scan_out[bit_index]);
        note(8, spi_cs_n ? (spi_miso === 1'bz ? 1'b0 : 1'bx) : spi_miso);
        note(9, ^rec_d);
      end
      #1.0;
    end
  end

  function [8*16-1:0] signal_name(input integer which);
    case (which)
      0: signal_name = "rec_valid";
      1: signal_name = "rec_clk";
      2: signal_name = "spi_miso_en";
      3: signal_name = "scan_out[0]";
      4: signal_name = "scan_out[1]";
      5: signal_name = "scan_out[2]";
      6: signal_name = "scan_out[3]";
      7: signal_name = "scan_out[4]";
      8: signal_name = "spi_miso";
      default: signal_name = "rec_d";
    endcase
  endfunction

  // one spi read frame, mode 0 at 20 MHz
  reg [15:0] read_data;

  task spi_read(input [6:0] address);
    reg [31:0] frame;
    integer edge_index;
    begin
      frame = {1'b1, address, 8'h00, 16'h0000};
      read_data = 16'h0000;
      spi_cs_n = 1'b0;
      for (edge_index = 1; edge_index <= 32; edge_index = edge_index + 1) begin
        spi_mosi = frame[32 - edge_index];
        #25;
        spi_sclk = 1'b1;
        if (edge_index >= 17)
          read_data = {read_data[14:0], spi_miso};
        #25;
        spi_sclk = 1'b0;
      end
      #25;
      spi_cs_n = 1'b1;
      #50;
    end
  endtask

  integer passed = 0;
  integer failed = 0;

  initial begin
    #50;
    checking = 1'b1;
    #50;
    rst_n = 1'b1;
    io_rst_n = 1'b1;
    #400;
    spi_read(7'h00);
    #500;
    checking = 1'b0;

    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknown[index] == 0) begin
        passed = passed + 1;
        $display("PASS %0s known in %0d samples", signal_name(index), samples);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s unknown in %0d of %0d samples, first at %0d ns", signal_name(index),
                 unknown[index], samples, first[index]);
      end
    end
    if (read_data === 16'h7CF1) begin
      passed = passed + 1;
      $display("PASS ID read after reset gives %h", read_data);
    end else begin
      failed = failed + 1;
      $display("FAIL ID read after reset gives %h, expected 7cf1", read_data);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
