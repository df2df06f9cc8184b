`timescale 1ns/1ps

module tcf_tb;

  import tcf_model_pkg::*;

  // samp_clk is 0.07% longer than 10 ns, so its phase to core_clk sweeps
  // through every value within each run
  localparam realtime SAMP_HIGH_NS = 5.003;
  localparam realtime SAMP_LOW_NS = 5.004;
  localparam realtime SAMP_START_NS = 2.1;
  localparam realtime SAMPLE_DELAY_NS = 3.0;
  localparam realtime SPI_HALF_NS = 25.0;
  localparam realtime CORE_RESET_NS = 30.0;
  localparam realtime IO_RESET_NS = 40.0;
  localparam int MAX_ERRORS = 5;

  // pins
  logic core_clk = 0;
  logic samp_clk = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  logic rst_n = 1;
  logic io_rst_n = 1;
  logic scan_en = 0;
  logic [4:0] scan_in = '0;
  logic [31:0] samp_d = '0;
  wire [7:0] rec_d;
  wire rec_clk;
  wire rec_valid;
  wire spi_miso;
  wire [4:0] scan_out;

  // weak pull on the shared miso line, turned up and down to see the pad released
  logic miso_pull = 1;
  assign (weak1, weak0) spi_miso = miso_pull;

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

  tcf_model model ();

  // run control
  string test_name = "";
  real core_period_ns = 7.5;
  bit [31:0] seed = 32'h1;
  int errors = 0;
  longint core_cycles = 0;
  longint rec_cycles = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
  endtask

  initial begin
    wait (errors >= MAX_ERRORS);
    finish_run();
  end

  task automatic info(string message);
    $display("INFO %0.1f ns: %s", $realtime, message);
  endtask

  // Rules where requests meet on one address or resource, one row each.
  // Each row has one run that drives it, and that run fails when it ends
  // without having driven the row and seen the row's outcome.
  localparam int MEET_ROWS = 20;
  string meet_rule [MEET_ROWS] = '{
    "drain read and a write to the same bank in one cycle",
    "record write into a full buffer and a drain read",
    "two records in one cycle",
    "buffer clear and a record write in one cycle",
    "buffer clear and a drain read in one cycle",
    "buffer clear and records already read",
    "register write and a counter update",
    "low-half counter read and a counter update",
    "capture_enable written 1 while it is 1",
    "capture_enable 0 to 1 and buffer_clear in one write",
    "DESKEW or GLITCH_PERIOD written during capture",
    "BIST start while capture is enabled",
    "BIST start while BIST is busy",
    "capture_enable written 1 while BIST is busy",
    "buffer clear while BIST is busy",
    "BIST and the drain",
    "BIST start with records waiting",
    "io_rst_n during BIST",
    "io_rst_n during capture, or in the cycle of an enable",
    "capture_enable written 0 with words in the pipeline"
  };
  string meet_run [MEET_ROWS] = '{
    "drain_order", "overrun", "drain_order", "drain_order", "drain_order", "drain_order", "drain_order",
    "overrun", "smoke", "drain_order", "deskew", "bist", "bist", "bist", "bist", "bist", "bist", "bist",
    "reset_io", "smoke"
  };
  bit meet_hit [MEET_ROWS];

  // +meet_drop=N leaves row N unmarked when it is driven, the bad case that
  // shows the summary failing a run whose row was not seen (make test-meet)
  int meet_drop = 0;
  initial
    void'($value$plusargs("meet_drop=%d", meet_drop));

  // Row counts from 1, as in the table. A row driven after any failure of
  // the run is not counted, since its outcome cannot be told apart.
  task automatic meet(int row, string how);
    if (meet_run[row - 1] != test_name) begin
      fail($sformatf("row %0d of the meeting rules is driven by %s, not by this run", row, meet_run[row - 1]));
    end else if (errors != 0) begin
      $display("MEET row %0d driven after a failure, not counted: %s", row, meet_rule[row - 1]);
    end else if (row == meet_drop) begin
      $display("MEET row %0d driven but left unmarked by +meet_drop: %s", row, meet_rule[row - 1]);
    end else begin
      if (!meet_hit[row - 1])
        $display("MEET row %0d hit: %s: %s", row, meet_rule[row - 1], how);
      meet_hit[row - 1] = 1;
    end
  endtask

  task automatic meet_summary();
    int owned;
    int hit;
    owned = 0;
    hit = 0;
    for (int row = 0; row < MEET_ROWS; row++) begin
      if (meet_run[row] == test_name) begin
        owned++;
        if (meet_hit[row])
          hit++;
        else
          fail($sformatf("meeting rule row %0d (%s) was never driven to its outcome", row + 1, meet_rule[row]));
      end
    end
    $display("MEET summary: %0d of the %0d rows that %s drives were hit (%0d rows in the table)", hit, owned,
             test_name, MEET_ROWS);
  endtask

  task automatic finish_run();
    meet_summary();
    $display("FIGURE cycles %0d", core_cycles);
    if (model.log_overflow || model.slot_overflow) begin
      errors++;
      $display("BENCH FAIL in %s: the model's sample log or record store overflowed", test_name);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL in %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // clocks

  // core_run low holds core_clk low from its next falling edge
  bit core_run = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.5;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
      if (!core_clk && !core_run)
        wait (core_run);
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  bit samp_run = 1;
  bit samp_parked = 0;

  initial begin
    #(SAMP_START_NS);
    forever begin
      if (!samp_run) begin
        samp_parked = 1;
        wait (samp_run);
        samp_parked = 0;
      end
      samp_clk = 1;
      #(SAMP_HIGH_NS);
      samp_clk = 0;
      #(SAMP_LOW_NS);
    end
  end

  // random numbers, independent of the simulator's seed

  bit [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // stimulus: one word per samp_clk edge, driven 3 ns after the edge

  logic [15:0] stimulus_level = '0;
  logic [15:0] stimulus_toggle = '0;
  logic [15:0] stimulus_toggle_early = '0;
  logic [15:0] stimulus_random = '0;
  int stimulus_permille = 0;
  bit stimulus_pulses = 0;
  int stimulus_pulse_instant = 0;
  logic [31:0] stimulus_script [$];
  event word_driven;

  function automatic logic [15:0] stimulus_instant(bit early);
    logic [15:0] level;
    bit group_a;
    bit group_b;
    level = stimulus_level ^ stimulus_toggle;
    if (early)
      level = level ^ stimulus_toggle_early;
    // two-instant pulses on channels 0-7, and on 8-15 one instant later
    if (stimulus_pulses) begin
      group_a = ((stimulus_pulse_instant >> 1) & 1) == 0;
      group_b = stimulus_pulse_instant == 0 ? 1'b0 : (((stimulus_pulse_instant - 1) >> 1) & 1) == 0;
      level[7:0] = group_a ? 8'hFF : 8'h00;
      level[15:8] = group_b ? 8'hFF : 8'h00;
      stimulus_pulse_instant++;
    end
    for (int c = 0; c < CHANNELS; c++)
      if (stimulus_random[c] && random_below(1000) < stimulus_permille)
        level[c] = ~level[c];
    stimulus_level = level;
    return level;
  endfunction

  function automatic logic [31:0] stimulus_next();
    logic [31:0] word;
    logic [15:0] early;
    logic [15:0] late;
    if (stimulus_script.size() > 0) begin
      word = stimulus_script.pop_front();
      for (int c = 0; c < CHANNELS; c++)
        stimulus_level[c] = word[2 * c + 1];
      return word;
    end
    early = stimulus_instant(1);
    late = stimulus_instant(0);
    return sample_word(early, late);
  endfunction

  task automatic stimulus_quiet();
    stimulus_toggle = '0;
    stimulus_toggle_early = '0;
    stimulus_random = '0;
    stimulus_permille = 0;
    stimulus_pulses = 0;
  endtask

  function automatic void push_instants(logic [15:0] early, logic [15:0] late);
    stimulus_script.push_back(sample_word(early, late));
  endfunction

  function automatic void push_hold(int words);
    logic [15:0] level;
    level = stimulus_script.size() > 0 ? late_of(stimulus_script[stimulus_script.size() - 1]) : stimulus_level;
    for (int i = 0; i < words; i++)
      push_instants(level, level);
  endfunction

  function automatic logic [15:0] late_of(logic [31:0] word);
    logic [15:0] late;
    for (int c = 0; c < CHANNELS; c++)
      late[c] = word[2 * c + 1];
    return late;
  endfunction

  function automatic logic [15:0] script_level();
    return stimulus_script.size() > 0 ? late_of(stimulus_script[stimulus_script.size() - 1]) : stimulus_level;
  endfunction

  // each channel c changes at instant edge_offset[c] of a window of even length
  int edge_offset [CHANNELS];
  int skew_set [2][CHANNELS];

  task automatic push_edges(int instants);
    logic [15:0] level;
    logic [15:0] early;
    level = script_level();
    for (int i = 0; i < instants; i += 2) begin
      for (int c = 0; c < CHANNELS; c++)
        if (edge_offset[c] == i)
          level[c] = ~level[c];
      early = level;
      for (int c = 0; c < CHANNELS; c++)
        if (edge_offset[c] == i + 1)
          level[c] = ~level[c];
      push_instants(early, level);
    end
  endtask

  // a pulse of length instants on the channels of mask, starting at the
  // early or late instant of its first word, then gap instants of hold
  task automatic push_pulses(logic [15:0] mask, int length, bit late_start, int gap);
    logic [15:0] level;
    logic [15:0] early;
    int start;
    int instants;
    level = script_level();
    start = late_start ? 1 : 0;
    instants = start + length + gap;
    instants = instants + (instants & 1);
    for (int i = 0; i < instants; i += 2) begin
      if (i == start || i == start + length)
        level = level ^ mask;
      early = level;
      if (i + 1 == start || i + 1 == start + length)
        level = level ^ mask;
      push_instants(early, level);
    end
  endtask

  task automatic push_pulse(int channel, int length, bit late_start, int gap);
    push_pulses(16'h0001 << channel, length, late_start, gap);
  endtask

  // every channel c changes at instant skew[c] + shift of a window that
  // leaves room for the longest delay
  task automatic push_aligned(int set, int shift);
    for (int c = 0; c < CHANNELS; c++)
      edge_offset[c] = skew_set[set][c] + shift;
    push_edges(2 * model.depth + 8);
  endtask

  task automatic wait_script();
    while (stimulus_script.size() > 0)
      @(word_driven);
  endtask

  task automatic wait_words(int words);
    repeat (words)
      @(word_driven);
  endtask

  initial begin
    forever begin
      @(posedge samp_clk);
      #(SAMPLE_DELAY_NS);
      samp_d = stimulus_next();
      model.log_word(samp_d, $realtime);
      ->word_driven;
    end
  end

  // record receiver: each byte is taken on the next rising edge of rec_clk

  bit rx_armed = 0;
  logic [63:0] rx_shift = '0;
  int rx_bytes = 0;
  int rx_total = 0;
  int rx_cut = 0;
  bit rx_cut_allowed = 0;
  realtime rx_last_time = 0;
  realtime rx_forbid_after = -1;
  longint rx_first_byte_cycle = 0;
  int rx_last_slot = -1;
  logic [63:0] rx_last_record = '0;
  bit rx_mark_first = 0;
  logic [63:0] rx_first_record = '0;
  bit rx_measure = 0;
  longint rx_measure_first_cycle = 0;
  longint rx_measure_last_cycle = 0;
  int rx_measure_records = 0;

  always @(posedge rec_clk) begin
    rec_cycles++;
    if (rx_armed) begin
      if (io_rst_n !== 1'b1 && rec_valid !== 1'b0)
        fail("rec_valid high while io_rst_n is low");
      if (rec_valid === 1'b1) begin
        if (rx_bytes == 0)
          rx_first_byte_cycle = rec_cycles;
        rx_shift[8 * rx_bytes +: 8] = rec_d;
        rx_bytes++;
        if (rx_bytes == 8) begin
          rx_bytes = 0;
          receive_record(rx_shift);
        end
      end else if (rx_bytes != 0) begin
        if (!rx_cut_allowed)
          fail($sformatf("rec_valid fell after %0d bytes of a record", rx_bytes));
        rx_cut++;
        rx_bytes = 0;
      end
    end
  end

  task automatic receive_record(logic [63:0] record);
    int result;
    int slot;
    int skipped;
    logic [63:0] expected;
    result = model.record_match(record, $realtime);
    slot = model.match_slot;
    skipped = model.match_skipped;
    expected = model.match_expected;
    if (result == MISMATCH)
      fail($sformatf("record %016h differs from the model's %016h", record, expected));
    else if (result == NOT_FOUND)
      fail($sformatf("record %016h is not among the records the model expects (last good %016h)", record, rx_last_record));
    else if (result == EARLY_SKIP)
      fail($sformatf("record %016h follows %0d skipped records, but the buffer cannot have been full", record, skipped));
    else if (result == LATE_READ)
      fail($sformatf("record %016h was sent after a newer record must have overwritten it", record));
    if (rx_forbid_after >= 0 && $realtime > rx_forbid_after)
      fail($sformatf("record %016h arrived when no record may be sent", record));
    if (rx_mark_first) begin
      rx_first_record = record;
      rx_mark_first = 0;
    end
    rx_total++;
    rx_last_time = $realtime;
    rx_last_slot = slot;
    rx_last_record = record;
    if (rx_measure) begin
      if (rx_measure_records == 0)
        rx_measure_first_cycle = rx_first_byte_cycle;
      rx_measure_last_cycle = rx_first_byte_cycle;
      rx_measure_records++;
    end
  endtask

  // spi master, mode 0

  int spi_edge = 0;
  realtime spi_t8 = 0;
  realtime spi_t32 = 0;
  int spi_word8 = 0;
  int spi_word32 = 0;
  int spi_rx8 = 0;
  int spi_rx10 = 0;
  realtime spi_gap_ns = 100.0;
  // spi_mosi on the rising edges after the 32nd of a longer frame
  logic [63:0] spi_extra_bits = '0;

  task automatic check_miso_released(string when);
    miso_pull = 0;
    #0.5;
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is driven high while spi_cs_n is high (%s)", when));
    miso_pull = 1;
    #0.5;
    if (spi_miso !== 1'b1)
      fail($sformatf("spi_miso is driven low while spi_cs_n is high (%s)", when));
  endtask

  // One process drives every frame, so the frame is built once and not
  // inlined at every register access.
  bit spi_pending = 0;
  bit spi_request_read = 0;
  logic [6:0] spi_request_address = '0;
  logic [15:0] spi_request_data = '0;
  int spi_request_edges = 0;
  realtime spi_request_tail = 0;
  logic [15:0] spi_result = '0;

  // what the server does with a frame: nothing more, apply a write to the
  // model, or check a read against the model, a given value or STATUS
  localparam int FRAME_RAW = 0;
  localparam int FRAME_WRITE = 1;
  localparam int FRAME_CHECK = 2;
  localparam int FRAME_EXPECT = 3;
  localparam int FRAME_STATUS = 4;
  int spi_request_kind = FRAME_RAW;
  logic [15:0] spi_request_expected = '0;
  logic [15:0] spi_request_mask = '0;
  string spi_request_what = "";

  task automatic spi_request(int kind, bit read, logic [6:0] address, logic [15:0] data, int edges, realtime tail,
                             logic [15:0] expected, logic [15:0] mask, string what, output logic [15:0] result);
    spi_request_kind = kind;
    spi_request_read = read;
    spi_request_address = address;
    spi_request_data = data;
    spi_request_edges = edges;
    spi_request_tail = tail;
    spi_request_expected = expected;
    spi_request_mask = mask;
    spi_request_what = what;
    spi_pending = 1;
    wait (spi_pending == 0);
    result = spi_result;
  endtask

  task automatic spi_frame(bit read, logic [6:0] address, logic [15:0] data, int edges, realtime tail, output logic [15:0] result);
    spi_request(FRAME_RAW, read, address, data, edges, tail, 16'h0000, 16'h0000, "", result);
  endtask

  initial begin
    logic [15:0] expected;
    forever begin
      wait (spi_pending);
      spi_drive(spi_request_read, spi_request_address, spi_request_data, spi_request_edges, spi_request_tail);
      if (spi_request_kind == FRAME_WRITE) begin
        apply_write(spi_request_address, spi_request_data);
      end else if (spi_request_kind == FRAME_CHECK) begin
        expected = model.register_expected(spi_request_address);
        if (spi_result !== expected)
          fail($sformatf("register %02h reads %04h, expected %04h", spi_request_address, spi_result, expected));
      end else if (spi_request_kind == FRAME_EXPECT) begin
        if (spi_result !== spi_request_expected)
          fail($sformatf("%s: register %02h reads %04h, expected %04h", spi_request_what, spi_request_address,
                         spi_result, spi_request_expected));
      end else if (spi_request_kind == FRAME_STATUS) begin
        expected = model.status_expected(spi_request_expected[STATUS_EMPTY], spi_request_expected[STATUS_FULL],
                                         spi_request_expected[STATUS_SAMPLE_LINK]);
        if ((spi_result & spi_request_mask) !== (expected & spi_request_mask))
          fail($sformatf("%s: STATUS reads %04h, expected %04h on bits %04h", spi_request_what, spi_result,
                         expected, spi_request_mask));
      end
      spi_pending = 0;
    end
  end

  task automatic spi_drive(bit read, logic [6:0] address, logic [15:0] data, int edges, realtime tail);
    logic [31:0] frame;
    logic [31:0] seen;
    logic [31:0] zero_mask;
    frame = {read, address, 8'h00, read ? 16'h0000 : data};
    seen = '0;
    check_miso_released("before a frame");
    spi_cs_n = 0;
    spi_mosi = frame[31];
    spi_edge = 0;
    #0.5;
    if (spi_miso !== 1'b0)
      fail("spi_miso is not driven low at the start of a frame");
    #(SPI_HALF_NS - 0.5);
    for (int k = 1; k <= edges; k++) begin
      if (k <= 32)
        seen[32 - k] = spi_miso;
      spi_sclk = 1;
      spi_edge = k;
      if (k == 8) begin
        spi_t8 = $realtime;
        spi_word8 = model.log_count;
        spi_rx8 = rx_total;
      end
      if (k == 10)
        spi_rx10 = rx_total;
      if (k == 32) begin
        spi_t32 = $realtime;
        spi_word32 = model.log_count;
      end
      #(SPI_HALF_NS);
      spi_sclk = 0;
      if (k < 32)
        spi_mosi = frame[31 - k];
      else if (k < 96)
        spi_mosi = spi_extra_bits[95 - k];
      if (k < edges)
        #(SPI_HALF_NS);
    end
    #(tail);
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_result = seen[15:0];
    zero_mask = read ? 32'hFFFF_0000 : 32'hFFFF_FFFF;
    if ((seen & zero_mask) != 0)
      fail($sformatf("spi_miso was not 0 outside read data (bits %08h)", seen & zero_mask));
    check_miso_released("after a frame");
    #(spi_gap_ns - 2.0);
  endtask

  // in a process beside a frame: wait for its rising edge k
  task automatic wait_frame_edge(int k);
    wait (spi_edge == 0);
    wait (spi_edge == k);
  endtask

  // registers

  int capture_slot = -1;
  bit capture_bound = 0;

  function automatic void apply_write(logic [6:0] address, logic [15:0] data);
    int effect;
    effect = model.register_write(address, data);
    if (effect & WRITE_CAPTURE_START)
      capture_slot = model.slot_open(spi_word32, capture_bound);
    if ((effect & WRITE_CAPTURE_STOP) && capture_slot >= 0)
      model.slot_close(capture_slot, spi_word32 + 8);
  endfunction

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_request(FRAME_WRITE, 0, address, data, 32, SPI_HALF_NS, 16'h0000, 16'h0000, "", ignored);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    spi_frame(1, address, 16'h0000, 32, SPI_HALF_NS, data);
  endtask

  // a read against the model's value of the register
  task automatic reg_check(logic [6:0] address);
    logic [15:0] ignored;
    spi_request(FRAME_CHECK, 1, address, 16'h0000, 32, SPI_HALF_NS, 16'h0000, 16'hFFFF, "", ignored);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] ignored;
    spi_request(FRAME_EXPECT, 1, address, 16'h0000, 32, SPI_HALF_NS, expected, 16'hFFFF, what, ignored);
  endtask

  task automatic read_counter(logic [6:0] low_address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(low_address, low);
    reg_read(low_address + 7'd1, high);
    value = {high, low};
  endtask

  task automatic counter_expect(logic [6:0] low_address, int expected, string what);
    logic [31:0] value;
    read_counter(low_address, value);
    if (value !== expected)
      fail($sformatf("%s: counter %02h reads %0d, expected %0d", what, low_address, value, expected));
  endtask

  // STATUS against the model, on the bits in mask
  task automatic status_expect(bit empty, bit full, bit links, logic [15:0] mask, string what);
    logic [15:0] state;
    logic [15:0] ignored;
    state = '0;
    state[STATUS_EMPTY] = empty;
    state[STATUS_FULL] = full;
    state[STATUS_SAMPLE_LINK] = links;
    spi_request(FRAME_STATUS, 1, REG_STATUS, 16'h0000, 32, SPI_HALF_NS, state, mask, what, ignored);
  endtask

  task automatic wait_link_up(realtime timeout, string what);
    logic [15:0] data;
    realtime deadline;
    deadline = $realtime + timeout;
    data = '0;
    while (!(data[STATUS_SAMPLE_LINK] && data[STATUS_RECORD_LINK])) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: the FIFO links did not open (STATUS %04h)", what, data));
        return;
      end
      reg_read(REG_STATUS, data);
    end
  endtask

  // no record waits in the buffer, the record FIFO or the serializer
  task automatic wait_drain_idle(realtime timeout, string what);
    logic [15:0] fill;
    realtime deadline;
    deadline = $realtime + timeout;
    fill = 16'hFFFF;
    while (1) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: the drain did not finish (FILL %0d)", what, fill));
        return;
      end
      reg_read(REG_FILL, fill);
      if (fill == 0) begin
        while ($realtime - rx_last_time < 800.0 || rx_bytes != 0)
          #100;
        return;
      end
      if (fill > 4)
        #(80.0 * (fill - 4));
    end
  endtask

  task automatic wait_records(int count, realtime timeout, string what);
    realtime deadline;
    deadline = $realtime + timeout;
    while (rx_total < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d records received, waiting for %0d", what, rx_total, count));
        return;
      end
      #50;
    end
  endtask

  // every record of the capture formed so far has been received
  task automatic wait_slot_drained(int slot, realtime timeout, string what);
    realtime deadline;
    deadline = $realtime + timeout;
    while (!model.slot_seen(slot) || model.slot_drained[slot] + model.slot_skipped[slot] < model.slot_record_count[slot]) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: the capture's records did not all arrive", what));
        return;
      end
      #200;
    end
  endtask

  task automatic start_capture(bit bound);
    capture_bound = bound;
    reg_write(REG_CTRL, 16'h0001);
  endtask

  task automatic stop_capture();
    reg_write(REG_CTRL, 16'h0000);
  endtask

  // resets

  task automatic core_reset_pulse(realtime length);
    rst_n = 0;
    model.registers_reset();
    capture_slot = -1;
    #(length);
    rst_n = 1;
  endtask

  task automatic io_reset_pulse(realtime length);
    io_rst_n = 0;
    if (model.capture_enable && capture_slot >= 0)
      model.slot_close(capture_slot, model.log_count);
    model.note_io_reset();
    #0.1;
    if (rec_valid !== 1'b0)
      fail("rec_valid did not fall at once with io_rst_n");
    #(length - 0.1);
    io_rst_n = 1;
  endtask

  task automatic power_up(bit find_depth);
    logic [15:0] data;
    logic [15:0] ignored;
    rx_bytes = 0;
    rx_total = 0;
    rx_cut = 0;
    // From a random start a synchronized reset net can already be low, and
    // then gives no edge to the flops behind a closed clock gate. The first
    // pulse sets every reset synchronizer, the second gives every reset net
    // an edge. spi_cs_n rises for the same reason.
    #1;
    spi_cs_n = 1;
    rst_n = 0;
    io_rst_n = 0;
    #100;
    io_rst_n = 1;
    #20;
    rst_n = 1;
    #100;
    rst_n = 0;
    io_rst_n = 0;
    model.registers_reset();
    // outputs are judged from here on, since both resets have acted
    rx_armed = 1;
    #100;
    io_rst_n = 1;
    #20;
    rst_n = 1;
    model.note_io_reset();
    wait_link_up(5000.0, "power up");
    if (find_depth) begin
      spi_frame(0, REG_DESKEW + 7'd15, 16'hFFFF, 32, SPI_HALF_NS, ignored);
      reg_read(REG_DESKEW + 7'd15, data);
      if (data < 23 || data > 47) begin
        fail($sformatf("DESKEW 15 reads %0d after a write of FFFF, so DESKEW_DEPTH is outside 24 to 48", data));
        data = 31;
      end
      model.depth = data + 1;
      model.reg_delay[15] = data;
      reg_write(REG_DESKEW + 7'd15, 16'h0000);
      info($sformatf("DESKEW_DEPTH reads as %0d", model.depth));
    end
  endtask

  // alignment of a capture's first word against the enable frame's edge 32
  task automatic report_alignment(int slot);
    if (slot >= 0 && model.slot_seen(slot))
      info($sformatf("capture in slot %0d starts %0d words from the enable frame's edge 32 (window -%0d..+%0d)",
                     slot, model.slot_first_word[slot] - (model.slot_window_low[slot] + model.WINDOW_BEFORE),
                     model.WINDOW_BEFORE, model.WINDOW_AFTER));
  endtask

  // records of the slot, checked against the model's count once drained
  task automatic slot_expect_complete(int slot, string what);
    if (slot < 0 || !model.slot_seen(slot)) begin
      fail($sformatf("%s: no record of the capture was received", what));
      return;
    end
    if (model.slot_drained[slot] != model.slot_record_count[slot] || model.slot_skipped[slot] != 0)
      fail($sformatf("%s: %0d of %0d records received, %0d skipped", what,
                     model.slot_drained[slot], model.slot_record_count[slot], model.slot_skipped[slot]));
  endtask

  // runs

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if ($value$plusargs("seed=%d", seed))
      rng_state = seed * 32'h9E37_79B9 + 32'h1;
    // the deskew run steps every channel through every delay tap, and
    // reset_io loses over 65,535 records
    watchdog_us = test_name == "deskew" ? 3000 : test_name == "reset_io" ? 12000 : 1000;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        finish_run();
      end
    join_none
    if (test_name == "smoke")
      run_smoke();
    else if (test_name == "deskew")
      run_deskew();
    else if (test_name == "glitch")
      run_glitch();
    else if (test_name == "overrun")
      run_overrun();
    else if (test_name == "drain_order")
      run_drain_order();
    else if (test_name == "spi")
      run_spi();
    else if (test_name == "bist")
      run_bist();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_io")
      run_reset_io();
    else if (test_name == "reset_all")
      run_reset_all();
    else if (test_name == "virus")
      run_virus(0);
    else if (test_name == "virus_data")
      run_virus(1);
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

  // a short capture of random traffic, drained and checked in full
  task automatic checked_capture(int words, int permille, string what);
    int slot;
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    stimulus_random = 16'hFFFF;
    stimulus_permille = permille;
    wait_words(words);
    stimulus_quiet();
    wait_words(30);
    stop_capture();
    wait_drain_idle(100000.0, what);
    slot_expect_complete(slot, what);
    counter_expect(REG_RECORDS_LO, model.slot_record_count[slot], what);
    model.retire_all();
  endtask

  function automatic int flagged_records(int slot);
    int count;
    count = 0;
    for (int i = 0; i < model.slot_record_count[slot]; i++)
      if (record_glitch(model.slot_record[slot][i]) != 0)
        count++;
    return count;
  endfunction

  // smoke

  task automatic run_smoke();
    int slot;
    rng_state = rng_state ^ 32'h5EED_0001;
    power_up(1);
    status_expect(1, 0, 1, 16'hFFFF, "after power up");
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_expect(REG_FILL, 16'd0, "after power up");
    reg_expect(REG_DROPPED, 16'd0, "after power up");
    counter_expect(REG_OVERRUN_LO, 0, "after power up");
    counter_expect(REG_RECORDS_LO, 0, "after power up");
    reg_check(REG_GLITCH_PERIOD);
    reg_check(REG_BIST_RESULT);
    reg_write(REG_GLITCH_PERIOD, 16'd4);
    reg_check(REG_GLITCH_PERIOD);
    reg_write(REG_DESKEW + 7'd3, 16'd2);
    reg_write(REG_DESKEW + 7'd9, 16'd5);
    reg_check(REG_DESKEW + 7'd9);

    stimulus_random = 16'hFFFF;
    stimulus_permille = 10;
    start_capture(0);
    slot = capture_slot;
    status_expect(0, 0, 1, 16'h0381, "capture running");
    #8000;
    stimulus_quiet();
    #1000;
    stop_capture();
    wait_drain_idle(100000.0, "smoke");
    report_alignment(slot);
    slot_expect_complete(slot, "smoke");
    counter_expect(REG_RECORDS_LO, model.slot_record_count[slot], "smoke records");
    counter_expect(REG_OVERRUN_LO, 0, "smoke overrun");
    reg_expect(REG_DROPPED, 16'd0, "smoke");
    reg_expect(REG_FILL, 16'd0, "smoke");
    status_expect(1, 0, 1, 16'hFFFF, "smoke end");
    info($sformatf("smoke: %0d records, %0d flagged", rx_total, flagged_records(slot)));
    if (rx_total < 50)
      fail("smoke: too few records for a meaningful check");

    // an enable written again during capture, after new delays and period
    reg_write(REG_CTRL, 16'h0002);
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    stimulus_random = 16'hFFFF;
    stimulus_permille = 20;
    wait_words(100);
    reg_write(REG_GLITCH_PERIOD, 16'd9);
    reg_write(REG_DESKEW + 7'd3, 16'd11);
    reg_write(REG_CTRL, 16'h0001);
    status_expect(0, 0, 1, 16'h0381, "enable written again");
    wait_words(100);
    stimulus_quiet();
    wait_words(30);
    stop_capture();
    wait_drain_idle(100000.0, "enable written again");
    slot_expect_complete(slot, "enable written again");
    counter_expect(REG_RECORDS_LO, model.slot_record_count[slot], "enable written again");
    meet(9, $sformatf("%0d records of one capture across the second enable, with the first delays and period",
                      model.slot_record_count[slot]));
    model.retire_all();

    meet_stop_pipeline();
    core_clock_hold();
  endtask

  // deskew

  task automatic run_deskew();
    int slot;
    int first;
    int step;
    int swept;
    logic [63:0] record;
    rng_state = rng_state ^ 32'h5EED_0002;
    power_up(1);

    // one edge on every channel at one instant, all delays 0
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    push_instants(16'h0000, 16'hFFFF);
    push_hold(12);
    push_instants(16'h0000, 16'h0000);
    push_hold(12);
    push_instants(16'hFFFF, 16'hFFFF);
    push_hold(12);
    push_instants(16'hFFFF, 16'h0000);
    push_hold(12);
    wait_script();
    wait_words(20);
    stop_capture();
    wait_drain_idle(20000.0, "common edges");
    report_alignment(slot);
    slot_expect_complete(slot, "common edges");
    if (model.slot_record_count[slot] != 4)
      fail($sformatf("four edges common to all channels gave %0d records", model.slot_record_count[slot]));
    for (int i = 0; i < model.slot_record_count[slot]; i++) begin
      record = model.slot_record[slot][i];
      if (record_states(record) != 16'h0000 && record_states(record) != 16'hFFFF)
        fail($sformatf("a common edge split across records: %016h", record));
    end
    model.retire_all();

    // delay 0 to 20 at the enable, the channel risen about 10 instants before it
    reg_write(REG_DESKEW + 7'd5, 16'd20);
    first = rx_total;
    fork
      begin
        wait_frame_edge(31);
        push_instants(16'h0020, 16'h0020);
      end
    join_none
    start_capture(0);
    slot = capture_slot;
    wait_words(60);
    stop_capture();
    wait_drain_idle(20000.0, "delay change at enable");
    slot_expect_complete(slot, "delay change at enable");
    if (model.slot_record_count[slot] != 1 || record_states(model.slot_record[slot][0]) != 16'h0020)
      fail($sformatf("a rise before an enable with a new delay gave %0d records", model.slot_record_count[slot]));
    if (rx_total != first + 1)
      fail($sformatf("a rise before an enable with a new delay gave %0d records on rec_d", rx_total - first));
    model.retire_all();

    // clamping
    reg_write(REG_DESKEW + 7'd0, 16'(model.depth));
    reg_check(REG_DESKEW + 7'd0);
    reg_write(REG_DESKEW + 7'd1, 16'h8000);
    reg_check(REG_DESKEW + 7'd1);
    reg_write(REG_DESKEW + 7'd2, 16'(model.depth - 1));
    reg_check(REG_DESKEW + 7'd2);
    reg_expect(REG_DESKEW + 7'd0, 16'(model.depth - 1), "clamp");

    // calibrated skews: channel c arrives skew[c] late and is delayed depth-1-skew[c]
    for (int c = 0; c < CHANNELS; c++) begin
      skew_set[0][c] = c == 0 ? 0 : (c == 1 ? model.depth - 1 : random_below(model.depth));
      reg_write(REG_DESKEW + 7'(c), 16'(model.depth - 1 - skew_set[0][c]));
    end
    for (int c = 0; c < CHANNELS; c += 5)
      reg_check(REG_DESKEW + 7'(c));
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    for (int e = 0; e < 3; e++)
      push_aligned(0, e & 1);
    wait_script();

    // new delays and period written during capture act only at the next enable
    for (int c = 0; c < CHANNELS; c++) begin
      skew_set[1][c] = random_below(model.depth);
      reg_write(REG_DESKEW + 7'(c), 16'(model.depth - 1 - skew_set[1][c]));
      if (c == 7)
        push_aligned(0, 0);
    end
    reg_write(REG_GLITCH_PERIOD, 16'd7);
    push_pulse(4, 3, 0, 12);
    push_aligned(0, 1);
    wait_script();
    for (int c = 0; c < CHANNELS; c += 3)
      reg_check(REG_DESKEW + 7'(c));
    wait_words(20);
    stop_capture();
    wait_drain_idle(40000.0, "calibrated skew");
    slot_expect_complete(slot, "calibrated skew");
    if (model.slot_record_count[slot] != 7)
      fail($sformatf("calibrated skew: 5 aligned edges and a pulse gave %0d records", model.slot_record_count[slot]));
    if (flagged_records(slot) != 0)
      fail("calibrated skew: a glitch flag under the period of the running capture (0)");
    model.retire_all();

    // the new delays and period after the next enable
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    for (int e = 0; e < 3; e++)
      push_aligned(1, e & 1);
    push_pulse(4, 3, 1, 12);
    wait_script();
    wait_words(20);
    stop_capture();
    wait_drain_idle(40000.0, "new delays");
    slot_expect_complete(slot, "new delays");
    if (model.slot_record_count[slot] != 5)
      fail($sformatf("new delays: 3 aligned edges and a pulse gave %0d records", model.slot_record_count[slot]));
    else if (record_glitch(model.slot_record[slot][4]) != 16'h0010)
      fail("new delays: a pulse of 3 instants under period 7 was not flagged");
    reg_check(REG_GLITCH_PERIOD);
    model.retire_all();
    meet(11, "16 delays and the period written during capture read back at once and act from the next enable");

    // Every channel at every delay: capture k runs channel c at delay
    // (k + c * step) mod DESKEW_DEPTH, so the 16 delays of a capture differ.
    // The next capture's delays are written while a capture runs, after a
    // burst of random edges.
    step = model.depth / CHANNELS;
    swept = 0;
    for (int c = 0; c < CHANNELS; c++)
      reg_write(REG_DESKEW + 7'(c), 16'((c * step) % model.depth));
    for (int k = 0; k < model.depth; k++) begin
      start_capture(0);
      slot = capture_slot;
      stimulus_random = 16'hFFFF;
      stimulus_permille = 60;
      wait_words(60);
      stimulus_quiet();
      if (k + 1 < model.depth)
        for (int c = 0; c < CHANNELS; c++)
          reg_write(REG_DESKEW + 7'(c), 16'((k + 1 + c * step) % model.depth));
      stop_capture();
      wait_slot_drained(slot, 20000.0, $sformatf("delay sweep %0d", k));
      slot_expect_complete(slot, $sformatf("delay sweep %0d", k));
      swept += model.slot_record_count[slot];
      model.retire_all();
    end
    info($sformatf("delay sweep: %0d captures, %0d records", model.depth, swept));
  endtask

  // glitch

  task automatic run_glitch();
    int slot;
    int expected;
    logic [15:0] level;
    rng_state = rng_state ^ 32'h5EED_0003;
    power_up(0);

    // pulses of 1 to 8 instants, high and low, under period 5
    reg_write(REG_GLITCH_PERIOD, 16'd5);
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    push_instants(16'hFF00, 16'hFF00);
    push_hold(10);
    expected = 0;
    for (int length = 1; length <= 8; length++) begin
      push_pulse(length - 1, length, length & 1, 10);
      push_pulse(8 + length - 1, length, (length >> 1) & 1, 10);
      if (length < 5)
        expected += 2;
    end
    push_hold(10);
    wait_script();
    wait_words(10);
    stop_capture();
    wait_drain_idle(40000.0, "period 5");
    slot_expect_complete(slot, "period 5");
    if (flagged_records(slot) != expected)
      fail($sformatf("period 5: %0d records flagged, expected %0d", flagged_records(slot), expected));
    model.retire_all();

    // a run that began before the enable is never flagged, even when it
    // ends a few instants after it
    reg_write(REG_GLITCH_PERIOD, 16'd16);
    push_instants(16'hFF80, 16'hFF80);
    wait_script();
    fork
      begin
        wait_frame_edge(32);
        #40;
        push_instants(16'hFF00, 16'hFF00);
        push_hold(10);
        push_pulse(7, 3, 1, 8);
      end
    join_none
    start_capture(0);
    slot = capture_slot;
    wait_words(60);
    stop_capture();
    wait_drain_idle(20000.0, "run across the enable");
    slot_expect_complete(slot, "run across the enable");
    if (model.slot_record_count[slot] != 3)
      fail($sformatf("run across the enable: %0d records, expected 3", model.slot_record_count[slot]));
    else if (record_glitch(model.slot_record[slot][0]) != 0 || record_glitch(model.slot_record[slot][2]) != 16'h0080)
      fail("run across the enable: wrong glitch flags");
    else
      info($sformatf("run across the enable ends at instant %0d", record_timestamp(model.slot_record[slot][0])));
    model.retire_all();

    // periods 1 and 2
    for (int period = 1; period <= 2; period++) begin
      reg_write(REG_GLITCH_PERIOD, 16'(period));
      start_capture(0);
      slot = capture_slot;
      wait_words(30);
      push_pulse(2, 1, 0, 6);
      push_pulse(3, 1, 1, 6);
      push_pulse(2, 2, 1, 6);
      push_pulse(3, 2, 0, 6);
      wait_script();
      wait_words(10);
      stop_capture();
      wait_drain_idle(20000.0, "periods 1 and 2");
      slot_expect_complete(slot, "periods 1 and 2");
      if (flagged_records(slot) != (period == 1 ? 0 : 2))
        fail($sformatf("period %0d: %0d records flagged", period, flagged_records(slot)));
      model.retire_all();
    end

    // random traffic under period 3, with some delays
    reg_write(REG_GLITCH_PERIOD, 16'd3);
    reg_write(REG_DESKEW + 7'd2, 16'd3);
    reg_write(REG_DESKEW + 7'd11, 16'd9);
    stimulus_random = 16'h0F3C;
    stimulus_permille = 120;
    start_capture(0);
    slot = capture_slot;
    wait_words(300);
    stimulus_quiet();
    wait_words(30);
    stop_capture();
    wait_drain_idle(100000.0, "random under period 3");
    slot_expect_complete(slot, "random under period 3");
    info($sformatf("random under period 3: %0d records, %0d flagged", model.slot_record_count[slot], flagged_records(slot)));
    if (flagged_records(slot) == 0)
      fail("random under period 3: no record flagged");
    model.retire_all();

    // every channel at once, high pulses on the even channels and low ones
    // on the odd
    reg_write(REG_DESKEW + 7'd2, 16'd0);
    reg_write(REG_DESKEW + 7'd11, 16'd0);
    push_instants(16'hAAAA, 16'hAAAA);
    push_hold(20);
    wait_script();
    common_pulses(7, 1, 9, 12, "pulses under period 7");
    common_pulses(258, 256, 259, 262, "pulses under period 258");

    // Runs held past 65,535 instants saturate and are never flagged. Under
    // period 65,535 a run of 65,534 instants is flagged and one of 65,535 is
    // not. Every channel changes at one instant, and channel c ends its run
    // 65,537 + 5c instants later, channel 14 after 65,534 and 15 after 65,535.
    reg_write(REG_GLITCH_PERIOD, 16'hFFFF);
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    level = ~script_level();
    push_instants(level, level);
    for (int c = 0; c < CHANNELS; c++)
      edge_offset[c] = (c < 14 ? 65537 + 5 * c : 65520 + c) - 2;
    push_edges(65612);
    push_hold(10);
    wait_script();
    wait_words(10);
    stop_capture();
    wait_drain_idle(20000.0, "saturated runs");
    slot_expect_complete(slot, "saturated runs");
    if (model.slot_record_count[slot] != 17)
      fail($sformatf("saturated runs: %0d records, expected 17", model.slot_record_count[slot]));
    else if (flagged_records(slot) != 1 || record_glitch(model.slot_record[slot][1]) != 16'h4000)
      fail("saturated runs: only the run of 65,534 instants on channel 14 must be flagged");
  endtask

  // pulses of shortest to longest instants on all channels at once, starting
  // at both instants of a word, with gap instants after each
  task automatic common_pulses(int period, int shortest, int longest, int gap, string what);
    int slot;
    int expected;
    reg_write(REG_GLITCH_PERIOD, 16'(period));
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    expected = 0;
    for (int length = shortest; length <= longest; length++)
      for (int late = 0; late < 2; late++) begin
        push_pulses(16'hFFFF, length, late[0], gap);
        if (length < period)
          expected++;
      end
    push_hold(10);
    wait_script();
    wait_words(10);
    stop_capture();
    wait_drain_idle(60000.0, what);
    slot_expect_complete(slot, what);
    if (model.slot_record_count[slot] != 4 * (longest - shortest + 1))
      fail($sformatf("%s: %0d records, expected %0d", what, model.slot_record_count[slot],
                     4 * (longest - shortest + 1)));
    if (flagged_records(slot) != expected)
      fail($sformatf("%s: %0d records flagged, expected %0d", what, flagged_records(slot), expected));
    for (int i = 0; i < model.slot_record_count[slot]; i++)
      if (record_glitch(model.slot_record[slot][i]) != 16'h0000 && record_glitch(model.slot_record[slot][i]) != 16'hFFFF)
        fail($sformatf("%s: a common pulse flagged on some channels only: %016h", what, model.slot_record[slot][i]));
    model.retire_all();
  endtask

  // full buffer at two records per word, counter reads across a carry,
  // run saturation, and the full flag

  task automatic counter_window(logic [6:0] low_address, int slot, bit overrun, string what);
    logic [31:0] value;
    int low_bound;
    int high_bound;
    realtime t8;
    int rx8;
    int rx10;
    logic [15:0] low;
    logic [15:0] high;
    reg_read(low_address, low);
    t8 = spi_t8;
    rx8 = spi_rx8;
    rx10 = spi_rx10;
    reg_read(low_address + 7'd1, high);
    value = {high, low};
    // the low half is served within 100 ns of edge 8, and a record is
    // written within 300 ns of its word
    low_bound = model.slot_count_before(slot, model.words_before(t8 - 300.0));
    high_bound = model.slot_count_before(slot, model.words_before(t8 + 100.0));
    if (overrun) begin
      low_bound = low_bound - BUFFER_RECORDS - rx10 - 8;
      high_bound = high_bound - (BUFFER_RECORDS - 2) - rx8;
    end
    info($sformatf("%s reads %0d (window %0d..%0d)", what, value, low_bound, high_bound));
    if (int'(value) < low_bound || int'(value) > high_bound)
      fail($sformatf("%s reads %0d outside %0d..%0d", what, value, low_bound, high_bound));
  endtask

  task automatic run_overrun();
    int slot;
    int rx_mark;
    int held;
    int written;
    int estimate;
    int end_word;
    logic [31:0] overrun;
    logic [15:0] fill;
    logic [15:0] level;
    rng_state = rng_state ^ 32'h5EED_0004;
    power_up(0);
    reg_write(REG_GLITCH_PERIOD, 16'hFFFF);
    reg_write(REG_DESKEW + 7'd6, 16'd4);
    reg_write(REG_DESKEW + 7'd12, 16'd17);

    // channel 0 changes at every instant, so every word gives two records;
    // channel 15 changes once and then holds past 65,535 instants
    start_capture(1);
    slot = capture_slot;
    wait_words(30);
    push_instants(16'h8000, 16'h8000);
    wait_script();
    stimulus_toggle = 16'h0001;
    stimulus_random = 16'h7FFE;
    stimulus_permille = 50;
    wait_words(2000);
    reg_read(REG_FILL, fill);
    if (fill < 2040 || fill > 2048)
      fail($sformatf("FILL reads %0d in a full buffer", fill));
    status_expect(0, 0, 1, 16'h0003, "full buffer");

    // records counter: the low half read shortly before the carry at 65536
    while (model.slot_record_count[slot] < 65536 - 2 * 75)
      wait_words(10);
    counter_window(REG_RECORDS_LO, slot, 0, "RECORDS across its carry");
    counter_window(REG_RECORDS_LO, slot, 0, "RECORDS after its carry");

    // overrun counter: written - read - 2048, carry at 65536
    estimate = 0;
    while (estimate < 65536 - 140) begin
      wait_words(10);
      estimate = model.slot_count_before(slot, model.log_count) - rx_total - BUFFER_RECORDS;
    end
    counter_window(REG_OVERRUN_LO, slot, 1, "OVERRUN across its carry");
    counter_window(REG_OVERRUN_LO, slot, 1, "OVERRUN after its carry");
    meet(8, "low halves of RECORDS and OVERRUN read while both count, just before and after the carry at 65,536");

    // writes stop with the buffer full and capture still enabled
    stimulus_quiet();
    wait_words(30);
    written = model.slot_record_count[slot];
    counter_expect(REG_RECORDS_LO, written, "records written");
    rx_mark = rx_total;
    wait_records(rx_mark + 12, 5000.0, "drain after the writes stop");
    read_counter(REG_OVERRUN_LO, overrun);
    if (overrun != model.slot_skipped[slot])
      fail($sformatf("OVERRUN reads %0d, but %0d records were skipped in the drained stream", overrun, model.slot_skipped[slot]));
    else
      meet(2, $sformatf("%0d records drained from a full buffer written in 3 of 4 cycles, OVERRUN equal to the %0d skipped",
                        model.slot_drained[slot], overrun));
    reg_read(REG_FILL, fill);
    held = written - int'(overrun) - fill - spi_rx8;
    info($sformatf("written %0d, drained %0d, overrun %0d, held %0d, in flight %0d", written, spi_rx8, overrun, fill, held));
    if (held < 0 || held > 6)
      fail($sformatf("written %0d is not drained %0d + overrun %0d + held %0d with up to 6 in flight",
                     written, spi_rx8, overrun, fill));

    // a clear during capture, then a change after a run held past 65,535
    // instants: the run saturates and is not flagged
    model.slot_bound[slot] = 0;
    reg_write(REG_CTRL, 16'h0003);
    if (!model.capture_enable)
      fail("capture stopped");
    wait_words(100);
    reg_expect(REG_FILL, 16'd0, "after a clear");
    counter_expect(REG_RECORDS_LO, 0, "after a clear");
    counter_expect(REG_OVERRUN_LO, 0, "after a clear");
    rx_mark = rx_total;
    level = script_level() & 16'h7FFF;
    push_instants(level, level);
    wait_script();
    wait_words(30);
    wait_records(rx_mark + 1, 5000.0, "saturated run");
    #500;
    if (rx_total != rx_mark + 1)
      fail($sformatf("a change after a saturated run gave %0d records", rx_total - rx_mark));
    else if (record_glitch(rx_last_record) != 16'h0000 || record_states(rx_last_record) != level)
      fail($sformatf("a change after a saturated run gave %016h", rx_last_record));
    counter_expect(REG_RECORDS_LO, 1, "saturated run");

    // STATUS.full: fill the buffer again and hold io_rst_n, which stops
    // capture and the drain
    rx_cut_allowed = 1;
    stimulus_toggle = 16'h0001;
    wait_words(1300);
    end_word = model.log_count;
    io_rst_n = 0;
    model.slot_close(slot, end_word);
    model.note_io_reset();
    stimulus_quiet();
    #200;
    status_expect(0, 1, 0, 16'h0087, "full buffer with io_rst_n held");
    reg_expect(REG_FILL, 16'd2048, "full buffer with io_rst_n held");
    io_rst_n = 1;
    wait_link_up(5000.0, "after io_rst_n");
    reg_write(REG_CTRL, 16'h0002);
    reg_expect(REG_FILL, 16'd0, "end");
  endtask

  // drain order across captures, clears and bank conflicts

  task automatic run_drain_order();
    int slot_a;
    int slot_b;
    int slot_c;
    int slot_d;
    int rx_mark;
    int drained_at_clear;
    logic [15:0] fill;
    logic [15:0] level;
    int low_bound;
    int high_bound;
    int pairs;
    int singles;
    rng_state = rng_state ^ 32'h5EED_0005;
    power_up(0);
    reg_write(REG_GLITCH_PERIOD, 16'd3);
    reg_write(REG_DESKEW + 7'd1, 16'd2);
    reg_write(REG_DESKEW + 7'd14, 16'd11);

    // two records per word, with writes to RECORDS while it counts, then
    // one record per word, then sparse
    start_capture(0);
    slot_a = capture_slot;
    wait_words(30);
    stimulus_toggle = 16'h0001;
    stimulus_random = 16'hFFFE;
    stimulus_permille = 30;
    reg_write(REG_RECORDS_LO, 16'h0000);
    reg_write(REG_RECORDS_HI, 16'hFFFF);
    stimulus_quiet();
    stimulus_toggle_early = 16'h0002;
    wait_words(200);
    stimulus_quiet();
    stimulus_random = 16'hFFFF;
    stimulus_permille = 5;
    wait_words(300);
    stimulus_quiet();
    wait_words(30);
    reg_read(REG_FILL, fill);
    low_bound = model.slot_count_before(slot_a, model.words_before(spi_t8 - 300.0)) - spi_rx10 - 6;
    high_bound = model.slot_count_before(slot_a, model.words_before(spi_t8 + 100.0)) - spi_rx8;
    if (fill < low_bound || fill > high_bound)
      fail($sformatf("FILL reads %0d outside %0d..%0d", fill, low_bound, high_bound));
    status_expect(0, 0, 1, 16'h0006, "records waiting");
    stop_capture();

    // a second capture queues behind the first
    start_capture(0);
    slot_b = capture_slot;
    wait_words(30);
    stimulus_toggle = 16'h0100;
    stimulus_random = 16'h00FF;
    stimulus_permille = 40;
    wait_words(100);
    stimulus_quiet();
    wait_words(30);
    stop_capture();
    wait_drain_idle(200000.0, "two captures");
    slot_expect_complete(slot_a, "first capture");
    slot_expect_complete(slot_b, "second capture");
    info($sformatf("two captures: %0d and %0d records", model.slot_record_count[slot_a], model.slot_record_count[slot_b]));
    counter_expect(REG_RECORDS_LO, model.slot_record_count[slot_a] + model.slot_record_count[slot_b], "two captures");
    pairs = 0;
    singles = 0;
    for (int i = 0; i < model.slot_record_count[slot_a]; i++) begin
      if (i > 0 && model.slot_record_word[slot_a][i] == model.slot_record_word[slot_a][i - 1])
        pairs++;
      if ((i == 0 || model.slot_record_word[slot_a][i] != model.slot_record_word[slot_a][i - 1])
          && (i + 1 == model.slot_record_count[slot_a]
              || model.slot_record_word[slot_a][i + 1] != model.slot_record_word[slot_a][i]))
        singles++;
    end
    if (pairs < 300 || singles < 150)
      fail($sformatf("first capture: %0d words gave two records and %0d one, too few", pairs, singles));
    meet(3, $sformatf("%0d words gave two records each, received in order, earlier instant first", pairs));
    // with one record per word and one read per eight words, FILL falls by
    // one modulo 8 at every read while writes come in 3 of 4 cycles
    meet(1, $sformatf("%0d words of one record each behind a backlog, FILL passing every value modulo 8, received in order",
                      singles));
    counter_expect(REG_OVERRUN_LO, 0, "two captures");
    reg_expect(REG_DROPPED, 16'd0, "two captures");
    status_expect(1, 0, 1, 16'hFFFF, "two captures drained");
    model.retire_all();

    // enable and clear in one write, with the last capture's records waiting
    start_capture(0);
    slot_c = capture_slot;
    wait_words(30);
    stimulus_toggle = 16'h0001;
    stimulus_random = 16'hFFFE;
    stimulus_permille = 20;
    wait_words(150);
    stimulus_quiet();
    wait_words(30);
    stop_capture();
    stimulus_random = 16'h0FF0;
    stimulus_permille = 8;
    reg_write(REG_CTRL, 16'h0003);
    slot_d = capture_slot;
    drained_at_clear = model.slot_drained[slot_c];
    wait_words(300);
    stimulus_quiet();
    wait_words(30);
    stop_capture();
    wait_drain_idle(100000.0, "enable with clear");
    if (model.slot_drained[slot_c] > drained_at_clear + 6)
      fail($sformatf("enable with clear: %0d old records sent after the clear", model.slot_drained[slot_c] - drained_at_clear));
    slot_expect_complete(slot_d, "capture after enable with clear");
    counter_expect(REG_RECORDS_LO, model.slot_record_count[slot_d], "enable with clear");
    counter_expect(REG_OVERRUN_LO, 0, "enable with clear");
    meet(10, "one write enabled capture and cleared the buffer: no old record after those in flight, counters of the new capture only");
    model.retire_all();

    // clear during capture: the capture goes on, its waiting records are discarded
    start_capture(0);
    slot_c = capture_slot;
    wait_words(30);
    stimulus_toggle = 16'h0001;
    stimulus_random = 16'hFFFE;
    stimulus_permille = 20;
    wait_words(150);
    stimulus_quiet();
    wait_words(30);
    reg_write(REG_CTRL, 16'h0003);
    rx_mark = rx_total;
    #1000;
    if (rx_total - rx_mark > 6)
      fail($sformatf("%0d records sent after a clear", rx_total - rx_mark));
    reg_expect(REG_FILL, 16'd0, "after a clear");
    reg_expect(REG_DROPPED, 16'd0, "after a clear");
    counter_expect(REG_RECORDS_LO, 0, "after a clear");
    counter_expect(REG_OVERRUN_LO, 0, "after a clear");
    rx_mark = rx_total;
    level = script_level() ^ 16'h0400;
    push_instants(level, level);
    wait_script();
    wait_words(20);
    stop_capture();
    wait_drain_idle(20000.0, "marker after a clear");
    if (rx_total != rx_mark + 1 || rx_last_slot != slot_c)
      fail("a change after a clear during capture did not give one record of that capture");
    counter_expect(REG_RECORDS_LO, 1, "marker after a clear");
    reg_write(REG_CTRL, 16'h0002);
    status_expect(1, 0, 1, 16'hFFFF, "drain order end");

    meet_clear_sweep();
    if (meet_hit[3])
      meet(7, "writes to RECORDS while it counted changed nothing, and the clear in a write's cycle left RECORDS at 0");
    status_expect(1, 0, 1, 16'hFFFF, "clear sweep end");
  endtask

  // Stops samp_clk and starts it again offset after a core_clk rising edge,
  // so that the sequence that follows meets core_clk at the same phase every
  // time. Script words pushed on return are driven from the first edge on.
  task automatic samp_align(realtime offset);
    samp_run = 0;
    wait (samp_parked);
    @(posedge core_clk);
    #(offset);
    samp_run = 1;
  endtask

  // A buffer clear swept in half core cycles across the write of one
  // record, each step from the same phase of both clocks. While the clear is
  // served before the write, the record is counted and sent (outcome 0). In
  // the write's cycle it is discarded, and in the next cycle, when the drain
  // would read it, no read is issued and it is discarded too (outcome 1).
  // Later the record was read before the clear and is sent, uncounted
  // (outcome 2). The serve cycle moves by at most one per step, so a sweep
  // that shows outcomes 0 and 2 has served the clear in both cycles between.
  localparam int CLEAR_STEPS = 16;
  localparam int CLEAR_LEAD_WORDS = 170;
  localparam realtime CLEAR_FRAME_NS = 150.0;

  task automatic meet_clear_sweep();
    int slot;
    int sent;
    int rx_mark;
    int outcome;
    int last;
    int first_discard;
    int counted [3];
    logic [31:0] records;
    logic [15:0] level;
    start_capture(0);
    slot = capture_slot;
    wait_words(60);
    last = 0;
    first_discard = -1;
    counted = '{0, 0, 0};
    for (int step = 0; step < CLEAR_STEPS; step++) begin
      samp_align(2.0);
      level = script_level() ^ 16'h0004;
      push_hold(CLEAR_LEAD_WORDS);
      push_instants(level, level);
      #(CLEAR_FRAME_NS + step * core_period_ns / 2.0);
      rx_mark = rx_total;
      reg_write(REG_CTRL, 16'h0003);
      wait_script();
      #1500;
      sent = rx_total - rx_mark;
      read_counter(REG_RECORDS_LO, records);
      if (sent == 1 && records == 1)
        outcome = 0;
      else if (sent == 0 && records == 0)
        outcome = 1;
      else if (sent == 1 && records == 0)
        outcome = 2;
      else begin
        fail($sformatf("clear sweep step %0d: %0d records sent and RECORDS %0d for one record", step, sent, records));
        outcome = last;
      end
      if (outcome < last)
        fail($sformatf("clear sweep step %0d: outcome %0d after outcome %0d", step, outcome, last));
      if (outcome == 1 && first_discard < 0)
        first_discard = step;
      counted[outcome]++;
      last = outcome;
    end
    info($sformatf("clear sweep: %0d steps counted and sent, %0d discarded, %0d sent uncounted",
                   counted[0], counted[1], counted[2]));
    stop_capture();
    wait_drain_idle(20000.0, "clear sweep");
    model.retire_all();
    if (counted[0] == 0 || counted[2] == 0) begin
      fail("clear sweep: the steps did not reach from before the record's write to after its read");
      return;
    end
    if (counted[1] == 0) begin
      fail("clear sweep: no step discarded the record");
      return;
    end
    meet(4, $sformatf("step %0d served the clear in the write's cycle: not sent, RECORDS 0", first_discard));
    meet(5, "the last discarding step served the clear in the cycle of the record's first read: no read, not sent");
    meet(6, "the following steps cleared after the read: the record was sent and not counted");
  endtask

  // An enable frame with io_rst_n asserted at steps of half a core cycle
  // around its edge 32, each step from the same core_clk phase. While the
  // flush is seen before the enable is served, capture starts (CTRL 1,
  // io_reset_stop 0); from the step at which both fall in one cycle on,
  // capture is off and io_reset_stop is set.
  localparam int ENABLE_STEPS = 12;
  localparam realtime ENABLE_RESET_NS = 1560.0;

  task automatic meet_enable_reset_sweep();
    logic [15:0] control;
    logic [15:0] status;
    int outcome;
    int last;
    int first_stop;
    int seen [2];
    // every pad low, as after the input registers' reset, so that no edge is formed
    push_instants(16'h0000, 16'h0000);
    push_hold(40);
    wait_script();
    last = 0;
    first_stop = -1;
    seen = '{0, 0};
    for (int step = 0; step < ENABLE_STEPS; step++) begin
      wait_link_up(5000.0, "enable sweep");
      @(posedge core_clk);
      #1.0;
      fork
        begin
          automatic int at = step;
          #(ENABLE_RESET_NS + at * core_period_ns / 2.0);
          io_rst_n = 0;
          #(IO_RESET_NS);
          io_rst_n = 1;
        end
      join_none
      start_capture(0);
      reg_read(REG_CTRL, control);
      reg_read(REG_STATUS, status);
      if (control[0] && !status[STATUS_IO_RESET_STOP])
        outcome = 0;
      else if (!control[0] && !status[STATUS_CAPTURE] && status[STATUS_IO_RESET_STOP])
        outcome = 1;
      else begin
        fail($sformatf("enable sweep step %0d: CTRL %04h and STATUS %04h", step, control, status));
        outcome = last;
      end
      if (outcome < last)
        fail($sformatf("enable sweep step %0d: capture on after a step that stopped it", step));
      if (outcome == 1 && first_stop < 0)
        first_stop = step;
      seen[outcome]++;
      last = outcome;
      if (outcome == 1) begin
        model.capture_enable = 0;
        model.io_reset_stop = 1;
      end else begin
        stop_capture();
      end
      model.retire_all();
    end
    wait_link_up(5000.0, "enable sweep end");
    status_expect(1, 0, 1, 16'hFFFF, "enable sweep end");
    info($sformatf("enable sweep: %0d steps started capture, %0d stopped it", seen[0], seen[1]));
    if (seen[0] == 0 || seen[1] == 0)
      fail("enable sweep: the steps did not reach from before the enable to after it");
    else
      meet(19, $sformatf("in mid-traffic, and at step %0d in the cycle that serves the enable", first_stop));
  endtask

  // Capture is disabled while one word after another carries a change, so
  // the records that arrive must be the first few of them in order: the words
  // that entered the deskew stage before the stop, the last of them still in
  // the pipeline when it was served.
  task automatic meet_stop_pipeline();
    int slot;
    int rx_mark;
    int received;
    logic [15:0] level;
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    rx_mark = rx_total;
    level = script_level();
    fork
      begin
        wait_frame_edge(29);
        for (int word = 0; word < 24; word++) begin
          level = level ^ (16'h0001 << (word % CHANNELS));
          push_instants(level, level);
        end
      end
    join_none
    stop_capture();
    wait_script();
    wait_words(30);
    wait_drain_idle(20000.0, "stop with words in the pipeline");
    received = rx_total - rx_mark;
    if (model.slot_skipped[slot] != 0 || model.slot_drained[slot] != received)
      fail($sformatf("stop with words in the pipeline: %0d records received, %0d of them in order", received,
                     model.slot_drained[slot] - model.slot_skipped[slot]));
    else if (received < 1 || received > 23)
      fail($sformatf("stop with words in the pipeline: %0d of 24 changed words gave records", received));
    else
      meet(20, $sformatf("the first %0d of 24 changed words gave their records, in order", received));
    model.retire_all();
  endtask

  // The sample FIFO holds its eight words while core_clk is held low, and
  // they must leave in order when it runs again. core_clk is held only here,
  // although in operation it stays faster than samp_clk, because only a full
  // FIFO shows whether the read pointer that crosses to the write half is the
  // one that was popped. samp_clk stops first, with a marker word
  // in the input registers, so the core half sees an empty FIFO for some
  // cycles before its clock stops and the marker is the oldest word held.
  task automatic core_clock_hold();
    int slot;
    logic [15:0] level;
    reg_write(REG_GLITCH_PERIOD, 16'd0);
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    level = script_level();
    push_instants(level ^ 16'h0020, level ^ 16'h0020);
    wait_script();
    @(posedge samp_clk);
    samp_run = 0;
    wait (samp_parked);
    repeat (4)
      @(posedge core_clk);
    core_run = 0;
    #(core_period_ns);
    for (int word = 0; word < 12; word++)
      push_instants(level, level);
    samp_run = 1;
    wait_script();
    wait_words(2);
    core_run = 1;
    wait_words(30);
    stop_capture();
    wait_drain_idle(20000.0, "core_clk held");
    slot_expect_complete(slot, "core_clk held with the sample FIFO full");
    if (model.slot_record_count[slot] != 2)
      fail($sformatf("core_clk held: the model formed %0d records, expected 2", model.slot_record_count[slot]));
    model.retire_all();
  endtask

  // spi

  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] value;
    logic [6:0] unmapped [10];
    rng_state = rng_state ^ 32'h5EED_0006;
    power_up(1);
    check_miso_released("idle");

    // reset values
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    status_expect(1, 0, 1, 16'hFFFF, "reset values");
    reg_expect(REG_FILL, 16'd0, "reset values");
    reg_check(REG_GLITCH_PERIOD);
    reg_check(REG_BIST_CTRL);
    reg_check(REG_BIST_RESULT);
    counter_expect(REG_OVERRUN_LO, 0, "reset values");
    counter_expect(REG_RECORDS_LO, 0, "reset values");
    reg_expect(REG_DROPPED, 16'd0, "reset values");

    // patterns
    reg_write(REG_GLITCH_PERIOD, 16'hA5C3);
    reg_check(REG_GLITCH_PERIOD);
    reg_write(REG_GLITCH_PERIOD, 16'h5A3C);
    reg_check(REG_GLITCH_PERIOD);
    for (int c = 0; c < CHANNELS; c++)
      reg_write(REG_DESKEW + 7'(c), 16'((c * 7 + 3) % model.depth));
    for (int c = 0; c < CHANNELS; c++)
      reg_check(REG_DESKEW + 7'(c));
    reg_write(REG_DESKEW + 7'd4, 16'(model.depth));
    reg_check(REG_DESKEW + 7'd4);
    reg_write(REG_DESKEW + 7'd5, 16'h0101);
    reg_check(REG_DESKEW + 7'd5);

    // read-only and unmapped addresses
    reg_write(REG_ID, 16'h1234);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_FILL, 16'hFFFF);
    reg_write(REG_BIST_RESULT, 16'hFFFF);
    reg_write(REG_OVERRUN_LO, 16'hFFFF);
    reg_write(REG_RECORDS_HI, 16'hFFFF);
    reg_write(REG_DROPPED, 16'hFFFF);
    reg_write(REG_BIST_CTRL, 16'hFFFE);
    reg_check(REG_ID);
    status_expect(1, 0, 1, 16'hFFFF, "read-only writes");
    reg_expect(REG_FILL, 16'd0, "read-only writes");
    reg_check(REG_BIST_RESULT);
    counter_expect(REG_OVERRUN_LO, 0, "read-only writes");
    counter_expect(REG_RECORDS_LO, 0, "read-only writes");
    reg_expect(REG_DROPPED, 16'd0, "read-only writes");
    reg_check(REG_BIST_CTRL);
    unmapped[0] = 7'h07;
    unmapped[1] = 7'h0D;
    unmapped[2] = 7'h0E;
    unmapped[3] = 7'h0F;
    unmapped[4] = 7'h20;
    unmapped[5] = 7'h21;
    unmapped[6] = 7'h3F;
    unmapped[7] = 7'h40;
    unmapped[8] = 7'h55;
    unmapped[9] = 7'h7F;
    for (int i = 0; i < 10; i++)
      reg_write(unmapped[i], 16'hFFFF);
    for (int i = 0; i < 10; i++)
      reg_check(unmapped[i]);
    for (int c = 0; c < CHANNELS; c += 5)
      reg_check(REG_DESKEW + 7'(c));
    reg_check(REG_GLITCH_PERIOD);
    reg_write(REG_CTRL, 16'h0002);
    reg_check(REG_CTRL);

    // a write with spi_cs_n raised at the earliest time, read back after the
    // shortest gap, over eight phases of core_clk
    spi_gap_ns = 50.0;
    for (int phase = 0; phase < 8; phase++) begin
      value = 16'h1000 + 16'(phase * 16'h0111);
      @(posedge core_clk);
      #(phase * core_period_ns / 8.0);
      spi_frame(0, REG_GLITCH_PERIOD, value, 32, 0.5, data);
      apply_write(REG_GLITCH_PERIOD, value);
      reg_check(REG_GLITCH_PERIOD);
    end

    // aborted writes at every bit position do nothing, and the frame after
    // the shortest gap is served
    for (int edges = 0; edges < 32; edges++) begin
      spi_frame(0, REG_GLITCH_PERIOD, 16'h0F0F ^ 16'(edges), edges, 10.0, data);
      reg_check(REG_GLITCH_PERIOD);
    end

    // aborted reads
    for (int edges = 4; edges < 32; edges += 9) begin
      spi_frame(1, REG_ID, 16'h0000, edges, 10.0, data);
      reg_check(REG_ID);
    end
    spi_gap_ns = 100.0;
    reg_check(REG_DESKEW + 7'd15);

    // rising edges after the 32nd do nothing, even where spi_mosi carries
    // two more write frames after them
    spi_extra_bits = {1'b0, REG_GLITCH_PERIOD, 8'h00, 16'h1234, 1'b0, REG_GLITCH_PERIOD, 8'h00, 16'hBEEF};
    spi_frame(0, REG_GLITCH_PERIOD, 16'h3C5A, 100, 10.0, data);
    apply_write(REG_GLITCH_PERIOD, 16'h3C5A);
    reg_check(REG_GLITCH_PERIOD);
    spi_frame(1, REG_GLITCH_PERIOD, 16'h0000, 100, 10.0, data);
    if (data != 16'h3C5A)
      fail($sformatf("a read of 100 edges returned %04h, expected 3C5A", data));
    reg_check(REG_GLITCH_PERIOD);
    spi_extra_bits = '0;
  endtask

  // memory BIST

  // The test takes at least 2,560 core cycles from the cycle that serves the
  // start, which comes after edge 32 of its frame. A read is served within
  // 100 ns of its edge 8, so every STATUS read with edge 8 before busy_until
  // must still see the test busy.
  localparam int BIST_MIN_CYCLES = 2560;

  realtime bist_done_seen = 0;

  task automatic wait_bist_done(realtime started, realtime timeout, string what);
    logic [15:0] data;
    realtime deadline;
    realtime busy_until;
    deadline = $realtime + timeout;
    busy_until = started + BIST_MIN_CYCLES * core_period_ns - 100.0;
    // one read with its edge 8 about 1 us before the shortest test ends
    if ($realtime < busy_until - 1500.0) begin
      #(busy_until - 1500.0 - $realtime);
      reg_read(REG_STATUS, data);
      if (!data[STATUS_BIST_BUSY])
        fail($sformatf("%s: BIST not busy %0.0f ns after edge 32 of its start", what, spi_t8 - started));
    end
    data = 16'h0008;
    while (data[STATUS_BIST_BUSY]) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: BIST still busy", what));
        return;
      end
      #200;
      reg_read(REG_STATUS, data);
      bist_done_seen = spi_t8;
      if (!data[STATUS_BIST_BUSY] && spi_t8 < busy_until)
        fail($sformatf("%s: BIST done %0.0f ns after edge 32 of its start, under %0d core cycles", what,
                       spi_t8 - started, BIST_MIN_CYCLES));
    end
    model.note_bist_end(8'h00);
  endtask

  task automatic run_bist();
    realtime start;
    realtime second;
    int rx_mark;
    logic [15:0] fill;
    logic [15:0] waiting;
    rng_state = rng_state ^ 32'h5EED_0007;
    power_up(0);
    reg_write(REG_GLITCH_PERIOD, 16'd3);

    // refused while capture is enabled
    start_capture(0);
    reg_write(REG_BIST_CTRL, 16'h0001);
    status_expect(1, 0, 1, 16'hFFFF, "start during capture");
    meet(12, "STATUS shows bist_refused, no test, capture still on");
    stop_capture();
    model.retire_all();

    // started with records waiting: none of them and no test data is sent
    start_capture(0);
    wait_words(30);
    traffic_capture(200, 20);
    wait_words(30);
    stop_capture();
    reg_read(REG_FILL, fill);
    if (fill < 20)
      fail($sformatf("only %0d records wait before the BIST start", fill));
    reg_write(REG_BIST_CTRL, 16'h0001);
    rx_mark = rx_total;
    rx_forbid_after = $realtime + 800.0;
    start = spi_t32;
    status_expect(0, 0, 1, 16'h03F9, "BIST running");

    // no drain read while busy, so FILL stays
    reg_read(REG_FILL, waiting);
    #2000;
    reg_expect(REG_FILL, waiting, "FILL during BIST");
    if (waiting == 0)
      fail("FILL reads 0 during BIST before any clear");

    // an enable during the test is ignored
    reg_write(REG_CTRL, 16'h0001);
    reg_check(REG_CTRL);
    status_expect(0, 0, 1, 16'h03F9, "enable during BIST");
    reg_expect(REG_FILL, waiting, "enable during BIST");

    reg_write(REG_BIST_CTRL, 16'h0001);
    second = spi_t32;
    status_expect(0, 0, 1, 16'h03F9, "second start while busy");

    // io_rst_n during the test: BIST goes on and io_reset_stop stays 0
    rx_cut_allowed = 1;
    io_reset_pulse(IO_RESET_NS);
    status_expect(0, 0, 0, 16'h00F9, "io_rst_n during BIST");
    wait_bist_done(start, 100000.0, "BIST with records waiting");
    rx_cut_allowed = 0;
    info($sformatf("BIST took at most %0.0f ns", $realtime - start));
    // a second start that restarted the test would end a whole test after it
    if (bist_done_seen > second + BIST_MIN_CYCLES * core_period_ns - 100.0)
      fail($sformatf("BIST done %0.0f ns after the refused second start, as if it had restarted", bist_done_seen - second));
    else
      meet(13, "STATUS shows bist_refused, and the test ended a whole test earlier than one restarted by it");
    status_expect(1, 0, 1, 16'hFFFF, "BIST done");
    meet(18, "busy on after the reset, io_reset_stop 0, the test passed");
    reg_check(REG_BIST_RESULT);
    reg_expect(REG_FILL, 16'd0, "after BIST");
    counter_expect(REG_RECORDS_LO, 0, "after BIST");
    counter_expect(REG_OVERRUN_LO, 0, "after BIST");
    reg_expect(REG_DROPPED, 16'd0, "after BIST");
    if (rx_total - rx_mark > 6) begin
      fail($sformatf("%0d records sent after the BIST start", rx_total - rx_mark));
    end else begin
      meet(16, $sformatf("FILL held at %0d during the test, %0d records after the start, all in flight before it",
                         waiting, rx_total - rx_mark));
      meet(17, $sformatf("the start was taken with %0d records waiting, none was sent or counted after the test",
                         waiting));
    end
    rx_forbid_after = -1;
    model.retire_all();
    checked_capture(200, 15, "capture after BIST");

    // a test cut short by rst_n leaves the buffer empty
    start_capture(0);
    wait_words(30);
    traffic_capture(100, 10);
    wait_words(20);
    stop_capture();
    reg_read(REG_FILL, waiting);
    reg_write(REG_BIST_CTRL, 16'h0001);
    rx_forbid_after = $realtime + 800.0;
    status_expect(0, 0, 1, 16'h03F8, "second BIST running");

    // an enable and a clear in one write: capture stays off, the clear acts
    reg_write(REG_CTRL, 16'h0003);
    reg_check(REG_CTRL);
    status_expect(0, 0, 1, 16'h03F9, "enable with clear during BIST");
    reg_expect(REG_FILL, 16'd0, "enable with clear during BIST");
    counter_expect(REG_RECORDS_LO, 0, "enable with clear during BIST");
    if (waiting == 0)
      fail("no records waited before the second BIST");
    else
      meet(14, $sformatf("CTRL and STATUS.capture_enable stay 0, the clear in the same write empties %0d records",
                         waiting));
    core_reset_pulse(CORE_RESET_NS);
    wait_link_up(5000.0, "after BIST abort");
    status_expect(1, 0, 1, 16'hFFFF, "after BIST abort");
    reg_expect(REG_FILL, 16'd0, "after BIST abort");
    counter_expect(REG_RECORDS_LO, 0, "after BIST abort");
    rx_forbid_after = -1;
    model.retire_all();

    // a full test after the abort with records waiting, cleared while it runs
    start_capture(0);
    wait_words(30);
    traffic_capture(150, 20);
    wait_words(30);
    stop_capture();
    reg_read(REG_FILL, waiting);
    counter_expect(REG_RECORDS_LO, model.slot_record_count[capture_slot], "before the third BIST");
    reg_write(REG_BIST_CTRL, 16'h0001);
    start = spi_t32;
    rx_mark = rx_total;
    rx_forbid_after = $realtime + 800.0;
    reg_write(REG_CTRL, 16'h0002);
    reg_expect(REG_FILL, 16'd0, "clear during BIST");
    counter_expect(REG_RECORDS_LO, 0, "clear during BIST");
    status_expect(0, 0, 1, 16'h03F9, "clear during BIST");
    wait_bist_done(start, 100000.0, "BIST after abort");
    status_expect(1, 0, 1, 16'hFFFF, "BIST after abort");
    reg_expect(REG_FILL, 16'd0, "after the third BIST");
    counter_expect(REG_RECORDS_LO, 0, "after the third BIST");
    if (waiting == 0)
      fail("no records waited before the third BIST");
    else
      meet(15, $sformatf("FILL and RECORDS 0 at once with %0d records waiting, and 0 after the test", waiting));
    if (rx_total - rx_mark > 6)
      fail($sformatf("%0d records sent after the third BIST start", rx_total - rx_mark));
    rx_forbid_after = -1;
    model.retire_all();
    reg_check(REG_BIST_RESULT);
    reg_write(REG_GLITCH_PERIOD, 16'd2);
    checked_capture(150, 15, "capture after the second BIST");
  endtask

  // rst_n alone

  // records that arrive after a reset: only those already on their way, each
  // the next of its capture, which the record matching checks
  task automatic expect_stragglers(int rx_mark, int limit, string what);
    if (rx_total - rx_mark > limit)
      fail($sformatf("%s: %0d records sent after the reset, at most %0d expected", what, rx_total - rx_mark, limit));
  endtask

  task automatic traffic_capture(int words, int permille);
    stimulus_toggle = 16'h0001;
    stimulus_random = 16'hFFFE;
    stimulus_permille = permille;
    wait_words(words);
    stimulus_quiet();
  endtask

  // wait until the record bus is in cycle step (0 to 7) of a record
  task automatic wait_record_cycle(int step);
    int mark;
    // each count is read 1 ns after the edge, once the receiver has taken the byte
    mark = rx_total;
    @(posedge rec_clk);
    #1;
    while (step < 7 ? rx_bytes != step + 1 : rx_total == mark) begin
      @(posedge rec_clk);
      #1;
    end
  endtask

  task automatic run_reset_core();
    int rx_mark;
    logic [15:0] data;
    logic [15:0] ignored;
    rng_state = rng_state ^ 32'h5EED_0008;
    power_up(0);

    // in mid-traffic at the minimum length, then a frame in the first cycle after
    reg_write(REG_GLITCH_PERIOD, 16'd3);
    start_capture(0);
    wait_words(30);
    stimulus_toggle_early = 16'h0001;
    stimulus_random = 16'hFFFE;
    stimulus_permille = 20;
    wait_words(300);
    rx_mark = rx_total;
    core_reset_pulse(CORE_RESET_NS);
    spi_frame(1, REG_ID, 16'h0000, 32, SPI_HALF_NS, data);
    if (data != CHIP_ID)
      fail($sformatf("the first frame after rst_n read ID as %04h", data));
    expect_stragglers(rx_mark, 2, "rst_n in mid-traffic");
    rx_forbid_after = $realtime;
    stimulus_quiet();
    wait_link_up(5000.0, "after rst_n");
    status_expect(1, 0, 1, 16'hFFFF, "after rst_n");
    reg_check(REG_GLITCH_PERIOD);
    reg_expect(REG_FILL, 16'd0, "after rst_n");
    counter_expect(REG_RECORDS_LO, 0, "after rst_n");
    counter_expect(REG_OVERRUN_LO, 0, "after rst_n");
    reg_expect(REG_DROPPED, 16'd0, "after rst_n");
    rx_forbid_after = -1;
    model.retire_all();

    // over each cycle of a record's drain, and over core_clk phases
    for (int step = 0; step < 8; step++) begin
      start_capture(0);
      wait_words(30);
      traffic_capture(40, 30);
      wait_record_cycle(step);
      @(posedge core_clk);
      #(step * 0.93);
      rx_mark = rx_total;
      core_reset_pulse(CORE_RESET_NS);
      #400;
      expect_stragglers(rx_mark, 2, $sformatf("rst_n in record cycle %0d", step));
      rx_forbid_after = $realtime;
      wait_link_up(5000.0, "after rst_n sweep");
      reg_expect(REG_FILL, 16'd0, "after rst_n sweep");
      rx_forbid_after = -1;
      model.retire_all();
    end

    // frames across rst_n: a write takes effect once or not at all
    for (int edge_at = 2; edge_at < 32; edge_at += 7) begin
      fork
        begin
          automatic int at = edge_at;
          wait_frame_edge(at);
          #10;
          core_reset_pulse(CORE_RESET_NS);
        end
      join_none
      spi_frame(0, REG_GLITCH_PERIOD, 16'h00A0 + 16'(edge_at), 32, SPI_HALF_NS, ignored);
      reg_read(REG_GLITCH_PERIOD, data);
      if (data != 16'h0000 && data != 16'h00A0 + 16'(edge_at))
        fail($sformatf("a write across rst_n at edge %0d left %04h", edge_at, data));
      model.reg_period = data;
      reg_write(REG_GLITCH_PERIOD, 16'h0000);
      reg_check(REG_GLITCH_PERIOD);
    end
    fork
      begin
        wait_frame_edge(12);
        core_reset_pulse(CORE_RESET_NS);
      end
    join_none
    spi_frame(1, REG_ID, 16'h0000, 32, SPI_HALF_NS, data);
    if (data != 16'h0000 && data != CHIP_ID)
      fail($sformatf("a read across rst_n returned %04h", data));
    reg_check(REG_ID);

    // frames while rst_n is low do nothing
    rst_n = 0;
    model.registers_reset();
    #100;
    spi_frame(1, REG_ID, 16'h0000, 32, SPI_HALF_NS, data);
    if (data != 16'h0000)
      fail($sformatf("a read during rst_n returned %04h", data));
    spi_frame(0, REG_GLITCH_PERIOD, 16'h0055, 32, SPI_HALF_NS, ignored);
    rst_n = 1;
    reg_check(REG_GLITCH_PERIOD);
    wait_link_up(5000.0, "after a long rst_n");

    // samp_clk stopped during rst_n: the links stay closed until it runs
    reg_write(REG_GLITCH_PERIOD, 16'd3);
    start_capture(0);
    wait_words(30);
    traffic_capture(60, 30);
    wait_record_cycle(3);
    samp_run = 0;
    rx_mark = rx_total;
    #200;
    core_reset_pulse(CORE_RESET_NS);
    #500;
    status_expect(1, 0, 0, 16'hFFFF, "samp_clk stopped after rst_n");
    samp_run = 1;
    #400;
    expect_stragglers(rx_mark, 2, "rst_n with samp_clk stopped");
    if (rx_total - rx_mark < 1)
      fail("the record in the serializer was not finished after samp_clk ran again");
    rx_forbid_after = $realtime;
    wait_link_up(5000.0, "after samp_clk restart");
    reg_expect(REG_FILL, 16'd0, "after samp_clk restart");
    rx_forbid_after = -1;
    model.retire_all();

    // capture after all of it
    reg_write(REG_GLITCH_PERIOD, 16'd4);
    reg_write(REG_DESKEW + 7'd8, 16'd6);
    checked_capture(200, 15, "capture after rst_n");
  endtask

  // io_rst_n alone

  // drained, dropped and cut records since the counters were last zero
  int io_rx_base = 0;
  int io_cut_base = 0;

  task automatic io_reset_check(int slot, int end_word, string what);
    logic [15:0] dropped;
    logic [31:0] records;
    int cut;
    int low_bound;
    int high_bound;
    wait_link_up(5000.0, what);
    status_expect(0, 0, 1, 16'h0381, what);
    wait_drain_idle(60000.0, what);
    reg_read(REG_DROPPED, dropped);
    read_counter(REG_RECORDS_LO, records);
    cut = rx_cut - io_cut_base;
    if (int'(records) != (rx_total - io_rx_base) + dropped + cut)
      fail($sformatf("%s: RECORDS %0d is not sent %0d + DROPPED %0d + cut %0d", what, records,
                     rx_total - io_rx_base, dropped, cut));
    if (slot >= 0 && model.slot_seen(slot)) begin
      if (model.slot_skipped[slot] > dropped + cut)
        fail($sformatf("%s: %0d records missing from the stream, DROPPED %0d, cut %0d", what,
                       model.slot_skipped[slot], dropped, cut));
      low_bound = model.slot_count_before(slot, end_word - 12);
      high_bound = model.slot_count_before(slot, end_word + 1);
      if (int'(records) < low_bound || int'(records) > high_bound)
        fail($sformatf("%s: the capture wrote %0d records before it stopped, the model %0d to %0d", what,
                       records, low_bound, high_bound));
      info($sformatf("%s: sent %0d, skipped %0d, DROPPED %0d, cut %0d", what, model.slot_drained[slot],
                     model.slot_skipped[slot], dropped, cut));
    end else begin
      fail($sformatf("%s: no record of the capture was received", what));
    end
    reg_write(REG_CTRL, 16'h0002);
    io_rx_base = rx_total;
    io_cut_base = rx_cut;
    model.retire_all();
  endtask

  task automatic run_reset_io();
    int slot;
    int end_word;
    int rx_mark;
    logic [15:0] level;
    rng_state = rng_state ^ 32'h5EED_0009;
    power_up(0);
    reg_write(REG_GLITCH_PERIOD, 16'd3);
    io_rx_base = rx_total;
    io_cut_base = 0;
    rx_cut_allowed = 1;

    // in mid-traffic at the minimum length: capture stops, the drain goes on
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    traffic_capture(200, 30);
    stimulus_random = 16'hFFFE;
    stimulus_permille = 30;
    wait_record_cycle(3);
    end_word = model.log_count;
    io_reset_pulse(IO_RESET_NS);
    stimulus_quiet();
    io_reset_check(slot, end_word, "io_rst_n in mid-traffic");

    // over each cycle of a record, just before core_clk edges
    for (int step = 0; step < 8; step++) begin
      start_capture(0);
      slot = capture_slot;
      wait_words(20);
      stimulus_toggle = 16'h0001;
      stimulus_random = 16'hFFFE;
      stimulus_permille = 30;
      wait_words(20 + 2 * step);
      wait_record_cycle(step);
      @(posedge core_clk);
      #(core_period_ns - 0.05 - step * 0.9);
      end_word = model.log_count;
      io_reset_pulse(IO_RESET_NS);
      stimulus_quiet();
      io_reset_check(slot, end_word, $sformatf("io_rst_n in record cycle %0d", step));
    end

    // a pulse that rises before the reset and falls after it gives no record,
    // since capture stopped; the next enable restarts the timestamp
    start_capture(0);
    slot = capture_slot;
    wait_words(30);
    level = script_level();
    push_instants(level, level ^ 16'h0008);
    wait_script();
    wait_words(6);
    end_word = model.log_count;
    io_reset_pulse(IO_RESET_NS);
    wait_words(1);
    push_instants(level, level);
    io_reset_check(slot, end_word, "pulse across io_rst_n");
    if (model.slot_record_count[slot] < 1 || model.slot_drained[slot] != 1)
      fail($sformatf("pulse across io_rst_n: the rise before the reset was not sent alone (%0d formed, %0d sent)",
                     model.slot_record_count[slot], model.slot_drained[slot]));
    checked_capture(200, 15, "capture after io_rst_n");
    status_expect(1, 0, 1, 16'hFFFF, "capture after io_rst_n");

    rx_cut_allowed = 0;
    meet_enable_reset_sweep();
    dropped_saturation();
  endtask

  // DROPPED up to 0xFFFF and past it

  localparam int DROPPED_MAX = 65535;
  localparam int LOSS_WORDS = 1000;

  // io_rst_n at its minimum length, each pulse 32 samp_clk cycles after the
  // last release, the longest that both FIFOs may take to open. The sample
  // FIFO's state shows only in STATUS, so a pulse cannot follow any sooner.
  task automatic loss_pulses(int pulses);
    repeat (pulses) begin
      io_reset_pulse(IO_RESET_NS);
      repeat (32)
        @(posedge samp_clk);
      #1;
    end
  endtask

  // One capture at two records per word nearly fills the buffer, and pulses
  // then find the record FIFO full until the buffer is empty. A record that
  // was neither sent nor cut was lost and must be counted, and a cut record
  // may be counted or not.
  task automatic loss_round(int words, string what, output int lost_low);
    logic [15:0] fill;
    logic [15:0] dropped;
    logic [31:0] records;
    bit drained;
    int lost_high;
    int low;
    int high;
    start_capture(0);
    wait_words(30);
    stimulus_toggle = 16'hFFFF;
    wait_words(words);
    stimulus_quiet();
    wait_words(30);
    // RECORDS holds still from the first pulse on, since capture stops and no
    // channel changes, and FILL is read until it is 0 while the pulses go on
    drained = 0;
    fork
      while (!drained)
        loss_pulses(1);
      begin
        read_counter(REG_RECORDS_LO, records);
        fill = 16'hFFFF;
        while (fill != 0)
          reg_read(REG_FILL, fill);
        drained = 1;
      end
    join
    while ($realtime - rx_last_time < 800.0 || rx_bytes != 0)
      #100;
    reg_read(REG_DROPPED, dropped);
    lost_high = int'(records) - (rx_total - io_rx_base);
    lost_low = lost_high - (rx_cut - io_cut_base);
    low = lost_low < DROPPED_MAX ? lost_low : DROPPED_MAX;
    high = lost_high < DROPPED_MAX ? lost_high : DROPPED_MAX;
    if (int'(dropped) < low || int'(dropped) > high)
      fail($sformatf("%s: DROPPED reads %0d, expected %0d to %0d (RECORDS %0d, sent %0d, cut %0d)", what,
                     dropped, low, high, records, rx_total - io_rx_base, rx_cut - io_cut_base));
    model.retire_all();
  endtask

  task automatic dropped_saturation();
    int lost;
    int rounds;
    logic [15:0] dropped;
    rx_cut_allowed = 1;
    reg_write(REG_CTRL, 16'h0002);
    io_rx_base = rx_total;
    io_cut_base = rx_cut;
    model.retire_all();

    // rounds until more than 0xFFFF records are lost, then one more
    lost = 0;
    rounds = 0;
    while (lost <= DROPPED_MAX) begin
      loss_round(LOSS_WORDS, $sformatf("loss round %0d", rounds), lost);
      rounds++;
    end
    info($sformatf("loss rounds: %0d records lost in %0d rounds", lost, rounds));
    reg_expect(REG_DROPPED, 16'hFFFF, $sformatf("%0d records lost", lost));
    loss_round(LOSS_WORDS, "loss past saturation", lost);
    reg_expect(REG_DROPPED, 16'hFFFF, $sformatf("%0d records lost", lost));
    reg_expect(REG_DROPPED, 16'hFFFF, "DROPPED read again");
    counter_expect(REG_OVERRUN_LO, 0, "loss rounds");

    // a clear returns the count to 0, and it counts again from there
    reg_write(REG_CTRL, 16'h0002);
    reg_expect(REG_DROPPED, 16'd0, "after a clear");
    reg_expect(REG_FILL, 16'd0, "after a clear");
    counter_expect(REG_RECORDS_LO, 0, "after a clear");
    io_rx_base = rx_total;
    io_cut_base = rx_cut;
    loss_round(100, "loss after a clear", lost);
    reg_read(REG_DROPPED, dropped);
    if (dropped == 0 || dropped == 16'hFFFF)
      fail($sformatf("loss after a clear: DROPPED reads %04h", dropped));
    rx_cut_allowed = 0;
  endtask

  // resets at minimum length, alone and together, from random states

  task automatic run_reset_all();
    int kind;
    int slot;
    int rx_mark;
    int end_word;
    logic [15:0] data;
    logic [15:0] mask;
    realtime gap;
    rng_state = rng_state ^ 32'h5EED_000A;
    power_up(0);
    io_rx_base = rx_total;
    io_cut_base = 0;
    for (int round = 0; round < 10; round++) begin
      kind = round % 5;
      reg_write(REG_GLITCH_PERIOD, 16'(2 + random_below(4)));
      if (random_below(2))
        reg_write(REG_DESKEW + 7'(random_below(16)), 16'(random_below(model.depth)));
      start_capture(0);
      slot = capture_slot;
      wait_words(30);
      stimulus_toggle = 16'(random_below(2));
      stimulus_random = 16'(random_next());
      stimulus_permille = 10 + random_below(60);
      wait_words(20 + random_below(200));
      #(random_below(7000) / 1000.0);
      rx_mark = rx_total;
      end_word = model.log_count;
      gap = random_below(50);
      rx_cut_allowed = kind != 0;
      mask = 16'hFFFF;
      case (kind)
        0: core_reset_pulse(CORE_RESET_NS);
        1: io_reset_pulse(IO_RESET_NS);
        2: begin
          fork
            core_reset_pulse(CORE_RESET_NS);
            io_reset_pulse(IO_RESET_NS);
          join
          model.note_io_reset();
        end
        3: begin
          fork
            core_reset_pulse(CORE_RESET_NS);
            begin
              #(gap);
              io_reset_pulse(IO_RESET_NS);
            end
          join
          model.note_io_reset();
        end
        default: begin
          // whether the core half flushes again after its own reset depends
          // on how far the samp half's handshake had gone
          fork
            io_reset_pulse(IO_RESET_NS);
            begin
              #(gap);
              core_reset_pulse(CORE_RESET_NS);
            end
          join
          mask[STATUS_IO_RESET_STOP] = 1'b0;
        end
      endcase
      // an access in the first cycle after the last reset ends
      spi_frame(1, REG_ID, 16'h0000, 32, SPI_HALF_NS, data);
      if (data != CHIP_ID)
        fail($sformatf("round %0d: the first frame after the resets read ID %04h", round, data));
      stimulus_quiet();
      if (kind == 1) begin
        io_reset_check(slot, end_word, $sformatf("round %0d, io_rst_n", round));
      end else begin
        #400;
        expect_stragglers(rx_mark, 2, $sformatf("round %0d", round));
        rx_forbid_after = $realtime;
        wait_link_up(5000.0, $sformatf("round %0d", round));
        status_expect(1, 0, 1, mask, $sformatf("round %0d", round));
        counter_expect(REG_RECORDS_LO, 0, $sformatf("round %0d", round));
        reg_expect(REG_DROPPED, 16'd0, $sformatf("round %0d", round));
        reg_expect(REG_FILL, 16'd0, $sformatf("round %0d", round));
        rx_forbid_after = -1;
        io_rx_base = rx_total;
        io_cut_base = rx_cut;
        model.retire_all();
      end
      info($sformatf("round %0d: reset kind %0d done", round, kind));
    end

    // io_rst_n at each step of the samp_clk half's answer to a core reset:
    // rst_n at its minimum length, io_rst_n 0 to 60 ns after it falls
    for (int gap = 0; gap <= 60; gap += 4) begin
      fork
        core_reset_pulse(CORE_RESET_NS);
        begin
          #(gap);
          io_reset_pulse(IO_RESET_NS);
        end
      join
      model.note_io_reset();
      spi_frame(1, REG_ID, 16'h0000, 32, SPI_HALF_NS, data);
      if (data != CHIP_ID)
        fail($sformatf("io_rst_n %0d ns after rst_n: the first frame read ID %04h", gap, data));
      wait_link_up(5000.0, $sformatf("io_rst_n %0d ns after rst_n", gap));
      status_expect(1, 0, 1, 16'hFFFF, $sformatf("io_rst_n %0d ns after rst_n", gap));
    end
    // both resets again during the handshake after a core reset, with
    // samp_clk stopped from before them until after both are released:
    // rst_n is pulsed again while io_rst_n is low and the other way round,
    // as the rules allow, at steps across the samp_clk half's acknowledge
    for (int step = 0; step < 8; step++) begin
      wait_link_up(5000.0, "resets with samp_clk stopped");
      @(posedge samp_clk);
      core_reset_pulse(CORE_RESET_NS);
      #(20.0 + step * 10.0);
      samp_run = 0;
      wait (samp_parked);
      rst_n = 0;
      io_rst_n = 0;
      model.registers_reset();
      model.note_io_reset();
      #(IO_RESET_NS + 10.0);
      rst_n = 1;
      #20;
      rst_n = 0;
      #(CORE_RESET_NS + 10.0);
      io_rst_n = 1;
      #40;
      io_rst_n = 0;
      #20;
      rst_n = 1;
      #(IO_RESET_NS + 10.0);
      io_rst_n = 1;
      #200;
      status_expect(1, 0, 0, 16'hFFFF, $sformatf("resets with samp_clk stopped, step %0d", step));
      samp_run = 1;
      wait_link_up(32 * 10.0 + 2000.0, $sformatf("resets with samp_clk stopped, step %0d", step));
    end
    status_expect(1, 0, 1, 16'hFFFF, "resets with samp_clk stopped");

    // io_rst_n while rst_n is low and samp_clk is stopped, after the samp_clk
    // half has answered the core reset. After both releases samp_clk gives a
    // few edges and stops again. The samp_clk half leaves reset on the second
    // edge and sees the core half's flags on the fourth at the earliest. Its
    // answer must then reach the core half and come back before the core half
    // opens, so with five edges or fewer both links stay closed. A link that
    // opens here used the answer from before io_rst_n.
    for (int edges = 1; edges <= 5; edges++) begin
      wait_link_up(5000.0, $sformatf("samp_clk stopped %0d edges after the resets", edges));
      rst_n = 0;
      model.registers_reset();
      #100;
      samp_run = 0;
      wait (samp_parked);
      io_rst_n = 0;
      model.note_io_reset();
      #(IO_RESET_NS);
      rst_n = 1;
      #100;
      io_rst_n = 1;
      #20;
      samp_run = 1;
      repeat (edges)
        @(posedge samp_clk);
      samp_run = 0;
      wait (samp_parked);
      #100;
      status_expect(1, 0, 0, 16'hFFFF, $sformatf("samp_clk stopped %0d edges after the resets", edges));
      samp_run = 1;
    end
    wait_link_up(32 * 10.0 + 2000.0, "samp_clk stopped after the resets");
    status_expect(1, 0, 1, 16'hFFFF, "samp_clk stopped after the resets");

    rx_cut_allowed = 0;
    reg_write(REG_GLITCH_PERIOD, 16'd3);
    checked_capture(200, 15, "capture after the rounds");
  endtask

  // power virus

  task automatic run_virus(bit data_pattern);
    int slot;
    int toggle_words;
    int first_word;
    int marker_word;
    int rx_mark;
    logic [31:0] records;
    logic [31:0] first_timestamp;
    logic [31:0] marker_timestamp;
    real accept;
    real drain_clocks;
    real per_word;
    rng_state = rng_state ^ (32'h5EED_000B + data_pattern);
    power_up(0);
    reg_write(REG_GLITCH_PERIOD, data_pattern ? 16'd3 : 16'd2);
    start_capture(1);
    slot = capture_slot;
    wait_words(30);

    // every channel at every instant, or two-instant pulses offset by one instant
    toggle_words = 12500;
    first_word = model.log_count;
    rx_mark_first = 1;
    if (data_pattern) begin
      stimulus_pulse_instant = 0;
      stimulus_pulses = 1;
    end else begin
      stimulus_toggle = 16'hFFFF;
    end
    wait_words(20);
    rx_measure = 1;
    wait_words(2000);
    counter_window(REG_RECORDS_LO, slot, 0, "RECORDS in traffic");
    counter_window(REG_OVERRUN_LO, slot, 1, "OVERRUN in traffic");
    while (model.log_count < first_word + toggle_words)
      @(word_driven);
    stimulus_quiet();
    rx_measure = 0;
    if (stimulus_level != 0)
      fail("virus: the pattern did not end at rest");
    wait_words(30);

    read_counter(REG_RECORDS_LO, records);
    if (records != model.slot_record_count[slot])
      fail($sformatf("RECORDS reads %0d, the model wrote %0d", records, model.slot_record_count[slot]));
    if (!model.slot_seen(slot) || model.slot_record_word[slot][0] != first_word
        || rx_first_record != model.slot_record[slot][0])
      fail("virus: the first record is not the first instant of the pattern");
    first_timestamp = record_timestamp(rx_first_record);

    // after a clear during capture, a marker gives the timestamp of a known word
    model.slot_bound[slot] = 0;
    reg_write(REG_CTRL, 16'h0003);
    rx_mark = rx_total;
    #1000;
    if (rx_total - rx_mark > 6)
      fail($sformatf("%0d records sent after a clear", rx_total - rx_mark));
    rx_mark = rx_total;
    marker_word = model.log_count;
    push_instants(16'h0001, 16'h0001);
    wait_script();
    wait_words(30);
    stop_capture();
    wait_drain_idle(20000.0, "virus marker");
    if (rx_total != rx_mark + 1)
      fail($sformatf("the marker after the clear gave %0d records", rx_total - rx_mark));
    marker_timestamp = record_timestamp(rx_last_record);

    accept = 100.0 * real'(marker_timestamp - first_timestamp) / real'(2 * (marker_word - first_word));
    drain_clocks = rx_measure_records > 1
      ? real'(rx_measure_last_cycle - rx_measure_first_cycle) / real'(rx_measure_records - 1) : 0.0;
    per_word = real'(records) / real'(toggle_words);
    info($sformatf("virus: %0d words, %0d records written, %0d drained while measured, %0d overrun",
                   toggle_words, records, rx_measure_records, model.slot_skipped[slot]));
    $display("FIGURE accept_pct %0.3f", accept);
    $display("FIGURE drain_clocks_per_record %0.3f", drain_clocks);
    $display("FIGURE records_per_word %0.3f", per_word);
  endtask

endmodule
