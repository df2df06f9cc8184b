module tcf_mbist (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              start,
  output             busy,
  output             done,
  output     [7:0]   fail,
  output             bist_busy_req,
  output             bist_en,
  output             bist_men,
  output             bist_wen,
  output             bist_ren,
  output     [7:0]   bist_addr,
  output     [63:0]  bist_din,
  input  [8*64-1:0]  bist_dout,
  output             clear
);

  localparam IDLE = 3'd0;
  localparam ENTER_FIRST = 3'd1;
  localparam ENTER_SECOND = 3'd2;
  localparam ARM = 3'd3;
  localparam MARCH = 3'd4;
  localparam DISARM = 3'd5;
  localparam LEAVE = 3'd6;
  localparam FLUSH = 3'd7;

  // March C- elements, all ascending except 3 and 4:
  // 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1, 4 r1 w0, 5 r0
  localparam LAST_ELEMENT = 3'd5;

  reg [2:0] state;
  reg [2:0] element;
  reg       phase;
  reg [7:0] address;
  reg       done_flag;
  reg [7:0] fail_flag;
  reg       port_en;
  reg       port_men;
  reg       port_wen;
  reg       port_ren;
  reg [7:0] port_address;
  reg [2:0] compare_stage;
  reg [1:0] expect_stage;
  reg [7:0] bank_mismatch;
  reg       busy_flag;
  reg       clear_flag;
  reg       pattern;

  // every register holds while the test is idle
  wire active;
  wire bist_clk;

  assign active = busy_flag | start;

  tcf_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .scan_en(scan_en),
    .gclk(bist_clk)
  );

  // march sequencing
  wire       descending;
  wire       paired;
  wire       last_address;
  wire       step_done;
  wire       next_descending;
  wire [7:0] address_up;
  wire [7:0] address_down;
  wire [7:0] address_step;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign step_done = ~paired | phase;
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // both steps are taken from the register and chosen after, so that
  // synthesis does not make one adder with the direction at its carry input
  assign address_up = address + 8'd1;
  assign address_down = address - 8'd1;
  assign address_step = ({8{~descending}} & address_up) | ({8{descending}} & address_down);

  reg [2:0] state_next;
  reg [2:0] element_next;
  reg       phase_next;
  reg [7:0] address_next;

  always @(*) begin
    state_next = state;
    element_next = element;
    phase_next = phase;
    address_next = address;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ENTER_FIRST;
        end
      end
      ENTER_FIRST: begin
        state_next = ENTER_SECOND;
      end
      ENTER_SECOND: begin
        state_next = ARM;
      end
      ARM: begin
        state_next = MARCH;
        element_next = 3'd0;
        phase_next = 1'b0;
        address_next = 8'd0;
      end
      MARCH: begin
        if (!step_done) begin
          phase_next = 1'b1;
        end else begin
          phase_next = 1'b0;
          if (!last_address) begin
            address_next = address_step;
          end else if (element == LAST_ELEMENT) begin
            state_next = DISARM;
          end else begin
            element_next = element + 3'd1;
            address_next = {8{next_descending}};
          end
        end
      end
      DISARM: begin
        state_next = LEAVE;
      end
      LEAVE: begin
        state_next = FLUSH;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // port controls, busy and clear come straight from registers, because
  // the record buffer decides its bank accesses from them across the band.
  // pattern gives the 512 data pins of the banks their own register, which
  // keeps their buffer tree off the sequencing. it is low outside the march,
  // so synthesis does not merge it with element[0].
  wire march_next;
  wire read_next;

  assign march_next = state_next == MARCH;
  assign read_next = march_next & ~phase_next & (element_next != 3'd0);

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
      busy_flag <= 1'b0;
      clear_flag <= 1'b0;
      pattern <= 1'b0;
      port_en <= 1'b0;
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      port_address <= 8'd0;
    end else begin
      state <= state_next;
      element <= element_next;
      phase <= phase_next;
      address <= address_next;
      busy_flag <= state_next != IDLE;
      clear_flag <= state_next == FLUSH;
      pattern <= march_next & element_next[0];
      port_en <= (state_next == ARM) | march_next | (state_next == DISARM);
      port_men <= march_next;
      port_wen <= march_next & ~read_next;
      port_ren <= read_next;
      // the banks take the address from a register of their own, so that
      // the hold delay at their pins stays out of the march loop
      if (march_next) begin
        port_address <= address_next;
      end
    end
  end

  // compare on the registered A_DOUT, two cycles after the read
  // odd elements write ones and even elements zeros, and every read expects
  // the opposite of its element's write value, so element[0] sets both.
  // each bank's compare ends in a register of its own, which the placer
  // keeps in the channel beside the bank's read register, and the fail flags
  // take it a cycle later: no path runs from the controller through a 64-bit
  // reduction and back (run r15 c: -0.206 ns from expect_stage[1] to
  // fail_flag[7]), and one wire a bank still crosses to the controller. The
  // last compare lands while busy is high, in the cycle that sets done, so
  // fail and done change together as before.
  wire [7:0] mismatch;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_compare
      wire [63:0] word;

      assign word = bist_dout[bank*64 +: 64];
      assign mismatch[bank] = expect_stage[1] ? ~&word : |word;
    end
  endgenerate

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 3'b000;
      expect_stage <= 2'b00;
      bank_mismatch <= 8'd0;
      fail_flag <= 8'd0;
      done_flag <= 1'b0;
    end else begin
      compare_stage <= {compare_stage[1:0], port_ren};
      expect_stage <= {expect_stage[0], ~element[0]};
      bank_mismatch <= mismatch;
      if (!busy_flag) begin
        fail_flag <= 8'd0;
        done_flag <= 1'b0;
      end else begin
        fail_flag <= fail_flag | (bank_mismatch & {8{compare_stage[2]}});
        done_flag <= state == FLUSH;
      end
    end
  end

  assign busy = busy_flag;
  assign bist_busy_req = busy_flag;
  assign done = done_flag;
  assign fail = fail_flag;
  assign bist_en = port_en;
  assign bist_men = port_men;
  assign bist_wen = port_wen;
  assign bist_ren = port_ren;
  assign bist_addr = port_address;
  assign bist_din = {64{pattern}};
  assign clear = clear_flag;

endmodule
