module tcf_spi (
  input             spi_sclk,
  input             spi_cs_n,
  input             spi_mosi,
  output            spi_miso,
  output            spi_miso_en,
  input             hs_rst_n,
  input             scan_en,
  output reg        req_toggle,
  output reg        req_write,
  output reg [6:0]  req_addr,
  output reg [15:0] req_wdata,
  input             ack_toggle,
  input      [15:0] rdata
);

  reg [5:0]  bit_count;
  reg [15:0] shift;
  reg [7:0]  command;
  reg        miso;

  wire frame_rst_n;
  wire frame_done;
  wire at_command_end;
  wire at_turnaround_end;
  wire at_frame_end;
  wire read_frame;
  wire read_window;
  wire load_read;
  wire ack_sync;
  wire [15:0] read_word;
  wire raise_read;
  wire raise_write;
  wire raise;
  wire command_clk;
  wire request_clk;

  // frame logic is held in reset while deselected, except during scan shift
  assign frame_rst_n = !spi_cs_n || scan_en;

  assign spi_miso_en = !spi_cs_n;
  assign spi_miso = miso;

  // edge positions, counted as edges seen before this one
  assign frame_done = bit_count[5];
  assign at_command_end = bit_count == 6'd7;
  assign at_turnaround_end = bit_count == 6'd15;
  assign at_frame_end = bit_count == 6'd31;
  assign read_frame = command[7];
  assign read_window = read_frame && bit_count[4] && !frame_done && !at_frame_end;
  assign load_read = read_frame && at_turnaround_end;

  // bit counter stops after edge 32 so that extra edges do nothing
  always @(posedge spi_sclk or negedge frame_rst_n)
    if (!frame_rst_n)
      bit_count <= 6'd0;
    else if (!frame_done)
      bit_count <= bit_count + 6'd1;

  // read data is taken only when the core has answered this frame's request
  tcf_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (hs_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign read_word = (ack_sync == req_toggle) ? rdata : 16'h0000;

  // shift register
  always @(posedge spi_sclk or negedge frame_rst_n)
    if (!frame_rst_n)
      shift <= 16'h0000;
    else if (load_read)
      shift <= {read_word[14:0], spi_mosi};
    else
      shift <= {shift[14:0], spi_mosi};

  // miso launched on the rising edge before the master samples it
  always @(posedge spi_sclk or negedge frame_rst_n)
    if (!frame_rst_n)
      miso <= 1'b0;
    else if (load_read)
      miso <= read_word[15];
    else if (read_window)
      miso <= shift[15];
    else
      miso <= 1'b0;

  // command byte
  tcf_clock_gate u_command_gate (
    .clk     (spi_sclk),
    .enable  (at_command_end),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always @(posedge command_clk or negedge frame_rst_n)
    if (!frame_rst_n)
      command <= 8'h00;
    else
      command <= {shift[6:0], spi_mosi};

  // request to the core
  assign raise_read = at_command_end && shift[6];
  assign raise_write = at_frame_end && !read_frame;
  assign raise = raise_read || raise_write;

  tcf_clock_gate u_request_gate (
    .clk     (spi_sclk),
    .enable  (raise),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  // the held request is cleared by the core reset only, never by spi_cs_n,
  // because a write raised at edge 32 can be served after the master deselects
  always @(posedge request_clk or negedge hs_rst_n)
    if (!hs_rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 7'h00;
      req_wdata <= 16'h0000;
    end else begin
      req_toggle <= !req_toggle;
      req_write <= raise_write;
      req_addr <= raise_read ? {shift[5:0], spi_mosi} : command[6:0];
      req_wdata <= {shift[14:0], spi_mosi};
    end

endmodule
