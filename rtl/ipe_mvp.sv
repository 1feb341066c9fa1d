// Candidate builder

module ipe_mvp
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  frame_regs_t  frame,

  // Beats from ipe_bp_in
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  output logic         hp_valid,
  output logic [1:0]   hp,

  // Jobs to ipe_scale
  output logic         job_valid,
  input  logic         job_ready,
  output job_t         job,

  // Superblock context load by the fetcher
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [5:0]   ctx_req_sb_row,
  output logic [5:0]   ctx_req_sb_col,
  output logic [5:0]   ctx_req_sb_col_start,
  output logic         ctx_req_sel,
  input  logic         ctx_done,

  // Previous-frame memory writes from the fetcher, one word a cycle
  input  logic         prev_wr_valid,
  output logic         prev_wr_ready,
  input  logic         prev_wr_sel,
  input  logic [6:0]   prev_wr_addr,
  input  logic [63:0]  prev_wr_data,

  // Superblock write-back by the fetcher
  output logic         wb_req_valid,
  input  logic         wb_req_ready,
  output logic [5:0]   wb_req_sb_row,
  output logic [5:0]   wb_req_sb_col,
  output logic         wb_req_half,
  input  logic         wb_done,

  // Write-back memory reads by the fetcher; data one cycle after the accepted request
  input  logic         wb_rd_valid,
  output logic         wb_rd_ready,
  input  logic [6:0]   wb_rd_addr,
  output logic         wb_rd_data_valid,
  output logic [63:0]  wb_rd_data,

  output logic         last_block_done,
  output logic         idle,
  input  logic         scan_en
);
endmodule
