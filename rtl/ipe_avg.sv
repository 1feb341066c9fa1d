// Compound average and prediction beats

module ipe_avg
  import ipe_pkg::*;
#(
  parameter int DEPTH = 6
)(
  input  logic        clk,
  input  logic        rst,

  // One output row from the lanes
  input  logic        emit,
  input  logic        compound,
  input  logic        last_block,
  input  logic        last_frame,
  input  logic [7:0]  pixel [LANES][2],

  // Space returned to the sequencer, one beat at a time
  output logic        beat_free,

  // Prediction link
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [63:0] pred_data,
  output logic        pred_last,

  output logic        frame_out_done,
  output logic        idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [8 * LANES - 1:0]  row;
  logic                    upper_valid;
  logic [8 * LANES - 1:0]  upper_row;

  logic [63:0]             fifo_data [DEPTH];
  logic [1:0]              fifo_flags [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        filled;
  logic                    push;
  logic                    pop;

  logic                    take;

  // Average the two references
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [7:0] mean;

      mean = 8'((9'(pixel[j][0]) + 9'(pixel[j][1]) + 9'd1) >> 1);
      row[8 * j +: 8] = compound ? mean : pixel[j][0];
    end
  end

  // Pair rows into beats
  assign push = emit & upper_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= 1'b0;
    end else if (emit) begin
      upper_valid <= ~upper_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit & ~upper_valid) begin
      upper_row <= row;
    end
  end

  // Beat queue
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= {row, upper_row};
      fifo_flags[write_pointer] <= {last_frame, last_block};
    end
  end

  // Send beats from the head of the queue. pred_ready only moves the read pointer and clears the
  // head's flag, so it reaches no data register and no counter.
  assign pred_valid = filled[read_pointer] & ~rst;
  assign pred_data = fifo_data[read_pointer];
  assign pred_last = fifo_flags[read_pointer][0];
  assign take = pred_valid & pred_ready;
  assign pop = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && 32'(write_pointer) == i) begin
          filled[i] <= 1'b1;
        end else if (pop && 32'(read_pointer) == i) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_free <= 1'b0;
      frame_out_done <= 1'b0;
    end else begin
      beat_free <= pop;
      frame_out_done <= take & fifo_flags[read_pointer][1];
    end
  end

  assign idle = ~upper_valid & (filled == '0);

endmodule
