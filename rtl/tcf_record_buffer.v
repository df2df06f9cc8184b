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

  // bank input register, macro access, read register
  localparam READ_LATENCY = 3;

  // fill_level keeps the count, so the pointers carry no wrap bit
  reg [10:0] write_pointer;
  reg [10:0] read_pointer;
  reg [11:0] fill_level;
  reg [31:0] overrun_total;
  reg [31:0] record_total;

  // write and overwrite decision
  wire accept;
  wire write0;
  wire write1;
  wire level_full;
  wire level_one_short;
  wire level_empty;
  wire drop_one;
  wire drop_two;
  wire overwrite;

  assign accept = ~bist_busy & ~clear;
  assign write0 = rec0_valid & accept;
  assign write1 = rec1_valid & accept;

  assign level_full = fill_level[11];
  assign level_one_short = ~fill_level[11] & (&fill_level[10:0]);
  assign level_empty = ~|fill_level;

  assign drop_two = level_full & write1;
  assign drop_one = (level_full & write0 & ~write1) | (level_one_short & write1);
  assign overwrite = drop_one | drop_two;

  // drain read decision
  // the oldest record lies fill_level records behind the write pointer, so it
  // shares a bank with the first write of the cycle when fill_level is a
  // multiple of 8 and with the second when it is 7 modulo 8. after an
  // overwrite it is always clear of both writes.
  wire oldest_on_write0;
  wire oldest_on_write1;
  wire bank_taken;

  assign oldest_on_write0 = (fill_level[2:0] == 3'd0) & ~level_full;
  assign oldest_on_write1 = (fill_level[2:0] == 3'd7) & ~level_one_short;
  assign bank_taken = (write0 & oldest_on_write0) | (write1 & oldest_on_write1);

  assign read_issue = drain_ready & accept & ~level_empty & ~bank_taken;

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

  // next state
  reg [10:0] write_pointer_next;
  reg [10:0] read_pointer_next;
  reg [11:0] fill_next;
  reg [31:0] overrun_next;
  reg [31:0] record_next;

  always @(*) begin
    write_pointer_next = write_pointer;
    if (write1) begin
      write_pointer_next = write_pointer_plus2;
    end else if (write0) begin
      write_pointer_next = write_pointer_plus1;
    end
  end

  always @(*) begin
    case ({drop_two, drop_one, read_issue})
      3'b001: read_pointer_next = read_pointer_plus1;
      3'b010: read_pointer_next = read_pointer_plus1;
      3'b011: read_pointer_next = read_pointer_plus2;
      3'b100: read_pointer_next = read_pointer_plus2;
      3'b101: read_pointer_next = read_pointer_plus3;
      default: read_pointer_next = read_pointer;
    endcase
    if (clear) begin
      read_pointer_next = write_pointer;
    end
  end

  always @(*) begin
    case ({write1, write0, read_issue})
      3'b001: fill_next = fill_minus1;
      3'b010: fill_next = fill_plus1;
      3'b110: fill_next = fill_plus2;
      3'b111: fill_next = fill_plus1;
      default: fill_next = fill_level;
    endcase
    if (overwrite) begin
      fill_next = read_issue ? 12'd2047 : 12'd2048;
    end
    if (clear) begin
      fill_next = 12'd0;
    end
  end

  always @(*) begin
    overrun_next = overrun_total;
    if (drop_two) begin
      overrun_next = overrun_plus2;
    end else if (drop_one) begin
      overrun_next = overrun_plus1;
    end
    if (clear) begin
      overrun_next = 32'd0;
    end
  end

  always @(*) begin
    record_next = record_total;
    if (write1) begin
      record_next = record_plus2;
    end else if (write0) begin
      record_next = record_plus1;
    end
    if (clear) begin
      record_next = 32'd0;
    end
  end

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

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      fill_level <= 12'd0;
      overrun_total <= 32'd0;
      record_total <= 32'd0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      fill_level <= fill_next;
      overrun_total <= overrun_next;
      record_total <= record_next;
    end
  end

  // bank steering
  wire [10:0] oldest;
  wire [7:0]  write_bank;
  wire [7:0]  read_bank;
  wire [7:0]  write0_row;
  wire [7:0]  write1_row;
  wire [7:0]  read_row;

  assign oldest = drop_two ? read_pointer_plus2 : (drop_one ? read_pointer_plus1 : read_pointer);
  assign write_bank = 8'd1 << write_pointer[2:0];
  assign read_bank = 8'd1 << oldest[2:0];
  assign write0_row = write_pointer[10:3];
  assign write1_row = write_pointer_plus1[10:3];
  assign read_row = oldest[10:3];

  // banks with their input and read registers
  wire [7:0] read_done;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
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

      assign write0_here = write0 & write_bank[bank];
      assign write1_here = write1 & write_bank[(bank + 7) % 8];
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
        end else if (write0_here) begin
          bank_addr <= write0_row;
        end else if (write1_here) begin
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
        end else if (write0_here) begin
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

  // read data select and valid
  reg [7:0]              read_select;
  reg [READ_LATENCY-1:0] read_stage;
  reg [63:0]             read_word;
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

  always @(*) begin
    read_word = 64'd0;
    for (index = 0; index < 8; index = index + 1) begin
      read_word = read_word | (bist_dout[index*64 +: 64] & {64{read_select[index]}});
    end
  end

  assign read_valid = read_stage[READ_LATENCY-1];
  assign read_data = read_word;

  assign fill = fill_level;
  assign empty = level_empty;
  assign full = level_full;
  assign overrun_count = overrun_total;
  assign record_count = record_total;

endmodule
