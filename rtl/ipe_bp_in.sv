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

  logic [USED_BITS-1:0] entry [2];
  logic [1:0]           filled;
  logic                 write_ptr;
  logic                 read_ptr;
  logic                 ready_q;
  logic                 push;
  logic                 pop;
  logic                 arrived;
  logic [1:0]           arrived_kind;
  logic                 arrived_last;
  logic                 port_close;
  logic [USED_BITS-1:0] newest;
  logic [2:0]           room_used;
  logic                 hp_valid_q;
  logic [1:0]           hp_q;
  logic                 closed;
  logic                 closed_next;
  logic                 closing;
  logic                 last_open;
  logic [2:0]           deltas_left;
  logic [2:0]           header_deltas;
  logic [3:0]           new_mode;
  logic                 last_header;
  logic                 delta_in;

  assign push = bp_valid & bp_ready;
  assign pop = beat_valid & beat_ready;

  // Load the free entry at the write pointer every cycle, so that bp_valid only moves the pointer
  // and the entry flags
  always_ff @(posedge clk) begin
    if (!filled[write_ptr]) begin
      entry[write_ptr] <= bp_data[USED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      arrived <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_ptr == 1'(i)) begin
          filled[i] <= 1'b1;
        end else if (pop && read_ptr == 1'(i)) begin
          filled[i] <= 1'b0;
        end
      end
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      arrived <= push;
    end
  end

  assign beat_valid = filled[read_ptr];
  assign beat_data = {{(128 - USED_BITS){1'b0}}, entry[read_ptr]};
  assign idle = filled == 2'b00;

  // Decode the beat taken at the last edge, which sits behind the write pointer
  assign newest = entry[~write_ptr];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_mode[i] = newest[33 + 2 * i -: 2] == 2'd3;
    end
    unique case (newest[7:4])
      4'd0: header_deltas = 3'(new_mode[0]) + 3'(new_mode[1]) + 3'(new_mode[2]) + 3'(new_mode[3]);
      4'd1: header_deltas = 3'(new_mode[0]) + 3'(new_mode[1]);
      4'd2: header_deltas = 3'(new_mode[0]) + 3'(new_mode[2]);
      default: header_deltas = 3'(new_mode[0]);
    endcase
    if (!newest[2]) begin
      header_deltas = 3'd0;
    end
  end

  assign last_header = arrived & (newest[1:0] == 2'd1) & newest[3];
  assign delta_in = arrived & (newest[1:0] == 2'd2);

  // Close the port after the frame's last beat until the next frame starts
  assign closing = (last_header && header_deltas == 3'd0) || (last_open && delta_in && deltas_left == 3'd1);

  always_comb begin
    closed_next = closed;
    if (!frame_active) begin
      closed_next = 1'b0;
    end else if (closing) begin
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
      end else if (last_header) begin
        last_open <= header_deltas != 3'd0;
        deltas_left <= header_deltas;
      end else if (last_open && delta_in) begin
        last_open <= deltas_left != 3'd1;
        deltas_left <= deltas_left - 3'd1;
      end
    end
  end

  // Keep room for the beat that may arrive in the coming cycle. The beat in flight is not known yet,
  // so a cycle in which ready was high counts as an arrival.
  assign room_used = 3'(filled[0]) + 3'(filled[1]) - 3'(pop) + 3'(bp_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= frame_active & ~closed_next & (room_used <= 3'd1);
    end
  end

  // Copy the kind and last bits of every beat at the port, so that the port can close in the cycle
  // after a beat that may end the frame. The full decode reopens it a cycle later where the beat
  // was a last header still followed by delta beats.
  always_ff @(posedge clk) begin
    arrived_kind <= bp_data[1:0];
    arrived_last <= bp_data[3];
  end

  assign port_close = arrived && ((arrived_kind == 2'd1 && arrived_last)
                                  || (arrived_kind == 2'd2 && last_open && deltas_left == 3'd1));
  assign bp_ready = ready_q & ~port_close & ~rst;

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
