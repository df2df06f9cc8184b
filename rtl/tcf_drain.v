module tcf_drain (
  input             core_clk,
  input             core_rst_n,
  input             samp_clk,
  input             samp_rst_n,
  input             scan_en,
  input             read_issue,
  input             read_valid,
  input      [63:0] read_data,
  output            drain_ready,
  input             clear,
  output reg [15:0] dropped_count,
  output            record_link_up,
  output reg [7:0]  rec_d,
  output reg        rec_valid,
  output            rec_clk
);

  // record fifo
  wire        write_ready;
  wire        write_flush;
  wire [2:0]  write_count;
  wire        record_waiting;
  wire [63:0] record_head;
  wire        record_load;

  tcf_async_fifo #(
    .WIDTH(64),
    .ADDR_BITS(2)
  ) u_record_fifo (
    .wclk(core_clk),
    .wrst_n(core_rst_n),
    .w_push(read_valid),
    .w_data(read_data),
    .w_ready(write_ready),
    .w_open(record_link_up),
    .w_flush(write_flush),
    .w_count(write_count),
    .rclk(samp_clk),
    .rrst_n(samp_rst_n),
    .r_valid(record_waiting),
    .r_data(record_head),
    .r_pop(record_load),
    .r_open(),
    .r_flush(),
    .scan_en(scan_en)
  );

  // read credits, for up to four reads in flight between read_issue and
  // read_valid. drain_ready is a register because the record buffer decides
  // its bank accesses from it, so it is set from this cycle's count and push,
  // which bound the next count, and from the reads in flight after this
  // cycle. it follows a close of the fifo one cycle late, and a read issued
  // in that cycle is counted as dropped when it arrives.
  reg  [2:0] in_flight;
  reg        ready;
  wire       record_push;
  wire [2:0] in_flight_kept;
  wire [3:0] held_next;
  wire [3:0] claimed;

  assign record_push = read_valid & write_ready;
  assign in_flight_kept = in_flight - read_valid;
  assign held_next = write_count + record_push;
  assign claimed = held_next + in_flight_kept;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= 3'd0;
      ready <= 1'b0;
    end else begin
      in_flight <= in_flight_kept + read_issue;
      ready <= record_link_up & (read_issue ? (claimed < 4'd3) : (claimed < 4'd4));
    end
  end

  assign drain_ready = ready;

  // dropped records are added one cycle after they are seen, so that the
  // saturating sum does not start at the fifo flags
  reg  [2:0]  held;
  reg         flush_seen;
  reg  [2:0]  drop_pending;
  wire        record_lost;
  wire        flush_start;
  wire [2:0]  drop_new;
  wire [16:0] drop_sum;

  assign record_lost = read_valid & ~write_ready;
  assign flush_start = write_flush & ~flush_seen;

  // the count reads zero once the half has closed for the flush, so the
  // records held are taken from the cycle before, whose count cannot yet
  // include the pointer cleared by the samp_clk reset
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= 3'd0;
      flush_seen <= 1'b0;
    end else begin
      held <= held_next[2:0];
      flush_seen <= write_flush;
    end
  end

  assign drop_new = (flush_start ? held : 3'd0) + record_lost;
  assign drop_sum = {1'b0, dropped_count} + {14'd0, drop_pending};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_pending <= 3'd0;
    end else if (clear) begin
      drop_pending <= 3'd0;
    end else begin
      drop_pending <= drop_new;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_count <= 16'd0;
    end else if (clear) begin
      dropped_count <= 16'd0;
    end else if (drop_sum[16]) begin
      dropped_count <= 16'hffff;
    end else begin
      dropped_count <= drop_sum[15:0];
    end
  end

  // serializer, low byte first
  reg  [2:0]  byte_index;
  reg  [55:0] record_rest;
  wire        record_done;
  wire        record_shift;
  wire        rest_clk;

  assign record_done = ~rec_valid | (byte_index == 3'd7);
  assign record_load = record_waiting & record_done;
  assign record_shift = ~record_done;

  always @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      byte_index <= 3'd0;
    end else if (record_load) begin
      byte_index <= 3'd0;
    end else if (record_shift) begin
      byte_index <= byte_index + 1'b1;
    end
  end

  tcf_clock_gate u_rest_gate (
    .clk(samp_clk),
    .enable(record_load | record_shift),
    .scan_en(scan_en),
    .gclk(rest_clk)
  );

  always @(posedge rest_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      record_rest <= 56'd0;
    end else if (record_load) begin
      record_rest <= record_head[63:8];
    end else begin
      record_rest <= {8'h00, record_rest[55:8]};
    end
  end

  // output registers stay on the ungated clock, because they share one
  // leaf buffer with the rec_clk pad driver
  always @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      rec_d <= 8'h00;
    end else if (record_load) begin
      rec_d <= record_head[7:0];
    end else if (record_shift) begin
      rec_d <= record_rest[7:0];
    end
  end

  always @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= record_load | record_shift;
    end
  end

  assign rec_clk = samp_clk;

endmodule
