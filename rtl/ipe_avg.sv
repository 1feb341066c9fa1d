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
  logic [POINTER_BITS:0]   count;
  logic                    push;
  logic                    pop;

  logic                    out_valid;
  logic                    out_frame;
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

  assign take = out_valid & pred_ready;
  assign pop = (count != 0) & (~out_valid | pred_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (~out_valid | pred_ready) begin
      out_valid <= count != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pred_data <= fifo_data[read_pointer];
      pred_last <= fifo_flags[read_pointer][0];
      out_frame <= fifo_flags[read_pointer][1];
    end
  end

  assign pred_valid = out_valid & ~rst;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_free <= 1'b0;
      frame_out_done <= 1'b0;
    end else begin
      beat_free <= pop;
      frame_out_done <= take & out_frame;
    end
  end

  assign idle = ~upper_valid & (count == 0) & ~out_valid;

endmodule
