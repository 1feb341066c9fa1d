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
  logic                 closed;
  logic                 closed_next;
  logic                 last_open;
  logic [2:0]           deltas_left;
  logic [2:0]           header_deltas;
  logic [3:0]           new_mode;
  logic                 push_last_header;
  logic                 push_delta;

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

  // Count the delta beats that follow a header
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_mode[i] = bp_data[33 + 2 * i -: 2] == 2'd3;
    end
    unique case (bp_data[7:4])
      4'd0: header_deltas = 3'(new_mode[0]) + 3'(new_mode[1]) + 3'(new_mode[2]) + 3'(new_mode[3]);
      4'd1: header_deltas = 3'(new_mode[0]) + 3'(new_mode[1]);
      4'd2: header_deltas = 3'(new_mode[0]) + 3'(new_mode[2]);
      default: header_deltas = 3'(new_mode[0]);
    endcase
    if (!bp_data[2]) begin
      header_deltas = 3'd0;
    end
  end

  assign push_last_header = push & (bp_data[1:0] == 2'd1) & bp_data[3];
  assign push_delta = push & (bp_data[1:0] == 2'd2);

  // Close the port after the frame's last beat until the next frame starts
  always_comb begin
    closed_next = closed;
    if (!frame_active) begin
      closed_next = 1'b0;
    end else if (push_last_header && header_deltas == 3'd0) begin
      closed_next = 1'b1;
    end else if (last_open && push_delta && deltas_left == 3'd1) begin
      closed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
      last_open <= 1'b0;
      deltas_left <= '0;
    end else begin
      closed <= closed_next;
      if (!frame_active) begin
        last_open <= 1'b0;
      end else if (push_last_header) begin
        last_open <= header_deltas != 3'd0;
        deltas_left <= header_deltas;
      end else if (last_open && push_delta) begin
        last_open <= deltas_left != 3'd1;
        deltas_left <= deltas_left - 3'd1;
      end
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
      ready_q <= frame_active & ~closed_next & (count_next != 2'd2);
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
