// The only change of mutant 107 is one more write into bank 4, in a cycle
// that serves a buffer clear or runs BIST while a second record is offered
// for that bank. It goes to the slot after the one that the write pointer
// names. Every other register of the mutant equals the original's, or is an
// address or data register of bank 4 that the next access loads again. The
// mutant therefore differs at the unit's ports only if the original reads
// that row of bank 4, through either port, before writing it again, and this
// proves for any chosen row that it never does. The clock gates are open
// (clock_gate_open.v): no signal that the proof reads depends on whether a
// gated register holds or takes its input, because the pointer logic holds
// its values when its gate is closed, the BIST controller's outputs are 0
// while it idles, and bank 4's address register is read only with an access.
module record_buffer_dead_slot (
  input        core_clk,
  input        rst_n,
  input        rec0_valid,
  input [63:0] rec0_data,
  input        rec1_valid,
  input [63:0] rec1_data,
  input        buffer_clear,
  input        drain_ready,
  input        bist_start,
  input [7:0]  row_choice
);

  // scan_en is low in operation
  wire scan_en = 1'b0;

  wire core_rst_n;

  tcf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_en(scan_en),
    .rst_n_out(core_rst_n)
  );

  wire         bist_busy;
  wire         bist_done;
  wire [7:0]   bist_fail;
  wire         bist_busy_req;
  wire         bist_en;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [7:0]   bist_addr;
  wire [63:0]  bist_din;
  wire [511:0] bist_dout;
  wire         mbist_clear;
  wire         read_issue;
  wire         read_valid;
  wire [63:0]  read_data;
  wire [11:0]  fill;
  wire         empty;
  wire         full;
  wire [31:0]  overrun_count;
  wire [31:0]  record_count;
  wire         clear = buffer_clear | mbist_clear;

  tcf_record_buffer u_record_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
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
    .clk(core_clk),
    .rst_n(core_rst_n),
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
    .clear(mbist_clear)
  );

  // tcf_compressor offers a second record only beside a first one
  always @(*)
    assume (!rec1_valid || rec0_valid);

  // the row watched, chosen freely in the first step
  reg       started;
  reg [7:0] row;

  always @(posedge core_clk) begin
    started <= 1'b1;
    if (!started)
      row <= row_choice;
  end

  // the mutant's extra bank 4 input registers, and its macro write one
  // cycle later unless the macro is on its BIST pins
  wire extra = u_record_buffer.g_bank[4].offer1_here & ~u_record_buffer.accept;
  reg       extra_registered;
  reg [7:0] extra_row;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      extra_registered <= 1'b0;
      extra_row <= 8'd0;
    end else begin
      extra_registered <= extra;
      extra_row <= u_record_buffer.write1_row;
    end
  end

  wire functional = ~bist_en;
  wire bank_men = u_record_buffer.g_bank[4].bank_men;
  wire bank_wen = u_record_buffer.g_bank[4].bank_wen;
  wire bank_ren = u_record_buffer.g_bank[4].bank_ren;
  wire [7:0] bank_addr = u_record_buffer.g_bank[4].bank_addr;
  wire extra_write = extra_registered & functional & (extra_row == row);
  wire row_written = functional ? (bank_men & bank_wen & (bank_addr == row))
                                : (bist_men & bist_wen & (bist_addr == row));
  wire row_read = functional ? (bank_men & bank_ren & (bank_addr == row))
                             : (bist_men & bist_ren & (bist_addr == row));

  // the original takes no access of bank 4 in the cycle of the extra write
  reg dead;

  always @(posedge core_clk) begin
    if (!started)
      dead <= 1'b0;
    else if (extra_write)
      dead <= 1'b1;
    else if (row_written)
      dead <= 1'b0;
  end

  always @(*) begin
    if (started && extra_registered && functional)
      assert (!bank_men);
    if (started && dead)
      assert (!row_read);
  end

  // facts that make the proof inductive
  wire [10:0] write_pointer = u_record_buffer.write_pointer;
  wire [10:0] read_pointer = u_record_buffer.read_pointer;
  wire [11:0] fill_level = u_record_buffer.fill_level;
  wire [10:0] slot = {row, 3'd4};
  wire [10:0] slot_ahead = slot - write_pointer;
  wire [11:0] room = 12'd2048 - fill_level;
  wire        outside = {1'b0, slot_ahead} < room;
  wire        write_registered = functional & bank_men & bank_wen & (bank_addr == row);
  wire [2:0]  state = u_mbist.state;
  wire        march = state == 3'd4;
  wire        march_ahead = march & (u_mbist.element == 3'd0) & (u_mbist.port_address <= row);
  wire        before_march = (state == 3'd1) | (state == 3'd2) | (state == 3'd3);
  wire        after_march = (state == 3'd6) | (state == 3'd7);

  always @(*) begin
    if (started) begin
      assert (fill_level <= 12'd2048);
      assert (write_pointer == read_pointer + fill_level[10:0]);
      assert (u_record_buffer.level_full == (fill_level == 12'd2048));
      assert (u_record_buffer.level_one_short == (fill_level == 12'd2047));
      assert (u_record_buffer.level_used == (fill_level != 12'd0));
      assert (u_record_buffer.oldest_on_write0 == ((fill_level[2:0] == 3'd0) & (|fill_level[10:3])));
      assert (u_record_buffer.oldest_on_write1 == ((fill_level[2:0] == 3'd7) & ~(&fill_level[10:3])));
      assert (bist_en == ((state == 3'd3) | march | (state == 3'd5)));
      assert (bist_busy_req == (state != 3'd0));
      assert (mbist_clear == (state == 3'd7));
      assert (bist_men == march);
      assert (bist_ren == (march & ~u_mbist.phase & (u_mbist.element != 3'd0)));
      assert (bist_wen == (march & ~bist_ren));
      assert (!bank_wen || bank_men);
      assert (!bank_ren || bank_men);
      if (march) begin
        assert (u_mbist.port_address == u_mbist.address);
        assert (u_mbist.element <= 3'd5);
        if (u_mbist.element == 3'd0)
          assert (!u_mbist.phase);
      end
      if (extra_registered)
        assert (extra_row == write_pointer[10:3] && write_pointer[2:0] == 3'd3 && !bank_men);
      if (extra_registered && !bist_busy_req)
        assert (fill_level == 12'd0);
      if (extra_registered && functional && bist_busy_req)
        assert (before_march | after_march);
      if (dead)
        assert (bist_busy_req ? (before_march | march_ahead | after_march) : (outside | write_registered));
    end
  end

endmodule
