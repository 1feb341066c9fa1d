// Window buffer, strip sequencer and aligners

module ipe_win
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Window writes from the fetcher
  input  logic [1:0]   win_we,
  input  logic [1:0]   win_half,
  input  logic [9:0]   win_addr [2],
  input  logic [1:0]   win_mask [2],
  input  logic [127:0] win_data [2],

  // Allocated pieces
  input  logic         wpiece_valid,
  output logic         wpiece_ready,
  input  win_piece_t   wpiece,
  output logic         piece_done,
  output logic         piece_done_half,

  // Prediction link, registered at the boundary
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [63:0]  pred_data,
  output logic         pred_last,

  output logic         frame_out_done,
  output logic         idle,
  input  logic         scan_en
);
endmodule
