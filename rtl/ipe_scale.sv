// Scaling unit

module ipe_scale
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  frame_regs_t frame,
  input  ref_regs_t   refs [1:3],

  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,

  output logic        piece_valid,
  input  logic        piece_ready,
  output piece_t      piece,

  output logic        idle
);
endmodule
