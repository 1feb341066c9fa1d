// Fetcher and AXI4 master

module ipe_fetch
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  frame_regs_t  frame,
  input  ref_regs_t    refs [1:3],

  // Pieces from ipe_scale
  input  logic         piece_valid,
  output logic         piece_ready,
  input  piece_t       piece,

  // Window writes, two words a cycle, one port for each reference
  output logic [1:0]   win_we,
  output logic [1:0]   win_half,
  output logic [9:0]   win_addr [2],
  output logic [1:0]   win_mask [2],
  output logic [127:0] win_data [2],

  // Allocated pieces to ipe_win, and pieces finished by the lanes
  output logic         wpiece_valid,
  input  logic         wpiece_ready,
  output win_piece_t   wpiece,
  input  logic         piece_done,
  input  logic         piece_done_half,

  // Context load and write-back service for ipe_mvp
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic [5:0]   ctx_req_sb_row,
  input  logic [5:0]   ctx_req_sb_col,
  input  logic [5:0]   ctx_req_sb_col_start,
  input  logic         ctx_req_sel,
  output logic         ctx_done,
  output logic         prev_wr_valid,
  input  logic         prev_wr_ready,
  output logic         prev_wr_sel,
  output logic [6:0]   prev_wr_addr,
  output logic [63:0]  prev_wr_data,
  input  logic         wb_req_valid,
  output logic         wb_req_ready,
  input  logic [5:0]   wb_req_sb_row,
  input  logic [5:0]   wb_req_sb_col,
  input  logic         wb_req_half,
  output logic         wb_done,
  output logic         wb_rd_valid,
  input  logic         wb_rd_ready,
  output logic [6:0]   wb_rd_addr,
  input  logic         wb_rd_data_valid,
  input  logic [63:0]  wb_rd_data,

  // AXI4 master, registered at the boundary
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

  output logic         axi_error,
  output logic         idle,
  input  logic         scan_en
);
endmodule
