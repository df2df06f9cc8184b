module tcf_core #(
  parameter DESKEW_DEPTH = 48
) (
  input         core_clk,
  input         rst_n,
  input         samp_clk,
  input         io_rst_n,
  input  [31:0] samp_d,
  output [7:0]  rec_d,
  output        rec_valid,
  output        rec_clk,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        spi_miso_en,
  input         scan_en,
  input  [4:0]  scan_in,
  output [4:0]  scan_out
);

  localparam DELAY_BITS = $clog2(DESKEW_DEPTH);

  // reset synchronizers
  wire core_rst_n;
  wire samp_rst_n;
  wire spi_hs_rst_n;

  tcf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_en(scan_en),
    .rst_n_out(core_rst_n)
  );

  tcf_reset_sync u_samp_reset (
    .clk(samp_clk),
    .rst_n_in(io_rst_n),
    .scan_en(scan_en),
    .rst_n_out(samp_rst_n)
  );

  tcf_reset_sync u_spi_reset (
    .clk(spi_sclk),
    .rst_n_in(rst_n),
    .scan_en(scan_en),
    .rst_n_out(spi_hs_rst_n)
  );

  // capture and sample fifo
  wire        word_valid;
  wire [31:0] word_data;
  wire        sample_link_up;
  wire        sample_partner_reset;

  tcf_capture u_capture (
    .samp_clk(samp_clk),
    .samp_rst_n(samp_rst_n),
    .samp_d(samp_d),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .sample_link_up(sample_link_up),
    .sample_partner_reset(sample_partner_reset)
  );

  // control
  wire                     capture_enable;
  wire                     capture_start;
  wire [16*DELAY_BITS-1:0] delay_active;
  wire [15:0]              period_active;
  wire                     buffer_clear;
  wire                     bist_start;
  wire                     req_toggle;
  wire                     req_write;
  wire [6:0]               req_addr;
  wire [15:0]              req_wdata;
  wire                     ack_toggle;
  wire [15:0]              reg_rdata;

  tcf_spi u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .hs_rst_n(spi_hs_rst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .rdata(reg_rdata)
  );

  wire [11:0] fill;
  wire        empty;
  wire        full;
  wire [31:0] overrun_count;
  wire [31:0] record_count;
  wire [15:0] dropped_count;
  wire        record_link_up;
  wire        bist_busy;
  wire        bist_done;
  wire [7:0]  bist_fail;

  tcf_regs #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .rdata(reg_rdata),
    .capture_enable(capture_enable),
    .capture_start(capture_start),
    .delay_active(delay_active),
    .period_active(period_active),
    .buffer_clear(buffer_clear),
    .bist_start(bist_start),
    .sample_link_up(sample_link_up),
    .sample_partner_reset(sample_partner_reset),
    .record_link_up(record_link_up),
    .fill(fill),
    .empty(empty),
    .full(full),
    .overrun_count(overrun_count),
    .record_count(record_count),
    .dropped_count(dropped_count),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // deskew, glitch windows, compressor
  wire        deskew_valid;
  wire        deskew_first;
  wire [15:0] deskew_early;
  wire [15:0] deskew_late;

  tcf_deskew #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_deskew (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(word_valid),
    .in_word(word_data),
    .capture_enable(capture_enable),
    .capture_start(capture_start),
    .delay(delay_active),
    .out_valid(deskew_valid),
    .out_first(deskew_first),
    .out_early(deskew_early),
    .out_late(deskew_late)
  );

  wire        glitch_valid;
  wire        glitch_first;
  wire [15:0] state_early;
  wire [15:0] state_late;
  wire [15:0] change_early;
  wire [15:0] change_late;
  wire [15:0] glitch_early;
  wire [15:0] glitch_late;

  tcf_glitch u_glitch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(deskew_valid),
    .in_first(deskew_first),
    .in_early(deskew_early),
    .in_late(deskew_late),
    .period(period_active),
    .out_valid(glitch_valid),
    .out_first(glitch_first),
    .out_early(state_early),
    .out_late(state_late),
    .change_early(change_early),
    .change_late(change_late),
    .glitch_early(glitch_early),
    .glitch_late(glitch_late)
  );

  wire        rec0_valid;
  wire [63:0] rec0_data;
  wire        rec1_valid;
  wire [63:0] rec1_data;

  tcf_compressor u_compressor (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(glitch_valid),
    .in_first(glitch_first),
    .in_early(state_early),
    .in_late(state_late),
    .change_early(change_early),
    .change_late(change_late),
    .glitch_early(glitch_early),
    .glitch_late(glitch_late),
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data)
  );

  // record buffer and memory bist
  wire         mbist_clear;
  wire         bist_busy_req;
  wire         bist_en;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [7:0]   bist_addr;
  wire [63:0]  bist_din;
  wire [511:0] bist_dout;
  wire         drain_ready;
  wire         read_issue;
  wire         read_valid;
  wire [63:0]  read_data;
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

  // drain
  tcf_drain u_drain (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .samp_clk(samp_clk),
    .samp_rst_n(samp_rst_n),
    .scan_en(scan_en),
    .read_issue(read_issue),
    .read_valid(read_valid),
    .read_data(read_data),
    .drain_ready(drain_ready),
    .clear(clear),
    .dropped_count(dropped_count),
    .record_link_up(record_link_up),
    .rec_d(rec_d),
    .rec_valid(rec_valid),
    .rec_clk(rec_clk)
  );

  // scan chains are stitched by the flow
  assign scan_out = 5'b00000;

endmodule
