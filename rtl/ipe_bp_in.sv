// Block parameter input

module ipe_bp_in (
  input  logic         clk,
  input  logic         rst,

  // Boundary, registered here
  input  logic         bp_valid,
  output logic         bp_ready,
  input  logic [127:0] bp_data,
  output logic         bp_hp_valid,
  output logic [1:0]   bp_hp,

  // Frame active gate
  input  logic         frame_active,

  // Beats to the candidate builder
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,

  // Flags from the candidate builder
  input  logic         hp_valid,
  input  logic [1:0]   hp,

  output logic         idle
);
endmodule
