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

  // Bits above the last delta field are zero on the link and never stored
  localparam int USED_BITS = 68;

  logic                 ready_q;
  logic [1:0]           count;
  logic                 write_ptr;
  logic                 read_ptr;
  logic [USED_BITS-1:0] entry [2];
  logic                 push;
  logic                 pop;
  logic [1:0]           count_next;
  logic                 hp_valid_q;
  logic [1:0]           hp_q;

  assign push = bp_valid & bp_ready;
  assign pop = beat_valid & beat_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Capture beats straight from the port
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= bp_data[USED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      // Leave room for the beat that can arrive while ready is seen high
      ready_q <= frame_active & (count_next != 2'd2);
    end
  end

  assign bp_ready = ready_q & ~rst;

  assign beat_valid = count != 2'd0;
  assign beat_data = {{(128 - USED_BITS){1'b0}}, entry[read_ptr]};
  assign idle = count == 2'd0;

  // Register the flags on their way out
  always_ff @(posedge clk) begin
    if (rst) begin
      hp_valid_q <= 1'b0;
    end else begin
      hp_valid_q <= hp_valid;
    end
  end

  always_ff @(posedge clk) begin
    hp_q <= hp;
  end

  assign bp_hp_valid = hp_valid_q & ~rst;
  assign bp_hp = hp_q;

endmodule
