// Design outputs and the design under test

wire bp_ready;
wire bp_hp_valid;
wire [1:0] bp_hp;
wire pred_valid;
wire [63:0] pred_data;
wire pred_last;
wire [31:0] m_axi_araddr;
wire [7:0] m_axi_arlen;
wire m_axi_arvalid;
wire m_axi_rready;
wire [31:0] m_axi_awaddr;
wire [7:0] m_axi_awlen;
wire m_axi_awvalid;
wire [127:0] m_axi_wdata;
wire m_axi_wlast;
wire m_axi_wvalid;
wire m_axi_bready;
wire s_axil_awready;
wire s_axil_wready;
wire [1:0] s_axil_bresp;
wire s_axil_bvalid;
wire s_axil_arready;
wire [31:0] s_axil_rdata;
wire [1:0] s_axil_rresp;
wire s_axil_rvalid;
wire ctrl_irq;
wire [15:0] scan_out;

ipe u_ipe (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .ctrl_rst_n(ctrl_rst_n),
  .ctrl_clken(ctrl_clken),
  .bp_valid(bp_valid),
  .bp_ready(bp_ready),
  .bp_data(bp_data),
  .bp_hp_valid(bp_hp_valid),
  .bp_hp(bp_hp),
  .pred_valid(pred_valid),
  .pred_ready(pred_ready),
  .pred_data(pred_data),
  .pred_last(pred_last),
  .m_axi_araddr(m_axi_araddr),
  .m_axi_arlen(m_axi_arlen),
  .m_axi_arvalid(m_axi_arvalid),
  .m_axi_arready(m_axi_arready),
  .m_axi_rdata(m_axi_rdata),
  .m_axi_rresp(m_axi_rresp),
  .m_axi_rlast(m_axi_rlast),
  .m_axi_rvalid(m_axi_rvalid),
  .m_axi_rready(m_axi_rready),
  .m_axi_awaddr(m_axi_awaddr),
  .m_axi_awlen(m_axi_awlen),
  .m_axi_awvalid(m_axi_awvalid),
  .m_axi_awready(m_axi_awready),
  .m_axi_wdata(m_axi_wdata),
  .m_axi_wlast(m_axi_wlast),
  .m_axi_wvalid(m_axi_wvalid),
  .m_axi_wready(m_axi_wready),
  .m_axi_bresp(m_axi_bresp),
  .m_axi_bvalid(m_axi_bvalid),
  .m_axi_bready(m_axi_bready),
  .s_axil_awaddr(s_axil_awaddr),
  .s_axil_awvalid(s_axil_awvalid),
  .s_axil_awready(s_axil_awready),
  .s_axil_wdata(s_axil_wdata),
  .s_axil_wstrb(s_axil_wstrb),
  .s_axil_wvalid(s_axil_wvalid),
  .s_axil_wready(s_axil_wready),
  .s_axil_bresp(s_axil_bresp),
  .s_axil_bvalid(s_axil_bvalid),
  .s_axil_bready(s_axil_bready),
  .s_axil_araddr(s_axil_araddr),
  .s_axil_arvalid(s_axil_arvalid),
  .s_axil_arready(s_axil_arready),
  .s_axil_rdata(s_axil_rdata),
  .s_axil_rresp(s_axil_rresp),
  .s_axil_rvalid(s_axil_rvalid),
  .s_axil_rready(s_axil_rready),
  .ctrl_irq(ctrl_irq),
  .scan_mode(scan_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
