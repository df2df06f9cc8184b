// SPI slave and register file with their reset synchronizers, as tcf_core
// wires them, beside the same with u_spi replaced by tcf_spi_mutant; every
// output of the pair must agree in every step
module control_pair (
  input         core_clk,
  input         spi_sclk,
  input         rst_n,
  input         spi_cs_n,
  input         spi_mosi,
  input         sample_link_up,
  input         sample_partner_reset,
  input         record_link_up,
  input  [11:0] fill,
  input         empty,
  input         full,
  input  [31:0] overrun_count,
  input  [31:0] record_count,
  input  [15:0] dropped_count,
  input         bist_busy,
  input         bist_done,
  input  [7:0]  bist_fail
);

  localparam DESKEW_DEPTH = 48;
  localparam DELAY_BITS = $clog2(DESKEW_DEPTH);

  // scan_en is low in operation
  wire scan_en = 1'b0;

  wire core_rst_n;
  wire spi_hs_rst_n;

  tcf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_en(scan_en),
    .rst_n_out(core_rst_n)
  );

  tcf_reset_sync u_spi_reset (
    .clk(spi_sclk),
    .rst_n_in(rst_n),
    .scan_en(scan_en),
    .rst_n_out(spi_hs_rst_n)
  );

  wire                     miso [2];
  wire                     miso_en [2];
  wire                     capture_enable [2];
  wire                     capture_start [2];
  wire [16*DELAY_BITS-1:0] delay_active [2];
  wire [15:0]              period_active [2];
  wire                     buffer_clear [2];
  wire                     bist_start [2];
  wire                     req_toggle [2];
  wire                     req_write [2];
  wire [6:0]               req_addr [2];
  wire [15:0]              req_wdata [2];
  wire                     ack_toggle [2];
  wire [15:0]              rdata [2];

  tcf_spi u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(miso[0]),
    .spi_miso_en(miso_en[0]),
    .hs_rst_n(spi_hs_rst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle[0]),
    .req_write(req_write[0]),
    .req_addr(req_addr[0]),
    .req_wdata(req_wdata[0]),
    .ack_toggle(ack_toggle[0]),
    .rdata(rdata[0])
  );

  tcf_spi_mutant u_spi_mutant (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(miso[1]),
    .spi_miso_en(miso_en[1]),
    .hs_rst_n(spi_hs_rst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle[1]),
    .req_write(req_write[1]),
    .req_addr(req_addr[1]),
    .req_wdata(req_wdata[1]),
    .ack_toggle(ack_toggle[1]),
    .rdata(rdata[1])
  );

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_regs
      tcf_regs #(
        .DESKEW_DEPTH(DESKEW_DEPTH)
      ) u_regs (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .req_toggle(req_toggle[copy]),
        .req_write(req_write[copy]),
        .req_addr(req_addr[copy]),
        .req_wdata(req_wdata[copy]),
        .ack_toggle(ack_toggle[copy]),
        .rdata(rdata[copy]),
        .capture_enable(capture_enable[copy]),
        .capture_start(capture_start[copy]),
        .delay_active(delay_active[copy]),
        .period_active(period_active[copy]),
        .buffer_clear(buffer_clear[copy]),
        .bist_start(bist_start[copy]),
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
    end
  endgenerate

  // spi_miso reaches the pin only while its pad is enabled
  always @(*) begin
    assert (miso_en[0] == miso_en[1]);
    assert ((miso_en[0] & miso[0]) == (miso_en[1] & miso[1]));
    assert (capture_enable[0] == capture_enable[1]);
    assert (capture_start[0] == capture_start[1]);
    assert (delay_active[0] == delay_active[1]);
    assert (period_active[0] == period_active[1]);
    assert (buffer_clear[0] == buffer_clear[1]);
    assert (bist_start[0] == bist_start[1]);
  end

endmodule
