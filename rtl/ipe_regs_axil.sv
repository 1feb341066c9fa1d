// AXI4-Lite register port

module ipe_regs_axil (
  input  logic         clk,
  input  logic         rst,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         write,
  output logic [11:2]  write_addr,
  output logic [31:0]  write_data,
  output logic [3:0]   write_strb,
  input  logic         write_error,
  output logic [11:2]  read_addr,
  input  logic [31:0]  read_data,
  input  logic         read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic write_held;
  logic write_seen;
  logic read_seen;
  logic read_first;
  logic write_after_read;
  logic read;

  // Gate handshakes during reset
  assign s_axil_awready = awready_q && !rst;
  assign s_axil_wready = wready_q && !rst;
  assign s_axil_arready = arready_q && !rst;
  assign s_axil_bvalid = bvalid_q && !rst;
  assign s_axil_rvalid = rvalid_q && !rst;

  // Execute requests in the order they were accepted. A write whose last half arrives in the
  // same cycle as a read counts as the older one, so the read returns the new value. The order
  // is worked out from the held requests in the cycle after, so that no valid input reaches it.
  assign write_held = !awready_q && !wready_q;
  assign read_first = (write_held && !write_seen) ? read_seen && !arready_q : write_after_read;

  // A request waits for its response slot to empty, so that bready and rready only clear it
  assign write = write_held && !bvalid_q && !read_first;
  assign read = !arready_q && !rvalid_q && (!write_held || read_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      write_after_read <= 1'b0;
    end else begin
      write_seen <= write_held;
      read_seen <= !arready_q;
      write_after_read <= read_first && !read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b1;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        awready_q <= 1'b0;
      end else if (write) begin
        awready_q <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        wready_q <= 1'b0;
      end else if (write) begin
        wready_q <= 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        arready_q <= 1'b0;
      end else if (read) begin
        arready_q <= 1'b1;
      end
      if (write) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Capture each request while its channel is ready, so that the valid input enables no register
  always_ff @(posedge clk) begin
    if (awready_q) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (wready_q) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
    if (arready_q) begin
      read_addr <= s_axil_araddr[11:2];
    end
  end

  // Register responses
  always_ff @(posedge clk) begin
    if (write) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
    if (read) begin
      s_axil_rdata <= read_data;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
