// Firebrickle-IPE top

module ipe
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  input  logic         ctrl_clken,

  input  logic         bp_valid,
  output logic         bp_ready,
  input  logic [127:0] bp_data,
  output logic         bp_hp_valid,
  output logic [1:0]   bp_hp,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [63:0]  pred_data,
  output logic         pred_last,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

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
  output logic         ctrl_irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic clk_ctrl;
  logic ctrl_phase;
  logic core_rst;
  logic ctrl_rst;

  ipe_clkrst u_clkrst (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_clken(ctrl_clken),
    .scan_mode(scan_mode),
    .clk_ctrl(clk_ctrl),
    .ctrl_phase(ctrl_phase),
    .core_rst(core_rst),
    .ctrl_rst(ctrl_rst)
  );

  // Frame registers
  logic        frame_start;
  logic        frame_active;
  logic        frame_complete;
  logic        engine_idle;
  logic        engine_idle_q;
  logic        start_idle;
  logic        axi_error;
  frame_regs_t frame;
  ref_regs_t   refs [1:3];

  ipe_regs u_regs (
    .clk_ctrl(clk_ctrl),
    .ctrl_rst(ctrl_rst),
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
    .clk(clk),
    .core_rst(core_rst),
    .ctrl_phase(ctrl_phase),
    .engine_idle(start_idle),
    .frame_complete(frame_complete),
    .axi_error(axi_error),
    .frame_start(frame_start),
    .frame_active(frame_active),
    .frame(frame),
    .refs(refs)
  );

  // Block parameter input
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         hp_valid;
  logic [1:0]   hp;
  logic         bp_in_idle;

  ipe_bp_in u_bp_in (
    .clk(clk),
    .rst(core_rst),
    .bp_valid(bp_valid),
    .bp_ready(bp_ready),
    .bp_data(bp_data),
    .bp_hp_valid(bp_hp_valid),
    .bp_hp(bp_hp),
    .frame_active(frame_active),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .hp_valid(hp_valid),
    .hp(hp),
    .idle(bp_in_idle)
  );

  // Candidate builder
  logic         job_valid;
  logic         job_ready;
  job_t         job;
  logic         ctx_req_valid;
  logic         ctx_req_ready;
  logic [5:0]   ctx_req_sb_row;
  logic [5:0]   ctx_req_sb_col;
  logic [5:0]   ctx_req_sb_col_start;
  logic         ctx_req_sel;
  logic         ctx_done;
  logic         prev_wr_valid;
  logic         prev_wr_ready;
  logic         prev_wr_sel;
  logic [6:0]   prev_wr_addr;
  logic [63:0]  prev_wr_data;
  logic         wb_req_valid;
  logic         wb_req_ready;
  logic [5:0]   wb_req_sb_row;
  logic [5:0]   wb_req_sb_col;
  logic         wb_req_half;
  logic         wb_done;
  logic         wb_rd_valid;
  logic         wb_rd_ready;
  logic [6:0]   wb_rd_addr;
  logic         wb_rd_data_valid;
  logic [63:0]  wb_rd_data;
  logic         last_block_done;
  logic         mvp_idle;

  ipe_mvp u_mvp (
    .clk(clk),
    .rst(core_rst),
    .frame_start(frame_start),
    .frame(frame),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .hp_valid(hp_valid),
    .hp(hp),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_ready(ctx_req_ready),
    .ctx_req_sb_row(ctx_req_sb_row),
    .ctx_req_sb_col(ctx_req_sb_col),
    .ctx_req_sb_col_start(ctx_req_sb_col_start),
    .ctx_req_sel(ctx_req_sel),
    .ctx_done(ctx_done),
    .prev_wr_valid(prev_wr_valid),
    .prev_wr_ready(prev_wr_ready),
    .prev_wr_sel(prev_wr_sel),
    .prev_wr_addr(prev_wr_addr),
    .prev_wr_data(prev_wr_data),
    .wb_req_valid(wb_req_valid),
    .wb_req_ready(wb_req_ready),
    .wb_req_sb_row(wb_req_sb_row),
    .wb_req_sb_col(wb_req_sb_col),
    .wb_req_half(wb_req_half),
    .wb_done(wb_done),
    .wb_rd_valid(wb_rd_valid),
    .wb_rd_ready(wb_rd_ready),
    .wb_rd_addr(wb_rd_addr),
    .wb_rd_data_valid(wb_rd_data_valid),
    .wb_rd_data(wb_rd_data),
    .last_block_done(last_block_done),
    .idle(mvp_idle),
    .scan_en(scan_en)
  );

  // Scaling unit
  logic   piece_valid;
  logic   piece_ready;
  piece_t piece;
  logic   scale_idle;

  ipe_scale u_scale (
    .clk(clk),
    .rst(core_rst),
    .frame(frame),
    .refs(refs),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .piece_valid(piece_valid),
    .piece_ready(piece_ready),
    .piece(piece),
    .idle(scale_idle)
  );

  // Fetcher
  logic [1:0]   win_we;
  logic [1:0]   win_half;
  logic [9:0]   win_addr [2];
  logic [1:0]   win_mask [2];
  logic [127:0] win_data [2];
  logic         wpiece_valid;
  logic         wpiece_ready;
  win_piece_t   wpiece;
  logic         piece_done;
  logic         piece_done_half;
  logic         fetch_idle;

  ipe_fetch u_fetch (
    .clk(clk),
    .rst(core_rst),
    .frame(frame),
    .refs(refs),
    .piece_valid(piece_valid),
    .piece_ready(piece_ready),
    .piece(piece),
    .win_we(win_we),
    .win_half(win_half),
    .win_addr(win_addr),
    .win_mask(win_mask),
    .win_data(win_data),
    .wpiece_valid(wpiece_valid),
    .wpiece_ready(wpiece_ready),
    .wpiece(wpiece),
    .piece_done(piece_done),
    .piece_done_half(piece_done_half),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_ready(ctx_req_ready),
    .ctx_req_sb_row(ctx_req_sb_row),
    .ctx_req_sb_col(ctx_req_sb_col),
    .ctx_req_sb_col_start(ctx_req_sb_col_start),
    .ctx_req_sel(ctx_req_sel),
    .ctx_done(ctx_done),
    .prev_wr_valid(prev_wr_valid),
    .prev_wr_ready(prev_wr_ready),
    .prev_wr_sel(prev_wr_sel),
    .prev_wr_addr(prev_wr_addr),
    .prev_wr_data(prev_wr_data),
    .wb_req_valid(wb_req_valid),
    .wb_req_ready(wb_req_ready),
    .wb_req_sb_row(wb_req_sb_row),
    .wb_req_sb_col(wb_req_sb_col),
    .wb_req_half(wb_req_half),
    .wb_done(wb_done),
    .wb_rd_valid(wb_rd_valid),
    .wb_rd_ready(wb_rd_ready),
    .wb_rd_addr(wb_rd_addr),
    .wb_rd_data_valid(wb_rd_data_valid),
    .wb_rd_data(wb_rd_data),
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
    .axi_error(axi_error),
    .idle(fetch_idle),
    .scan_en(scan_en)
  );

  // Window buffer, lanes and output
  logic frame_out_done;
  logic win_idle;

  ipe_win u_win (
    .clk(clk),
    .rst(core_rst),
    .win_we(win_we),
    .win_half(win_half),
    .win_addr(win_addr),
    .win_mask(win_mask),
    .win_data(win_data),
    .wpiece_valid(wpiece_valid),
    .wpiece_ready(wpiece_ready),
    .wpiece(wpiece),
    .piece_done(piece_done),
    .piece_done_half(piece_done_half),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .frame_out_done(frame_out_done),
    .idle(win_idle),
    .scan_en(scan_en)
  );

  // Frame completion once every unit has drained; the input buffer may already hold the next frame
  assign engine_idle = mvp_idle & scale_idle & fetch_idle & win_idle;

  // Register idle for the start enable, which drives about 600 load enables. A unit leaves idle only
  // on an input beat or a frame start, so idle in the last cycle with no beat offered is idle now.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      engine_idle_q <= 1'b0;
    end else begin
      engine_idle_q <= engine_idle;
    end
  end

  assign start_idle = engine_idle_q & ~beat_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_complete <= 1'b0;
    end else begin
      frame_complete <= frame_active & ~frame_start & last_block_done & engine_idle & ~frame_complete;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
