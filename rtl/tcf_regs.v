module tcf_regs #(
  parameter DESKEW_DEPTH = 32
) (
  input                                    clk,
  input                                    rst_n,
  input                                    scan_en,
  input                                    req_toggle,
  input                                    req_write,
  input      [6:0]                         req_addr,
  input      [15:0]                        req_wdata,
  output reg                               ack_toggle,
  output reg [15:0]                        rdata,
  output reg                               capture_enable,
  output reg                               capture_start,
  output reg [16*$clog2(DESKEW_DEPTH)-1:0] delay_active,
  output reg [15:0]                        period_active,
  output reg                               buffer_clear,
  output reg                               bist_start,
  input                                    sample_link_up,
  input                                    sample_partner_reset,
  input                                    record_link_up,
  input      [11:0]                        fill,
  input                                    empty,
  input                                    full,
  input      [31:0]                        overrun_count,
  input      [31:0]                        record_count,
  input      [15:0]                        dropped_count,
  input                                    bist_busy,
  input                                    bist_done,
  input      [7:0]                         bist_fail
);

  localparam DELAY_BITS = $clog2(DESKEW_DEPTH);
  localparam [31:0] DELAY_LIMIT = DESKEW_DEPTH - 1;
  localparam [15:0] IDENTITY = 16'h7CF1;

  localparam [6:0] ADDR_ID = 7'h00;
  localparam [6:0] ADDR_CTRL = 7'h01;
  localparam [6:0] ADDR_STATUS = 7'h02;
  localparam [6:0] ADDR_FILL = 7'h03;
  localparam [6:0] ADDR_GLITCH_PERIOD = 7'h04;
  localparam [6:0] ADDR_BIST_CTRL = 7'h05;
  localparam [6:0] ADDR_BIST_RESULT = 7'h06;
  localparam [6:0] ADDR_OVERRUN_LO = 7'h08;
  localparam [6:0] ADDR_OVERRUN_HI = 7'h09;
  localparam [6:0] ADDR_RECORDS_LO = 7'h0A;
  localparam [6:0] ADDR_RECORDS_HI = 7'h0B;
  localparam [6:0] ADDR_DROPPED = 7'h0C;

  reg [15:0] period_shadow;
  reg [15:0] overrun_high;
  reg [15:0] records_high;
  reg        bist_refused;
  reg        io_reset_stop;
  reg        partner_reset_seen;
  reg [15:0] read_value;
  reg        request_seen;
  reg        request_write;
  reg [6:0]  request_addr;
  reg [15:0] request_data;

  wire [16*DELAY_BITS-1:0] delay_shadow;
  wire [DELAY_BITS-1:0] delay_written;
  wire [DELAY_BITS-1:0] delay_selected;
  wire [15:0] status;
  wire request_sync;
  wire request_new;
  wire request_clk;
  wire serve;
  wire write_serve;
  wire read_serve;
  wire ctrl_write;
  wire period_write;
  wire deskew_write;
  wire bist_request;
  wire bist_accept;
  wire enable_request;
  wire start;
  wire partner_rise;
  wire io_stop;
  wire bist_pass;
  wire period_clk;
  wire active_clk;
  wire overrun_clk;
  wire records_clk;
  wire read_clk;

  // the request fields are taken into core flops before any decode, so that
  // no clock gate enable depends on a signal of the spi domain
  tcf_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (request_sync)
  );

  assign request_new = request_sync != request_seen;

  tcf_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_new),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk or negedge rst_n)
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= 7'h00;
      request_data <= 16'h0000;
    end else begin
      request_write <= req_write;
      request_addr <= req_addr;
      request_data <= req_wdata;
    end

  // served in the cycle after the capture, acknowledged at its end
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      ack_toggle <= request_seen;
    end

  assign serve = request_seen != ack_toggle;
  assign write_serve = serve && request_write;
  assign read_serve = serve && !request_write;

  // write decode
  assign ctrl_write = write_serve && request_addr == ADDR_CTRL;
  assign period_write = write_serve && request_addr == ADDR_GLITCH_PERIOD;
  assign deskew_write = write_serve && request_addr[6:4] == 3'b001;
  assign bist_request = write_serve && request_addr == ADDR_BIST_CTRL && request_data[0];

  // capture control
  // a sample-side reset that meets an enable request wins, so capture is not
  // started into a flushing fifo and the stop is reported
  assign partner_rise = sample_partner_reset && !partner_reset_seen;
  assign enable_request = ctrl_write && request_data[0] && !capture_enable && !bist_busy;
  assign start = enable_request && !partner_rise;
  assign io_stop = partner_rise && (capture_enable || enable_request);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      partner_reset_seen <= 1'b0;
    else
      partner_reset_seen <= sample_partner_reset;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      capture_enable <= 1'b0;
    else if (partner_rise)
      capture_enable <= 1'b0;
    else if (start)
      capture_enable <= 1'b1;
    else if (ctrl_write && !request_data[0])
      capture_enable <= 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      io_reset_stop <= 1'b0;
    else if (io_stop)
      io_reset_stop <= 1'b1;
    else if (start)
      io_reset_stop <= 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      capture_start <= 1'b0;
      buffer_clear <= 1'b0;
    end else begin
      capture_start <= start;
      buffer_clear <= ctrl_write && request_data[1];
    end

  // bist start qualification
  assign bist_accept = bist_request && !capture_enable && !bist_busy;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept)
        bist_refused <= 1'b0;
      else if (bist_request)
        bist_refused <= 1'b1;
    end

  // glitch period shadow
  tcf_clock_gate u_period_gate (
    .clk     (clk),
    .enable  (period_write),
    .scan_en (scan_en),
    .gclk    (period_clk)
  );

  always @(posedge period_clk or negedge rst_n)
    if (!rst_n)
      period_shadow <= 16'h0000;
    else
      period_shadow <= request_data;

  // deskew delay shadows, clamped to the last history tap
  assign delay_written = ({16'h0000, request_data} > DELAY_LIMIT) ? DELAY_LIMIT[DELAY_BITS-1:0] : request_data[DELAY_BITS-1:0];

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_delay
      wire delay_clk;
      reg [DELAY_BITS-1:0] delay;

      tcf_clock_gate u_gate (
        .clk     (clk),
        .enable  (deskew_write && request_addr[3:0] == channel),
        .scan_en (scan_en),
        .gclk    (delay_clk)
      );

      always @(posedge delay_clk or negedge rst_n)
        if (!rst_n)
          delay <= {DELAY_BITS{1'b0}};
        else
          delay <= delay_written;

      assign delay_shadow[channel*DELAY_BITS +: DELAY_BITS] = delay;
    end
  endgenerate

  // active copies, loaded only when capture starts
  tcf_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always @(posedge active_clk or negedge rst_n)
    if (!rst_n) begin
      delay_active <= {16*DELAY_BITS{1'b0}};
      period_active <= 16'h0000;
    end else begin
      delay_active <= delay_shadow;
      period_active <= period_shadow;
    end

  // counter holding registers
  // the low half goes to rdata in the same cycle, so only the high half is held
  tcf_clock_gate u_overrun_gate (
    .clk     (clk),
    .enable  (read_serve && request_addr == ADDR_OVERRUN_LO),
    .scan_en (scan_en),
    .gclk    (overrun_clk)
  );

  always @(posedge overrun_clk or negedge rst_n)
    if (!rst_n)
      overrun_high <= 16'h0000;
    else
      overrun_high <= overrun_count[31:16];

  tcf_clock_gate u_records_gate (
    .clk     (clk),
    .enable  (read_serve && request_addr == ADDR_RECORDS_LO),
    .scan_en (scan_en),
    .gclk    (records_clk)
  );

  always @(posedge records_clk or negedge rst_n)
    if (!rst_n)
      records_high <= 16'h0000;
    else
      records_high <= record_count[31:16];

  // read mux
  assign bist_pass = bist_done && bist_fail == 8'h00;
  assign status = {6'b000000, record_link_up, sample_link_up, io_reset_stop, bist_refused, bist_pass, bist_done, bist_busy, full, empty, capture_enable};
  assign delay_selected = delay_shadow[request_addr[3:0]*DELAY_BITS +: DELAY_BITS];

  always @(*) begin
    read_value = 16'h0000;
    case (request_addr)
      ADDR_ID:
        read_value = IDENTITY;
      ADDR_CTRL:
        read_value[0] = capture_enable;
      ADDR_STATUS:
        read_value = status;
      ADDR_FILL:
        read_value[11:0] = fill;
      ADDR_GLITCH_PERIOD:
        read_value = period_shadow;
      ADDR_BIST_RESULT:
        read_value[7:0] = bist_fail;
      ADDR_OVERRUN_LO:
        read_value = overrun_count[15:0];
      ADDR_OVERRUN_HI:
        read_value = overrun_high;
      ADDR_RECORDS_LO:
        read_value = record_count[15:0];
      ADDR_RECORDS_HI:
        read_value = records_high;
      ADDR_DROPPED:
        read_value = dropped_count;
      default:
        if (request_addr[6:4] == 3'b001)
          read_value[DELAY_BITS-1:0] = delay_selected;
    endcase
  end

  tcf_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_serve),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk or negedge rst_n)
    if (!rst_n)
      rdata <= 16'h0000;
    else
      rdata <= read_value;

endmodule
