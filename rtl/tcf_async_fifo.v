module tcf_async_fifo #(
  parameter WIDTH = 32,
  parameter ADDR_BITS = 3
) (
  input                  wclk,
  input                  wrst_n,
  input                  w_push,
  input  [WIDTH-1:0]     w_data,
  output                 w_ready,
  output                 w_open,
  output                 w_flush,
  output [ADDR_BITS:0]   w_count,
  input                  rclk,
  input                  rrst_n,
  output                 r_valid,
  output [WIDTH-1:0]     r_data,
  input                  r_pop,
  output                 r_open,
  output                 r_flush,
  input                  scan_en
);

  localparam DEPTH = 1 << ADDR_BITS;

  function [ADDR_BITS:0] gray_to_binary;
    input [ADDR_BITS:0] gray;
    integer position;
    begin
      for (position = 0; position <= ADDR_BITS; position = position + 1) begin
        gray_to_binary[position] = ^(gray >> position);
      end
    end
  endfunction

  function [ADDR_BITS:0] binary_to_gray;
    input [ADDR_BITS:0] binary;
    begin
      binary_to_gray = binary ^ (binary >> 1);
    end
  endfunction

  // handshake flags and their synchronized copies
  reg  write_pend;
  reg  write_ack;
  reg  read_pend;
  reg  read_ack;
  wire write_pend_sync;
  wire write_ack_sync;
  wire read_pend_sync;
  wire read_ack_sync;

  // pointers, each kept in binary beside the Gray code that crosses, so
  // that neither the full nor the empty compare decodes Gray
  reg  [ADDR_BITS:0] write_pointer;
  reg  [ADDR_BITS:0] read_pointer;
  reg  [ADDR_BITS:0] write_pointer_gray;
  reg  [ADDR_BITS:0] read_pointer_gray;
  wire [ADDR_BITS:0] write_pointer_gray_sync;
  wire [ADDR_BITS:0] read_pointer_gray_sync;
  reg  [ADDR_BITS:0] write_pointer_copy;
  reg  [ADDR_BITS:0] read_pointer_copy;
  wire [ADDR_BITS:0] write_pointer_step;
  wire [ADDR_BITS:0] read_pointer_step;
  wire [ADDR_BITS:0] write_pointer_seen;
  wire [ADDR_BITS:0] read_pointer_seen;
  wire [ADDR_BITS:0] write_level;
  wire               write_full;
  wire               write_accept;
  wire               read_accept;

  assign write_pointer_step = write_pointer + 1'b1;
  assign read_pointer_step = read_pointer + 1'b1;

  assign write_pointer_seen = gray_to_binary(write_pointer_gray_sync);
  assign read_pointer_seen = gray_to_binary(read_pointer_gray_sync);

  // write half handshake
  tcf_sync #(
    .WIDTH(2)
  ) u_read_state_sync (
    .clk(wclk),
    .rst_n(wrst_n),
    .d({read_pend, read_ack}),
    .q({read_pend_sync, read_ack_sync})
  );

  always @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_pend <= 1'b1;
    end else if (read_ack_sync) begin
      write_pend <= 1'b0;
    end
  end

  always @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_ack <= 1'b0;
    end else begin
      write_ack <= read_pend_sync;
    end
  end

  assign w_flush = read_pend_sync;
  assign w_open = ~write_pend & ~read_pend_sync & ~read_ack_sync & ~write_ack;

  // write pointer and read pointer copy
  tcf_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk(wclk),
    .rst_n(wrst_n),
    .d(read_pointer_gray),
    .q(read_pointer_gray_sync)
  );

  // the partner pointer passes one register more than the partner flags, so
  // a pointer cleared by the partner reset reaches the compare no earlier
  // than the pend flag that closes this half
  always @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      read_pointer_copy <= {(ADDR_BITS + 1){1'b0}};
    end else if (w_flush) begin
      read_pointer_copy <= {(ADDR_BITS + 1){1'b0}};
    end else begin
      read_pointer_copy <= read_pointer_seen;
    end
  end

  // full when the pointers differ in the wrap bit only
  assign write_level = write_pointer - read_pointer_copy;
  assign write_full = (write_pointer ^ read_pointer_copy) == {1'b1, {ADDR_BITS{1'b0}}};
  assign w_ready = w_open & ~write_full;
  assign write_accept = w_push & w_ready;

  // the level is only meaningful while open, because a reset of this half
  // clears the copy while the partner pointer still holds its old value
  assign w_count = w_open ? write_level : {(ADDR_BITS + 1){1'b0}};

  always @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_pointer <= {(ADDR_BITS + 1){1'b0}};
      write_pointer_gray <= {(ADDR_BITS + 1){1'b0}};
    end else if (w_flush) begin
      write_pointer <= {(ADDR_BITS + 1){1'b0}};
      write_pointer_gray <= {(ADDR_BITS + 1){1'b0}};
    end else if (write_accept) begin
      write_pointer <= write_pointer_step;
      write_pointer_gray <= binary_to_gray(write_pointer_step);
    end
  end

  // storage, one gated word per slot
  wire [DEPTH*WIDTH-1:0] storage;
  wire [ADDR_BITS-1:0]   write_slot;
  wire [ADDR_BITS-1:0]   read_slot;

  assign write_slot = write_pointer[ADDR_BITS-1:0];
  assign read_slot = read_pointer[ADDR_BITS-1:0];

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
      wire            slot_clk;
      reg [WIDTH-1:0] entry;

      tcf_clock_gate u_gate (
        .clk(wclk),
        .enable(write_accept & (write_slot == slot)),
        .scan_en(scan_en),
        .gclk(slot_clk)
      );

      // no reset here: a reset of the write half must not change a word
      // that the read half may be taking in the same cycle
      always @(posedge slot_clk) begin
        entry <= w_data;
      end

      assign storage[slot*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  assign r_data = storage[read_slot*WIDTH +: WIDTH];

  // read half handshake
  tcf_sync #(
    .WIDTH(2)
  ) u_write_state_sync (
    .clk(rclk),
    .rst_n(rrst_n),
    .d({write_pend, write_ack}),
    .q({write_pend_sync, write_ack_sync})
  );

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_pend <= 1'b1;
    end else if (write_ack_sync) begin
      read_pend <= 1'b0;
    end
  end

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= write_pend_sync;
    end
  end

  assign r_flush = write_pend_sync;
  assign r_open = ~read_pend & ~write_pend_sync & ~write_ack_sync & ~read_ack;

  // read pointer and write pointer copy
  tcf_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk(rclk),
    .rst_n(rrst_n),
    .d(write_pointer_gray),
    .q(write_pointer_gray_sync)
  );

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      write_pointer_copy <= {(ADDR_BITS + 1){1'b0}};
    end else if (r_flush) begin
      write_pointer_copy <= {(ADDR_BITS + 1){1'b0}};
    end else begin
      write_pointer_copy <= write_pointer_seen;
    end
  end

  assign r_valid = r_open & (read_pointer != write_pointer_copy);
  assign read_accept = r_pop & r_valid;

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_pointer <= {(ADDR_BITS + 1){1'b0}};
      read_pointer_gray <= {(ADDR_BITS + 1){1'b0}};
    end else if (r_flush) begin
      read_pointer <= {(ADDR_BITS + 1){1'b0}};
      read_pointer_gray <= {(ADDR_BITS + 1){1'b0}};
    end else if (read_accept) begin
      read_pointer <= read_pointer_step;
      read_pointer_gray <= binary_to_gray(read_pointer_step);
    end
  end

endmodule
