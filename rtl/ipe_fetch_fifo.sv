// Register FIFO

module ipe_fetch_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // Load the free entry at the write pointer every cycle, so that push only moves the pointer and
  // the count. A push therefore needs a free entry even when the head leaves in the same cycle.
  always_ff @(posedge clk) begin
    if (count != COUNT_BITS'(DEPTH)) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Move pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head = entries[read_pointer];

  // Check occupancy
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == COUNT_BITS'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
