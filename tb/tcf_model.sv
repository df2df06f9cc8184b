`timescale 1ns/1ps

package tcf_model_pkg;

  localparam int CHANNELS = 16;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int BUFFER_RECORDS = BANKS * BANK_WORDS;
  localparam logic [15:0] CHIP_ID = 16'h7CF1;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_FILL = 7'h03;
  localparam logic [6:0] REG_GLITCH_PERIOD = 7'h04;
  localparam logic [6:0] REG_BIST_CTRL = 7'h05;
  localparam logic [6:0] REG_BIST_RESULT = 7'h06;
  localparam logic [6:0] REG_OVERRUN_LO = 7'h08;
  localparam logic [6:0] REG_OVERRUN_HI = 7'h09;
  localparam logic [6:0] REG_RECORDS_LO = 7'h0A;
  localparam logic [6:0] REG_RECORDS_HI = 7'h0B;
  localparam logic [6:0] REG_DROPPED = 7'h0C;
  localparam logic [6:0] REG_DESKEW = 7'h10;

  // register bits
  localparam int CTRL_CAPTURE = 0;
  localparam int STATUS_CAPTURE = 0;
  localparam int STATUS_EMPTY = 1;
  localparam int STATUS_FULL = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 5;
  localparam int STATUS_BIST_REFUSED = 6;
  localparam int STATUS_IO_RESET_STOP = 7;
  localparam int STATUS_SAMPLE_LINK = 8;
  localparam int STATUS_RECORD_LINK = 9;

  // effects of a register write
  localparam int WRITE_CAPTURE_START = 1;
  localparam int WRITE_CAPTURE_STOP = 2;

  // outcome of matching a received record
  localparam int MATCH = 0;
  localparam int MISMATCH = 1;
  localparam int NOT_FOUND = 2;
  localparam int EARLY_SKIP = 3;
  localparam int LATE_READ = 4;

  function automatic logic [63:0] make_record(logic [15:0] states, logic [15:0] glitch, logic [31:0] timestamp);
    return {states, glitch, timestamp};
  endfunction

  function automatic logic [15:0] record_states(logic [63:0] record);
    return record[63:48];
  endfunction

  function automatic logic [15:0] record_glitch(logic [63:0] record);
    return record[47:32];
  endfunction

  function automatic logic [31:0] record_timestamp(logic [63:0] record);
    return record[31:0];
  endfunction

  function automatic logic [15:0] clamp_delay(logic [15:0] value, int depth);
    if (value > depth - 1)
      return 16'(depth - 1);
    return value;
  endfunction

  function automatic logic [31:0] sample_word(logic [15:0] early, logic [15:0] late);
    logic [31:0] word;
    for (int c = 0; c < CHANNELS; c++) begin
      word[2 * c] = early[c];
      word[2 * c + 1] = late[c];
    end
    return word;
  endfunction

endpackage

module tcf_model;

  import tcf_model_pkg::*;

  localparam int MAX_WORDS = 1 << 20;
  localparam int SLOTS = 4;
  localparam int MAX_RECORDS = 1 << 17;
  localparam int RESOLVE_RECORDS = 8;
  localparam int PREFILL_WORDS = 26;
  localparam int WINDOW_BEFORE = 8;
  localparam int WINDOW_AFTER = 8;
  localparam int CANDIDATES = WINDOW_BEFORE + WINDOW_AFTER + 1;
  localparam int STATES = SLOTS + SLOTS * CANDIDATES;

  // a read must come out of the chip within this time of the write that
  // would have overwritten its record
  localparam realtime LATE_MARGIN_NS = 1500.0;

  // slot modes
  localparam int SLOT_FREE = 0;
  localparam int SLOT_OPEN = 1;
  localparam int SLOT_RESOLVED = 2;
  localparam int SLOT_DEAD = 3;
  localparam int SLOT_DONE = 4;

  // sample log
  logic [31:0] log_data [MAX_WORDS];
  realtime log_time [MAX_WORDS];
  int log_count = 0;
  int log_overflow = 0;

  // registers
  int depth = 32;
  logic [15:0] reg_period = '0;
  logic [15:0] reg_delay [CHANNELS];
  logic [15:0] shadow_period = '0;
  logic [15:0] shadow_delay [CHANNELS];
  bit capture_enable = 0;
  bit io_reset_stop = 0;
  bit bist_busy = 0;
  bit bist_done = 0;
  bit bist_refused = 0;
  logic [7:0] bist_fail = '0;

  // capture state, one set per slot and per alignment candidate
  logic [63:0] state_history [STATES][CHANNELS];
  logic [15:0] state_run [STATES][CHANNELS];
  logic [15:0] state_previous [STATES];
  logic [15:0] state_known [STATES];
  logic [31:0] state_timestamp [STATES];
  bit state_first [STATES];
  int state_word [STATES];
  bit state_started [STATES];
  logic [63:0] state_pending [STATES][2];
  int state_pending_count [STATES];
  int state_pending_head [STATES];

  // Loops over slots and candidates run to these variables, not to the
  // constants, because Verilator unrolls constant loops around the inlined
  // capture functions into megabytes of code.
  int slot_total = SLOTS;
  int candidate_total = CANDIDATES;

  // slots: one capture each, in the order they were opened
  int slot_mode [SLOTS];
  int slot_window_low [SLOTS];
  int slot_alive [SLOTS][CANDIDATES];
  int slot_first_word [SLOTS];
  int slot_end_word [SLOTS];
  logic [15:0] slot_period [SLOTS];
  int slot_delay [SLOTS][CHANNELS];
  bit slot_bound [SLOTS];
  logic [63:0] slot_early_rx [SLOTS][RESOLVE_RECORDS];
  int slot_early_count [SLOTS];
  logic [63:0] slot_record [SLOTS][MAX_RECORDS];
  int slot_record_word [SLOTS][MAX_RECORDS];
  int slot_record_count [SLOTS];
  int slot_next [SLOTS];
  int slot_drained [SLOTS];
  int slot_skipped [SLOTS];
  int slot_overflow = 0;
  int next_slot = 0;
  int rx_slot = 0;

  // results of state_step and record_match
  logic [63:0] step_first;
  logic [63:0] step_second;
  int match_slot = -1;
  int match_skipped = 0;
  logic [63:0] match_expected = '0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      reg_delay[c] = '0;
      shadow_delay[c] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_mode[s] = SLOT_FREE;
      slot_record_count[s] = 0;
      slot_next[s] = 0;
      slot_drained[s] = 0;
      slot_skipped[s] = 0;
      slot_early_count[s] = 0;
      slot_bound[s] = 0;
    end
  end

  // sample log

  function automatic void log_word(logic [31:0] word, realtime now);
    if (log_count >= MAX_WORDS) begin
      log_overflow = 1;
      return;
    end
    log_data[log_count] = word;
    log_time[log_count] = now;
    log_count++;
    for (int s = 0; s < slot_total; s++)
      slot_advance(s);
  endfunction

  // words driven before the time t
  function automatic int words_before(realtime t);
    int low;
    int high;
    int middle;
    low = 0;
    high = log_count;
    while (low < high) begin
      middle = (low + high) / 2;
      if (log_time[middle] < t)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // registers

  function automatic void registers_reset();
    reg_period = '0;
    shadow_period = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_delay[c] = '0;
      shadow_delay[c] = '0;
    end
    capture_enable = 0;
    io_reset_stop = 0;
    bist_busy = 0;
    bist_done = 0;
    bist_refused = 0;
    bist_fail = '0;
  endfunction

  function automatic int register_write(logic [6:0] address, logic [15:0] data);
    int effect;
    effect = 0;
    if (address == REG_CTRL) begin
      if (data[CTRL_CAPTURE] && !capture_enable && !bist_busy) begin
        capture_enable = 1;
        io_reset_stop = 0;
        shadow_period = reg_period;
        for (int c = 0; c < CHANNELS; c++)
          shadow_delay[c] = reg_delay[c];
        effect |= WRITE_CAPTURE_START;
      end else if (!data[CTRL_CAPTURE] && capture_enable) begin
        capture_enable = 0;
        effect |= WRITE_CAPTURE_STOP;
      end
    end else if (address == REG_GLITCH_PERIOD) begin
      reg_period = data;
    end else if (address == REG_BIST_CTRL) begin
      if (data[0]) begin
        if (capture_enable || bist_busy) begin
          bist_refused = 1;
        end else begin
          bist_busy = 1;
          bist_done = 0;
          bist_refused = 0;
        end
      end
    end else if (address >= REG_DESKEW && address < REG_DESKEW + CHANNELS) begin
      reg_delay[address - REG_DESKEW] = clamp_delay(data, depth);
    end
    return effect;
  endfunction

  function automatic logic [15:0] register_expected(logic [6:0] address);
    if (address == REG_ID)
      return CHIP_ID;
    if (address == REG_CTRL)
      return {15'd0, capture_enable};
    if (address == REG_GLITCH_PERIOD)
      return reg_period;
    if (address == REG_BIST_RESULT)
      return {8'd0, bist_fail};
    if (address >= REG_DESKEW && address < REG_DESKEW + CHANNELS)
      return reg_delay[address - REG_DESKEW];
    return 16'h0000;
  endfunction

  function automatic logic [15:0] status_expected(bit empty, bit full, bit links);
    logic [15:0] value;
    value = '0;
    value[STATUS_CAPTURE] = capture_enable;
    value[STATUS_EMPTY] = empty;
    value[STATUS_FULL] = full;
    value[STATUS_BIST_BUSY] = bist_busy;
    value[STATUS_BIST_DONE] = bist_done;
    value[STATUS_BIST_PASS] = bist_done && bist_fail == 0;
    value[STATUS_BIST_REFUSED] = bist_refused;
    value[STATUS_IO_RESET_STOP] = io_reset_stop;
    value[STATUS_SAMPLE_LINK] = links;
    value[STATUS_RECORD_LINK] = links;
    return value;
  endfunction

  // io_reset_stop marks a capture that a samp_clk domain reset ended; a
  // reset while capture is disabled leaves it as it is
  function automatic void note_io_reset();
    if (capture_enable)
      io_reset_stop = 1;
    capture_enable = 0;
  endfunction

  function automatic void note_bist_end(logic [7:0] fail);
    bist_busy = 0;
    bist_done = 1;
    bist_fail = fail;
  endfunction

  // deskew, glitch flags and record forming

  function automatic void state_shift(int id, logic [31:0] word);
    for (int c = 0; c < CHANNELS; c++)
      state_history[id][c] = {state_history[id][c][61:0], word[2 * c], word[2 * c + 1]};
  endfunction

  function automatic void state_start(int id, int s, int first_word);
    for (int c = 0; c < CHANNELS; c++) begin
      state_history[id][c] = '0;
      state_run[id][c] = '0;
    end
    for (int w = first_word - PREFILL_WORDS; w < first_word; w++)
      if (w >= 0)
        state_shift(id, log_data[w]);
    state_previous[id] = '0;
    state_known[id] = '0;
    state_timestamp[id] = '0;
    state_first[id] = 1;
    state_word[id] = first_word;
    state_started[id] = 1;
    state_pending_count[id] = 0;
    state_pending_head[id] = 0;
  endfunction

  // one instant of one channel: returns {glitch, change}
  function automatic logic [1:0] state_instant(int id, int s, int c, logic value);
    logic glitch;
    logic change;
    change = value != state_previous[id][c];
    glitch = 0;
    if (change) begin
      glitch = state_known[id][c] && state_run[id][c] < slot_period[s];
      state_run[id][c] = 16'd1;
      state_known[id][c] = 1;
    end else if (state_run[id][c] != 16'hFFFF) begin
      state_run[id][c] = state_run[id][c] + 16'd1;
    end
    state_previous[id][c] = value;
    return {glitch, change};
  endfunction

  // one popped word: returns the number of records it gives, which are left
  // in step_first and step_second
  function automatic int state_step(int id, int s);
    logic [63:0] first;
    logic [63:0] second;
    logic [1:0] flags;
    logic [15:0] early;
    logic [15:0] late;
    logic [15:0] change_early;
    logic [15:0] change_late;
    logic [15:0] glitch_early;
    logic [15:0] glitch_late;
    int count;
    state_shift(id, log_data[state_word[id]]);
    state_word[id]++;
    for (int c = 0; c < CHANNELS; c++) begin
      late[c] = state_history[id][c][slot_delay[s][c]];
      early[c] = state_history[id][c][slot_delay[s][c] + 1];
    end
    change_early = '0;
    glitch_early = '0;
    if (state_first[id]) begin
      state_previous[id] = early;
      for (int c = 0; c < CHANNELS; c++)
        state_run[id][c] = 16'd1;
      state_known[id] = '0;
      state_first[id] = 0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        flags = state_instant(id, s, c, early[c]);
        glitch_early[c] = flags[1];
        change_early[c] = flags[0];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      flags = state_instant(id, s, c, late[c]);
      glitch_late[c] = flags[1];
      change_late[c] = flags[0];
    end
    count = 0;
    first = '0;
    second = '0;
    if (change_early != 0) begin
      first = make_record(early, glitch_early, state_timestamp[id]);
      count = 1;
    end
    if (change_late != 0) begin
      if (count == 0)
        first = make_record(late, glitch_late, state_timestamp[id] + 32'd1);
      else
        second = make_record(late, glitch_late, state_timestamp[id] + 32'd1);
      count++;
    end
    state_timestamp[id] = state_timestamp[id] + 32'd2;
    step_first = first;
    step_second = second;
    return count;
  endfunction

  // slots

  function automatic int candidate_id(int s, int k);
    return SLOTS + s * CANDIDATES + k;
  endfunction

  function automatic void slot_store(int s, logic [63:0] record, int word);
    if (slot_record_count[s] >= MAX_RECORDS) begin
      slot_overflow = 1;
      return;
    end
    slot_record[s][slot_record_count[s]] = record;
    slot_record_word[s][slot_record_count[s]] = word;
    slot_record_count[s]++;
  endfunction

  function automatic void slot_advance(int s);
    int count;
    int word;
    if (slot_mode[s] != SLOT_RESOLVED)
      return;
    while (state_word[s] < log_count && state_word[s] < slot_end_word[s]) begin
      word = state_word[s];
      count = state_step(s, s);
      if (count > 0)
        slot_store(s, step_first, word);
      if (count > 1)
        slot_store(s, step_second, word);
    end
  endfunction

  // A capture starts at one of the words driven around the enable, which the
  // phase of the clocks decides. Every candidate in the window is run until
  // the received records leave one.
  function automatic int slot_open(int enable_word, bit bound);
    int s;
    s = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    slot_mode[s] = SLOT_OPEN;
    slot_window_low[s] = enable_word - WINDOW_BEFORE;
    slot_end_word[s] = 32'h7FFFFFFF;
    slot_period[s] = shadow_period;
    for (int c = 0; c < CHANNELS; c++)
      slot_delay[s][c] = shadow_delay[c];
    slot_bound[s] = bound;
    slot_early_count[s] = 0;
    slot_record_count[s] = 0;
    slot_next[s] = 0;
    slot_drained[s] = 0;
    slot_skipped[s] = 0;
    slot_first_word[s] = -1;
    // a candidate starts once its history is in the log
    for (int k = 0; k < candidate_total; k++) begin
      slot_alive[s][k] = 1;
      state_started[candidate_id(s, k)] = 0;
    end
    return s;
  endfunction

  function automatic void slot_close(int s, int end_word);
    if (end_word < slot_end_word[s])
      slot_end_word[s] = end_word;
  endfunction

  function automatic void retire_all();
    for (int s = 0; s < slot_total; s++)
      if (slot_mode[s] == SLOT_OPEN || slot_mode[s] == SLOT_RESOLVED)
        slot_mode[s] = SLOT_DONE;
    rx_slot = next_slot;
  endfunction

  function automatic bit candidate_match(int id, int s, logic [63:0] record);
    logic [63:0] pending;
    int count;
    if (!state_started[id]) begin
      if (log_count < slot_window_low[s] + (id - SLOTS - s * CANDIDATES))
        return 0;
      state_start(id, s, slot_window_low[s] + (id - SLOTS - s * CANDIDATES));
    end
    while (1) begin
      if (state_pending_count[id] == 0) begin
        if (state_word[id] >= log_count || state_word[id] >= slot_end_word[s])
          return 0;
        count = state_step(id, s);
        state_pending[id][0] = step_first;
        state_pending[id][1] = step_second;
        state_pending_count[id] = count;
        state_pending_head[id] = 0;
      end else begin
        pending = state_pending[id][state_pending_head[id]];
        if (record_timestamp(pending) > record_timestamp(record))
          return 0;
        state_pending_head[id]++;
        state_pending_count[id]--;
        if (pending == record)
          return 1;
        if (record_timestamp(pending) == record_timestamp(record))
          return 0;
      end
    end
    return 0;
  endfunction

  // returns the outcome, with match_skipped and match_expected
  function automatic int slot_search(int s, logic [63:0] record, realtime now);
    int index;
    int result;
    int skipped;
    index = slot_next[s];
    skipped = 0;
    match_skipped = 0;
    match_expected = '0;
    while (index < slot_record_count[s] && record_timestamp(slot_record[s][index]) < record_timestamp(record))
      index++;
    if (index >= slot_record_count[s])
      return NOT_FOUND;
    match_expected = slot_record[s][index];
    if (slot_record[s][index] != record)
      return MISMATCH;
    result = MATCH;
    skipped = index - slot_next[s];
    // a record skipped as overrun needs the record 2048 later to exist already
    if (slot_bound[s] && skipped > 0) begin
      if (index - 1 + BUFFER_RECORDS >= slot_record_count[s])
        result = EARLY_SKIP;
      else if (log_time[slot_record_word[s][index - 1 + BUFFER_RECORDS]] >= now)
        result = EARLY_SKIP;
    end
    // a record sent long after the write that overwrites it was read too late
    if (slot_bound[s] && index + BUFFER_RECORDS < slot_record_count[s])
      if (log_time[slot_record_word[s][index + BUFFER_RECORDS]] + LATE_MARGIN_NS < now)
        result = LATE_READ;
    slot_next[s] = index + 1;
    match_skipped = skipped;
    slot_skipped[s] += skipped;
    slot_drained[s]++;
    return result;
  endfunction

  function automatic void slot_resolve(int s, realtime now);
    int chosen;
    int result;
    chosen = -1;
    for (int k = 0; k < candidate_total; k++)
      if (slot_alive[s][k] && chosen < 0)
        chosen = k;
    slot_first_word[s] = slot_window_low[s] + chosen;
    slot_mode[s] = SLOT_RESOLVED;
    state_start(s, s, slot_first_word[s]);
    slot_advance(s);
    for (int i = 0; i < slot_early_count[s]; i++)
      result = slot_search(s, slot_early_rx[s][i], now);
  endfunction

  function automatic int slot_match(int s, logic [63:0] record, realtime now);
    int alive;
    match_skipped = 0;
    match_expected = '0;
    if (slot_mode[s] == SLOT_RESOLVED)
      return slot_search(s, record, now);
    if (slot_mode[s] != SLOT_OPEN)
      return NOT_FOUND;
    alive = 0;
    for (int k = 0; k < candidate_total; k++) begin
      if (slot_alive[s][k]) begin
        if (candidate_match(candidate_id(s, k), s, record))
          alive++;
        else
          slot_alive[s][k] = 0;
      end
    end
    if (alive == 0) begin
      slot_mode[s] = SLOT_DEAD;
      return NOT_FOUND;
    end
    slot_early_rx[s][slot_early_count[s]] = record;
    slot_early_count[s]++;
    if (alive == 1 || slot_early_count[s] >= RESOLVE_RECORDS)
      slot_resolve(s, now);
    match_skipped = 0;
    return MATCH;
  endfunction

  // Records leave in the order written, so a record is looked for in the
  // capture being drained and then in the captures opened after it. Returns
  // the outcome, with match_slot, match_skipped and match_expected.
  function automatic int record_match(logic [63:0] record, realtime now);
    int s;
    int result;
    int first_result;
    logic [63:0] first_expected;
    first_result = NOT_FOUND;
    first_expected = '0;
    match_slot = -1;
    for (int k = 0; k < slot_total; k++) begin
      s = (rx_slot + k) % SLOTS;
      if (slot_mode[s] == SLOT_OPEN || slot_mode[s] == SLOT_RESOLVED) begin
        result = slot_match(s, record, now);
        if (result != MISMATCH && result != NOT_FOUND) begin
          for (int j = 0; j < k; j++)
            if (slot_mode[(rx_slot + j) % SLOTS] != SLOT_FREE)
              slot_mode[(rx_slot + j) % SLOTS] = SLOT_DONE;
          rx_slot = s;
          match_slot = s;
          return result;
        end
        if (first_result == NOT_FOUND && result == MISMATCH) begin
          first_result = MISMATCH;
          first_expected = match_expected;
        end
      end
    end
    match_skipped = 0;
    match_expected = first_expected;
    return first_result;
  endfunction

  // records that the slot's capture forms from the words driven before word w
  function automatic int slot_count_before(int s, int w);
    int low;
    int high;
    int middle;
    low = 0;
    high = slot_record_count[s];
    while (low < high) begin
      middle = (low + high) / 2;
      if (slot_record_word[s][middle] < w)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // whether a record of the slot's capture was ever received
  function automatic bit slot_seen(int s);
    return slot_first_word[s] >= 0;
  endfunction

endmodule
