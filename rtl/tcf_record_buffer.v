module tcf_record_buffer (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              rec0_valid,
  input      [63:0]  rec0_data,
  input              rec1_valid,
  input      [63:0]  rec1_data,
  input              clear,
  input              drain_ready,
  output             read_issue,
  output             read_valid,
  output     [63:0]  read_data,
  input              bist_busy,
  input              bist_en,
  input              bist_men,
  input              bist_wen,
  input              bist_ren,
  input      [7:0]   bist_addr,
  input      [63:0]  bist_din,
  output [8*64-1:0]  bist_dout,
  output     [11:0]  fill,
  output             empty,
  output             full,
  output     [31:0]  overrun_count,
  output     [31:0]  record_count
);

  // bank input register, macro access, read register, group register, read
  // data register
  localparam READ_LATENCY = 5;

  // fill_level keeps the count, so the pointers carry no wrap bit
  reg [10:0] write_pointer;
  reg [10:0] read_pointer;
  reg [11:0] fill_level;
  reg [31:0] overrun_total;
  reg [31:0] record_total;

  // fill conditions are registered beside fill_level, so that every input of
  // the decision below is a flop output. the decision reaches the bank input
  // registers of eight macros spread along the band and must stay shallow.
  reg level_full;
  reg level_one_short;
  reg level_used;
  reg oldest_on_write0;
  reg oldest_on_write1;

  // write and overwrite decision
  wire accept;
  wire write0;
  wire write1;
  wire offer_drop_one;
  wire offer_drop_two;
  wire offer_overwrite;
  wire drop_one;
  wire drop_two;
  wire overwrite;

  assign accept = ~bist_busy & ~clear;
  assign write0 = rec0_valid & accept;
  assign write1 = rec1_valid & accept;

  // overwrite if the records offered are accepted
  assign offer_drop_two = level_full & rec1_valid;
  assign offer_drop_one = (level_full & rec0_valid & ~rec1_valid) | (level_one_short & rec1_valid);
  assign offer_overwrite = offer_drop_one | offer_drop_two;

  assign drop_two = offer_drop_two & accept;
  assign drop_one = offer_drop_one & accept;
  assign overwrite = drop_one | drop_two;

  // drain read decision
  // the oldest record lies fill_level records behind the write pointer, so it
  // shares a bank with the first write of the cycle when fill_level is a
  // multiple of 8 and with the second when it is 7 modulo 8. after an
  // overwrite it is always clear of both writes.
  wire bank_taken;

  assign bank_taken = (rec0_valid & oldest_on_write0) | (rec1_valid & oldest_on_write1);

  assign read_issue = drain_ready & accept & level_used & ~bank_taken;

  // candidate values, computed from the registers alone
  wire [10:0] write_pointer_plus1;
  wire [10:0] write_pointer_plus2;
  wire [10:0] read_pointer_plus1;
  wire [10:0] read_pointer_plus2;
  wire [10:0] read_pointer_plus3;
  wire [11:0] fill_minus1;
  wire [11:0] fill_plus1;
  wire [11:0] fill_plus2;
  wire [31:0] overrun_plus1;
  wire [31:0] overrun_plus2;
  wire [31:0] record_plus1;
  wire [31:0] record_plus2;

  assign write_pointer_plus1 = write_pointer + 11'd1;
  assign write_pointer_plus2 = write_pointer + 11'd2;
  assign read_pointer_plus1 = read_pointer + 11'd1;
  assign read_pointer_plus2 = read_pointer + 11'd2;
  assign read_pointer_plus3 = read_pointer + 11'd3;
  assign fill_minus1 = fill_level - 12'd1;
  assign fill_plus1 = fill_level + 12'd1;
  assign fill_plus2 = fill_level + 12'd2;
  assign overrun_plus1 = overrun_total + 32'd1;
  assign overrun_plus2 = overrun_total + 32'd2;
  assign record_plus1 = record_total + 32'd1;
  assign record_plus2 = record_total + 32'd2;

  // next state as and-or terms over one-hot selects. synthesis folds
  // candidate adders behind a multiplexer into one adder with a chosen
  // operand, which would put the decision at the start of a carry chain.
  wire write_keep;
  wire write_one;
  wire write_two;
  wire read_keep;
  wire read_one;
  wire read_two;
  wire read_three;
  wire fill_keep;
  wire fill_down;
  wire fill_up_one;
  wire fill_up_two;
  wire fill_short;
  wire fill_whole;
  wire overrun_keep;
  wire record_keep;

  assign write_keep = ~write0 & ~write1;
  assign write_one = write0 & ~write1;
  assign write_two = write1;

  assign read_keep = ~clear & ~drop_two & ~drop_one & ~read_issue;
  assign read_one = ~drop_two & (drop_one ^ read_issue);
  assign read_two = (drop_one & read_issue) | (drop_two & ~read_issue);
  assign read_three = drop_two & read_issue;

  assign fill_keep = ~clear & ~overwrite & ((~write0 & ~read_issue) | (write_one & read_issue));
  assign fill_down = ~overwrite & ~write0 & read_issue;
  assign fill_up_one = ~overwrite & ((write_one & ~read_issue) | (write_two & read_issue));
  assign fill_up_two = ~overwrite & write_two & ~read_issue;
  assign fill_short = overwrite & read_issue;
  assign fill_whole = overwrite & ~read_issue;

  assign overrun_keep = ~clear & ~overwrite;
  assign record_keep = ~clear & write_keep;

  wire [10:0] write_pointer_next;
  wire [10:0] read_pointer_next;
  wire [11:0] fill_next;
  wire [31:0] overrun_next;
  wire [31:0] record_next;

  assign write_pointer_next = ({11{write_keep}} & write_pointer)
                            | ({11{write_one}} & write_pointer_plus1)
                            | ({11{write_two}} & write_pointer_plus2);

  assign read_pointer_next = ({11{read_keep}} & read_pointer)
                           | ({11{read_one}} & read_pointer_plus1)
                           | ({11{read_two}} & read_pointer_plus2)
                           | ({11{read_three}} & read_pointer_plus3)
                           | ({11{clear}} & write_pointer);

  assign fill_next = ({12{fill_keep}} & fill_level)
                   | ({12{fill_down}} & fill_minus1)
                   | ({12{fill_up_one}} & fill_plus1)
                   | ({12{fill_up_two}} & fill_plus2)
                   | ({12{fill_short}} & 12'd2047)
                   | ({12{fill_whole}} & 12'd2048);

  assign overrun_next = ({32{overrun_keep}} & overrun_total)
                      | ({32{drop_one}} & overrun_plus1)
                      | ({32{drop_two}} & overrun_plus2);

  assign record_next = ({32{record_keep}} & record_total)
                     | ({32{write_one}} & record_plus1)
                     | ({32{write_two}} & record_plus2);

  // fill flags {full, one short, used, oldest on write0, oldest on write1}
  // of every candidate, selected like fill_next
  function [4:0] fill_flags;
    input [11:0] level;
    begin
      fill_flags[4] = level[11];
      fill_flags[3] = ~level[11] & (&level[10:0]);
      fill_flags[2] = |level;
      fill_flags[1] = (level[2:0] == 3'd0) & (|level[10:3]);
      fill_flags[0] = (level[2:0] == 3'd7) & ~(&level[10:3]);
    end
  endfunction

  wire [4:0] flags;
  wire [4:0] flags_next;

  assign flags = {level_full, level_one_short, level_used, oldest_on_write0, oldest_on_write1};

  assign flags_next = ({5{fill_keep}} & flags)
                    | ({5{fill_down}} & fill_flags(fill_minus1))
                    | ({5{fill_up_one}} & fill_flags(fill_plus1))
                    | ({5{fill_up_two}} & fill_flags(fill_plus2))
                    | ({5{fill_short}} & 5'b01100)
                    | ({5{fill_whole}} & 5'b10100);

  // pointers and counters
  wire pointer_enable;
  wire pointer_clk;

  assign pointer_enable = write0 | read_issue | clear;

  tcf_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  // oldest_on_write0 is low for an empty buffer too, which is never read,
  // so every flag resets to 0
  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      fill_level <= 12'd0;
      overrun_total <= 32'd0;
      record_total <= 32'd0;
      level_full <= 1'b0;
      level_one_short <= 1'b0;
      level_used <= 1'b0;
      oldest_on_write0 <= 1'b0;
      oldest_on_write1 <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      fill_level <= fill_next;
      overrun_total <= overrun_next;
      record_total <= record_next;
      level_full <= flags_next[4];
      level_one_short <= flags_next[3];
      level_used <= flags_next[2];
      oldest_on_write0 <= flags_next[1];
      oldest_on_write1 <= flags_next[0];
    end
  end

  // bank steering
  wire [7:0] write_bank;
  wire [7:0] oldest_bank;
  wire [7:0] read_bank;
  wire [7:0] write_row_up;
  wire [7:0] read_row_up;
  wire       read_row_carry;
  wire [7:0] write0_row;
  wire [7:0] write1_row;
  wire [7:0] read_row;

  assign write_bank = 8'd1 << write_pointer[2:0];
  assign oldest_bank = 8'd1 << read_pointer[2:0];
  assign write_row_up = write_pointer[10:3] + 8'd1;
  assign read_row_up = read_pointer[10:3] + 8'd1;
  assign write0_row = write_pointer[10:3];
  assign write1_row = (write_pointer[2:0] == 3'd7) ? write_row_up : write_pointer[10:3];

  // the oldest record after this cycle's overwrite. the steering and the
  // address and data multiplexers use the records offered, not accepted,
  // since no bank is accessed in a cycle that refuses them. that keeps
  // bist_busy, clear and drain_ready off these paths.
  assign read_bank = ({8{~offer_overwrite}} & oldest_bank)
                   | ({8{offer_drop_one}} & {oldest_bank[6:0], oldest_bank[7]})
                   | ({8{offer_drop_two}} & {oldest_bank[5:0], oldest_bank[7:6]});

  assign read_row_carry = (offer_drop_one & (read_pointer[2:0] == 3'd7))
                        | (offer_drop_two & (read_pointer[2:0] >= 3'd6));
  assign read_row = read_row_carry ? read_row_up : read_pointer[10:3];

  // banks with their input and read registers
  wire [7:0] read_done;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire        offer0_here;
      wire        offer1_here;
      wire        write0_here;
      wire        write1_here;
      wire        read_here;
      wire        write_here;
      wire        access_here;
      wire        macro_read;
      wire        address_clk;
      wire        data_clk;
      wire        read_clk;
      wire [63:0] bank_dout;
      reg         bank_men;
      reg         bank_wen;
      reg         bank_ren;
      reg  [7:0]  bank_addr;
      reg  [63:0] bank_din;
      reg         bank_read_done;
      reg  [63:0] read_register;

      assign offer0_here = rec0_valid & write_bank[bank];
      assign offer1_here = rec1_valid & write_bank[(bank + 7) % 8];
      assign write0_here = offer0_here & accept;
      assign write1_here = offer1_here & accept;
      assign read_here = read_issue & read_bank[bank];
      assign write_here = write0_here | write1_here;
      assign access_here = write_here | read_here;

      // the macro needs about 1 ns of hold on its inputs, which the flow
      // meets with delay cells after these registers
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_men <= 1'b0;
          bank_wen <= 1'b0;
          bank_ren <= 1'b0;
        end else begin
          bank_men <= access_here;
          bank_wen <= write_here;
          bank_ren <= read_here;
        end
      end

      tcf_clock_gate u_address_gate (
        .clk(clk),
        .enable(access_here),
        .scan_en(scan_en),
        .gclk(address_clk)
      );

      always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_addr <= 8'd0;
        end else if (offer0_here) begin
          bank_addr <= write0_row;
        end else if (offer1_here) begin
          bank_addr <= write1_row;
        end else begin
          bank_addr <= read_row;
        end
      end

      tcf_clock_gate u_data_gate (
        .clk(clk),
        .enable(write_here),
        .scan_en(scan_en),
        .gclk(data_clk)
      );

      always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_din <= 64'd0;
        end else if (write_bank[bank]) begin
          bank_din <= rec0_data;
        end else begin
          bank_din <= rec1_data;
        end
      end

      tcf_sram u_bank (
        .clk(clk),
        .men(bank_men),
        .wen(bank_wen),
        .ren(bank_ren),
        .addr(bank_addr),
        .din(bank_din),
        .dout(bank_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din)
      );

      // same port selection as inside the macro
      assign macro_read = bist_en ? (bist_men & bist_ren) : (bank_men & bank_ren);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_read_done <= 1'b0;
        end else begin
          bank_read_done <= macro_read;
        end
      end

      // A_DOUT settles 5.3 ns after the clock at the slow corner, so it goes
      // into this register with no logic in between
      tcf_clock_gate u_read_gate (
        .clk(clk),
        .enable(bank_read_done),
        .scan_en(scan_en),
        .gclk(read_clk)
      );

      always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
          read_register <= 64'd0;
        end else begin
          read_register <= bank_dout;
        end
      end

      assign read_done[bank] = bank_read_done;
      assign bist_dout[bank*64 +: 64] = read_register;
    end
  endgenerate

  // read data select, registered before it leaves for the record fifo
  reg [7:0]              read_select;
  reg [READ_LATENCY-1:0] read_stage;
  reg [63:0]             west_word;
  reg [63:0]             east_word;
  reg [63:0]             west_group;
  reg [63:0]             east_group;
  reg [63:0]             read_record;
  wire                   group_clk;
  wire                   record_clk;
  integer                index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 8'd0;
      read_stage <= {READ_LATENCY{1'b0}};
    end else begin
      read_select <= read_done;
      read_stage <= {read_stage[READ_LATENCY-2:0], read_issue};
    end
  end

  // the banks span 3.1 mm, so each half of the band is selected into a
  // register of its own before the two halves meet
  always @(*) begin
    west_word = 64'd0;
    east_word = 64'd0;
    for (index = 0; index < 4; index = index + 1) begin
      west_word = west_word | (bist_dout[index*64 +: 64] & {64{read_select[index]}});
      east_word = east_word | (bist_dout[(index+4)*64 +: 64] & {64{read_select[index+4]}});
    end
  end

  tcf_clock_gate u_group_gate (
    .clk(clk),
    .enable(read_stage[READ_LATENCY-3]),
    .scan_en(scan_en),
    .gclk(group_clk)
  );

  always @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_group <= 64'd0;
      east_group <= 64'd0;
    end else begin
      west_group <= west_word;
      east_group <= east_word;
    end
  end

  tcf_clock_gate u_record_gate (
    .clk(clk),
    .enable(read_stage[READ_LATENCY-2]),
    .scan_en(scan_en),
    .gclk(record_clk)
  );

  always @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_record <= 64'd0;
    end else begin
      read_record <= west_group | east_group;
    end
  end

  assign read_valid = read_stage[READ_LATENCY-1];
  assign read_data = read_record;

  assign fill = fill_level;
  assign empty = ~level_used;
  assign full = level_full;
  assign overrun_count = overrun_total;
  assign record_count = record_total;

endmodule
