`timescale 1ns/1ps

module scan_tb;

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
    core_clk = 1'b0;
    samp_clk = 1'b0;
    spi_sclk = 1'b0;
    rst_n = 1'b1;
    io_rst_n = 1'b1;
    scan_en = 1'b1;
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

  `include "chains.vh"

  localparam real PERIOD = 50.0;

  integer passed = 0;
  integer failed = 0;
  integer seed = 1;

  function integer length_of(input integer chain);
    length_of = LENGTHS[32*chain +: 32];
  endfunction

  function integer offset_of(input integer chain);
    offset_of = OFFSETS[32*chain +: 32];
  endfunction

  task check(input ok, input [8*160-1:0] what);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %0s", what);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", what);
    end
  endtask

  // one shift cycle of all chains: inputs after the falling edge, outputs
  // read just before the rising edge, every clock at the shift period
  task shift_cycle(input [4:0] bits_in, output [4:0] bits_out);
    begin
      #(PERIOD * 0.1);
      scan_in = bits_in;
      #(PERIOD * 0.3);
      bits_out = scan_out;
      #(PERIOD * 0.1);
      core_clk = 1'b1;
      samp_clk = 1'b1;
      spi_sclk = 1'b1;
      #(PERIOD * 0.5);
      core_clk = 1'b0;
      samp_clk = 1'b0;
      spi_sclk = 1'b0;
    end
  endtask

  // load `pattern` into every chain while unloading the state before it;
  // bit OFFSET+i of a pattern is meant for flop i of that chain
  reg [TOTAL-1:0] unloaded;

  task load_unload(input [TOTAL-1:0] pattern);
    integer cycle;
    integer chain;
    integer index;
    reg [4:0] bits_in;
    reg [4:0] bits_out;
    begin
      for (cycle = 0; cycle < MAX_LENGTH; cycle = cycle + 1) begin
        for (chain = 0; chain < 5; chain = chain + 1) begin
          index = MAX_LENGTH - 1 - cycle;
          bits_in[chain] = index < length_of(chain) ? pattern[offset_of(chain) + index] : 1'b0;
        end
        shift_cycle(bits_in, bits_out);
        for (chain = 0; chain < 5; chain = chain + 1) begin
          index = length_of(chain) - 1 - cycle;
          if (index >= 0)
            unloaded[offset_of(chain) + index] = bits_out[chain];
        end
      end
    end
  endtask

  function [TOTAL-1:0] random_pattern(input integer dummy);
    integer index;
    begin
      for (index = 0; index < TOTAL; index = index + 1)
        random_pattern[index] = $random(seed);
    end
  endfunction

  function integer count_diff(input [TOTAL-1:0] a, input [TOTAL-1:0] b, input [TOTAL-1:0] selected);
    integer index;
    begin
      count_diff = 0;
      for (index = 0; index < TOTAL; index = index + 1)
        if (selected[index] && a[index] !== b[index])
          count_diff = count_diff + 1;
    end
  endfunction

  function integer count_ones(input [TOTAL-1:0] a);
    integer index;
    begin
      count_ones = 0;
      for (index = 0; index < TOTAL; index = index + 1)
        if (a[index] === 1'b1)
          count_ones = count_ones + 1;
    end
  endfunction

  task report_diff(input [TOTAL-1:0] got, input [TOTAL-1:0] want, input [8*16-1:0] label);
    integer index;
    integer shown;
    begin
      shown = 0;
      for (index = 0; index < TOTAL && shown < 8; index = index + 1)
        if (got[index] !== want[index]) begin
          $display("  %0s flop %0d (%0s): %b, expected %b", label, index, flop_name(index), got[index], want[index]);
          shown = shown + 1;
        end
    end
  endtask

  // compare per chain
  task check_chains(input [TOTAL-1:0] got, input [TOTAL-1:0] want, input [8*40-1:0] what);
    integer chain;
    reg [TOTAL-1:0] selected;
    integer index;
    integer bad;
    reg [8*160-1:0] text;
    begin
      for (chain = 0; chain < 5; chain = chain + 1) begin
        selected = {TOTAL{1'b0}};
        for (index = 0; index < length_of(chain); index = index + 1)
          selected[offset_of(chain) + index] = 1'b1;
        bad = count_diff(got, want, selected);
        $sformat(text, "chain %0d %0s (%0d flops, %0d wrong)", chain, what, length_of(chain), bad);
        check(bad == 0, text);
        if (bad != 0)
          report_diff(got & selected, want & selected, what);
      end
    end
  endtask

  // length: a single one after a flush of zeros must reach scan_out after
  // exactly the chain's length in shift cycles
  task measure_lengths;
    integer cycle;
    integer chain;
    integer arrival [0:4];
    integer unknown [0:4];
    reg [4:0] bits_out;
    reg [8*160-1:0] text;
    begin
      for (cycle = 0; cycle < MAX_LENGTH + 4; cycle = cycle + 1)
        shift_cycle(5'b00000, bits_out);
      for (chain = 0; chain < 5; chain = chain + 1) begin
        arrival[chain] = -1;
        unknown[chain] = 0;
      end
      for (cycle = 0; cycle < MAX_LENGTH + 8; cycle = cycle + 1) begin
        shift_cycle(cycle == 0 ? 5'b11111 : 5'b00000, bits_out);
        for (chain = 0; chain < 5; chain = chain + 1) begin
          if (bits_out[chain] !== 1'b0 && bits_out[chain] !== 1'b1)
            unknown[chain] = unknown[chain] + 1;
          if (bits_out[chain] === 1'b1 && arrival[chain] < 0)
            arrival[chain] = cycle;
        end
      end
      for (chain = 0; chain < 5; chain = chain + 1) begin
        $sformat(text, "chain %0d length %0d, expected %0d, %0d unknown bits", chain, arrival[chain],
                 length_of(chain), unknown[chain]);
        check(arrival[chain] == length_of(chain) && unknown[chain] == 0, text);
      end
    end
  endtask

  task test_shift;
    reg [TOTAL-1:0] pattern;
    reg [TOTAL-1:0] state;
    begin
      measure_lengths;
      pattern = random_pattern(0);
      load_unload(pattern);
      #(PERIOD * 0.1);
      sample_q(state);
      check_chains(state, pattern, "holds a random load");
      load_unload(~pattern);
      check_chains(unloaded, pattern, "unloads the random load");
      #(PERIOD * 0.1);
      sample_q(state);
      check_chains(state, ~pattern, "holds the inverse load");
      load_unload(pattern);
      check_chains(unloaded, ~pattern, "unloads the inverse load");
    end
  endtask

  // capture: every flop whose reset pin is low or unknown from the fall of
  // scan_en to just after its rise is flagged, by the watchers in the chain
  // include, glitches of zero width among them
  reg              capture_window = 1'b0;
  reg [TOTAL-1:0]  reset_seen;

  `include "watchers.vh"

  task open_window;
    reg [TOTAL-1:0] levels;
    integer index;
    begin
      capture_window = 1'b1;
      sample_reset_n(levels);
      for (index = 0; index < TOTAL; index = index + 1)
        if (levels[index] !== 1'b1)
          reset_seen[index] = 1'b1;
    end
  endtask

  reg [TOTAL-1:0] expected;

  // one rising edge of one clock; a flop whose clock pin rose takes its D,
  // any other must keep its loaded bit, which covers closed clock gates
  task capture_edge(input integer which, input [TOTAL-1:0] domain);
    reg [TOTAL-1:0] d_before;
    reg [TOTAL-1:0] clk_after;
    integer index;
    begin
      sample_d(d_before);
      case (which)
        0: core_clk = 1'b1;
        1: samp_clk = 1'b1;
        default: spi_sclk = 1'b1;
      endcase
      #1;
      sample_clk(clk_after);
      for (index = 0; index < TOTAL; index = index + 1)
        if (domain[index] && clk_after[index] === 1'b1)
          expected[index] = d_before[index];
      #(PERIOD * 0.2);
      core_clk = 1'b0;
      samp_clk = 1'b0;
      spi_sclk = 1'b0;
      #(PERIOD * 0.2);
    end
  endtask

  task capture(input [TOTAL-1:0] pattern, output integer resets, output integer wrong);
    reg [TOTAL-1:0] state;
    begin
      load_unload(pattern);
      #(PERIOD * 0.1);
      sample_q(state);
      check_chains(state, pattern, "holds the capture load");
      expected = state;
      reset_seen = {TOTAL{1'b0}};
      #(PERIOD * 0.2);
      scan_en = 1'b0;
      open_window;
      #(PERIOD * 0.2);
      capture_edge(0, CORE_DOMAIN);
      capture_edge(1, SAMP_DOMAIN);
      capture_edge(2, SPI_DOMAIN);
      scan_en = 1'b1;
      #(PERIOD * 0.1);
      capture_window = 1'b0;
      load_unload(random_pattern(0));
      resets = count_ones(reset_seen & HAS_RESET);
      wrong = count_diff(unloaded, expected, {TOTAL{1'b1}});
    end
  endtask

  // loads with every reset synchronizer flop at one, reset pads high and
  // spi_cs_n low must capture without any reset
  task test_capture;
    reg [TOTAL-1:0] pattern;
    integer resets;
    integer wrong;
    integer round;
    reg [8*160-1:0] text;
    begin
      spi_cs_n = 1'b0;
      for (round = 0; round < 2; round = round + 1) begin
        samp_d = $random(seed);
        spi_mosi = $random(seed);
        pattern = random_pattern(0) | RESET_SYNC;
        capture(pattern, resets, wrong);
        $sformat(text, "capture %0d sees no reset (%0d flops reset: %0d core_clk, %0d samp_clk, %0d spi_sclk)", round,
                 resets, count_ones(reset_seen & HAS_RESET & CORE_DOMAIN), count_ones(reset_seen & HAS_RESET & SAMP_DOMAIN),
                 count_ones(reset_seen & HAS_RESET & SPI_DOMAIN));
        check(resets == 0, text);
        $sformat(text, "capture %0d unloads the captured state (%0d of %0d flops wrong)", round, wrong, TOTAL);
        check(wrong == 0, text);
        if (wrong != 0)
          report_diff(unloaded, expected, "capture");
        $sformat(text, "capture %0d changes %0d flops", round, count_diff(expected, pattern, {TOTAL{1'b1}}));
        check(count_diff(expected, pattern, {TOTAL{1'b1}}) > 0, text);
      end
      $display("test rule: every load puts 1 in u_core_reset, u_samp_reset and u_spi_reset (sync_meta and sync_q),");
      $display("with rst_n and io_rst_n high and spi_cs_n low from the load to the unload");
    end
  endtask

  // a zero in a reset synchronizer flop clears its domain: at once when it
  // sits in the last stage, at the capture edge when it sits in the first.
  // spi_cs_n high clears the spi frame logic in the same way
  task test_capture_reset;
    reg [TOTAL-1:0] pattern;
    reg [TOTAL-1:0] cleared;
    integer resets;
    integer wrong;
    integer case_index;
    integer zero_at;
    integer nonzero;
    reg [8*32-1:0] label;
    reg [8*160-1:0] text;
    begin
      for (case_index = 0; case_index < 5; case_index = case_index + 1) begin
        spi_cs_n = 1'b0;
        case (case_index)
          0: begin zero_at = CORE_SYNC_Q; label = "0 in u_core_reset.sync_q"; end
          1: begin zero_at = CORE_SYNC_META; label = "0 in u_core_reset.sync_meta"; end
          2: begin zero_at = SAMP_SYNC_Q; label = "0 in u_samp_reset.sync_q"; end
          3: begin zero_at = SPI_SYNC_Q; label = "0 in u_spi_reset.sync_q"; end
          default: begin zero_at = -1; label = "spi_cs_n high"; spi_cs_n = 1'b1; end
        endcase
        pattern = random_pattern(0) | RESET_SYNC;
        if (zero_at >= 0)
          pattern[zero_at] = 1'b0;
        capture(pattern, resets, wrong);
        cleared = reset_seen & HAS_RESET;
        nonzero = count_ones(unloaded & cleared);
        $sformat(text, "%0s resets %0d flops, %0d of them unload nonzero, %0d flops differ from the capture",
                 label, resets, nonzero, wrong);
        check(resets > 0 && nonzero == 0 && wrong > 0, text);
        if (case_index < 2) begin
          $sformat(text, "%0s resets every core_clk flop with a reset but its own pair (%0d of %0d)",
                   label, count_ones(cleared & CORE_DOMAIN), count_ones(HAS_RESET & CORE_DOMAIN) - 2);
          check(count_ones(cleared & CORE_DOMAIN) == count_ones(HAS_RESET & CORE_DOMAIN) - 2, text);
        end
      end
    end
  endtask

  reg [8*16-1:0] test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "shift";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(PERIOD);
    case (test_name)
      "shift": test_shift;
      "capture": test_capture;
      "capture_reset": test_capture_reset;
      default: check(1'b0, "known test name");
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan %0s failed", test_name);
    $finish;
  end

endmodule
