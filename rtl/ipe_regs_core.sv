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
  output logic        status_busy,
  output frame_regs_t frame,
  output ref_regs_t   refs [1:3]
);

  logic start;
  logic completion;
  logic start_seen;
  logic done_seen;
  logic error_seen;
  logic frame_active_next;
  logic completion_wanted;

  assign start = start_request && !start_ack && !frame_active && engine_idle && !ctrl_rst && !core_rst;
  assign completion = frame_complete && frame_active && completion_wanted && !core_rst;

  assign frame_active_next = !core_rst && (start || (frame_active && !frame_complete));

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

  // Hand the acknowledge, the events and BUSY to the control side only on core edges that are
  // not control edges, so each value is stable across the control edge that samples it. The
  // domains are synchronous, and this keeps the handover exact in simulation as well, where a
  // flop on the derived control clock can see a core flop's update from the same edge.
  // They are left out of the core reset, so an event raised just before it still reaches STATUS
  // and a consumed start request is not replayed.
  always_ff @(posedge clk) begin
    if (ctrl_phase) begin
      start_seen <= start_seen || start;
      done_seen <= done_seen || completion;
      error_seen <= error_seen || (axi_error && !core_rst);
    end else begin
      start_ack <= start_seen || start;
      done_event <= done_seen || completion;
      error_event <= error_seen || (axi_error && !core_rst);
      status_busy <= frame_active_next;
      start_seen <= 1'b0;
      done_seen <= 1'b0;
      error_seen <= 1'b0;
    end
  end

  // Copy the frame registers at the start
  always_ff @(posedge clk) begin
    if (start) begin
      frame <= next_frame;
      refs <= next_refs;
    end
  end

endmodule
