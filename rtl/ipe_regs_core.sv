// Core side of the frame registers

module ipe_regs_core
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ctrl_phase,
  input  logic        ctrl_rst,
  input  logic        engine_idle,
  input  logic        frame_complete,
  input  logic        axi_error,

  input  logic        start_request,
  input  frame_regs_t next_frame,
  input  ref_regs_t   next_refs [1:3],
  output logic        start_ack,
  output logic        done_event,
  output logic        error_event,

  output logic        frame_start,
  output logic        frame_active,
  output frame_regs_t frame,
  output ref_regs_t   refs [1:3]
);

  logic start;
  logic completion;
  logic completion_wanted;

  assign start = start_request && !start_ack && !frame_active && engine_idle && !ctrl_rst && !core_rst;
  assign completion = frame_complete && frame_active && completion_wanted && !core_rst;

  // Track the active frame
  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_start <= 1'b0;
      frame_active <= 1'b0;
      completion_wanted <= 1'b0;
    end else begin
      frame_start <= start;
      if (start) begin
        frame_active <= 1'b1;
      end else if (frame_complete) begin
        frame_active <= 1'b0;
      end

      // Drop the completion of a frame that a control reset has seen
      if (start) begin
        completion_wanted <= 1'b1;
      end else if (ctrl_rst) begin
        completion_wanted <= 1'b0;
      end
    end
  end

  // Hold the acknowledge and the events until the next control edge.
  // They are left out of the core reset, so an event raised just before it still reaches STATUS
  // and a consumed start request is not replayed; each clears within two core cycles.
  always_ff @(posedge clk) begin
    start_ack <= start || (start_ack && !ctrl_phase);
    done_event <= completion || (done_event && !ctrl_phase);
    error_event <= (axi_error && !core_rst) || (error_event && !ctrl_phase);
  end

  // Copy the frame registers at the start
  always_ff @(posedge clk) begin
    if (start) begin
      frame <= next_frame;
      refs <= next_refs;
    end
  end

endmodule
