// Strip sequencer

module ipe_win_seq
  import ipe_pkg::*;
#(
  parameter int CREDITS = 12
)(
  input  logic        clk,
  input  logic        rst,

  // Allocated pieces
  input  logic        wpiece_valid,
  output logic        wpiece_ready,
  input  win_piece_t  wpiece,
  output logic        piece_done,
  output logic        piece_done_half,

  // Fetcher writes, which hold off reads of the same half
  input  logic [1:0]  win_we,
  input  logic [1:0]  win_half,

  // Output rows freed by the averager, two per beat
  input  logic        beat_free,

  // Window reads of the issue stage
  output logic [1:0]  read,
  output logic        read_half,
  output logic [7:0]  bank_addr [2][4],

  // Slot leaving the issue stage
  output logic        slot_valid,
  output logic [1:0]  slot_push,
  output logic        slot_emit,
  output logic [3:0]  slot_vphase [2],
  output logic [1:0]  slot_rotate [2],
  output logic [2:0]  slot_shift [2],
  output logic        slot_half,
  output logic        slot_compound,
  output logic [1:0]  slot_filter,
  output logic        slot_strip_start,
  output logic        slot_last_block,
  output logic        slot_last_frame,

  // Lane setup of the strip being walked
  output logic [3:0]  lane_phase [LANES][2],
  output logic [2:0]  lane_offset [LANES][2],

  output logic        idle
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Piece being cut into strips
  logic              piece_valid;
  win_piece_t        piece;
  logic [6:0]        piece_column;
  logic [10:0]       piece_position [2];
  logic              piece_take;
  logic              piece_last_strip;
  win_geom_t         geom [2];

  // Strip being walked
  logic              walk_valid;
  logic              walk_first;
  logic              walk_last_strip;
  logic              walk_last_block;
  logic              walk_last_frame;
  logic              walk_half;
  logic              walk_compound;
  logic [1:0]        walk_filter;
  logic [5:0]        walk_last_row;
  logic [5:0]        walk_out_row;
  logic [9:0]        walk_addr [2];
  logic [3:0]        walk_pitch [2];
  logic [5:0]        walk_step [2];
  logic [3:0]        walk_phase [2];
  logic [3:0]        walk_pending [2];
  logic [2:0]        walk_shift [2];
  logic              walk_load;

  // Strip start values from the piece registers
  logic [9:0]        start_addr [2];
  logic [2:0]        start_shift [2];
  logic [3:0]        start_phase [LANES][2];
  logic [2:0]        start_offset [LANES][2];

  // Slot decision
  logic [1:0]        push;
  logic              emit;
  logic              strip_end;
  logic              issue;
  logic              stage_ready;
  logic              stall;
  logic [5:0]        next_phase [2];
  logic [CREDIT_BITS-1:0] credit;

  // Issue stage
  logic              s0_valid;
  logic [1:0]        s0_push;
  logic              s0_emit;
  logic [3:0]        s0_vphase [2];
  logic [1:0]        s0_rotate [2];
  logic [2:0]        s0_shift [2];
  logic              s0_half;
  logic              s0_compound;
  logic [1:0]        s0_filter;
  logic              s0_strip_start;
  logic              s0_piece_end;
  logic              s0_last_block;
  logic              s0_last_frame;

  assign geom[0] = piece.geom0;
  assign geom[1] = piece.geom1;

  // Compute the start of the next strip
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [7:0] first_pixel;
      logic [6:0] lane_position;

      first_pixel = 8'(geom[r].skew) + 8'(piece_position[r][10:4]);
      start_addr[r] = geom[r].base + 10'(first_pixel[7:3]);
      start_shift[r] = first_pixel[2:0];

      for (int j = 0; j < LANES; j++) begin
        lane_position = 7'(piece_position[r][3:0]) + 7'(j) * 7'(geom[r].step_x);
        start_phase[j][r] = lane_position[3:0];
        start_offset[j][r] = lane_position[6:4];
      end
    end
  end

  assign piece_last_strip = (piece_column + 7'(LANES)) == piece.width;
  assign piece_take = piece_valid & walk_load;
  assign wpiece_ready = ~piece_valid;

  // Hold the piece and step across its strips
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else if (wpiece_valid & wpiece_ready) begin
      piece_valid <= 1'b1;
    end else if (piece_take & piece_last_strip) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wpiece_valid & wpiece_ready) begin
      piece <= wpiece;
      piece_column <= '0;
      piece_position[0] <= 11'(wpiece.geom0.frac_x);
      piece_position[1] <= 11'(wpiece.geom1.frac_x);
    end else if (piece_take) begin
      piece_column <= piece_column + 7'(LANES);
      for (int r = 0; r < 2; r++) begin
        piece_position[r] <= piece_position[r] + (11'(geom[r].step_x) << $clog2(LANES));
      end
    end
  end

  // Decide the next slot
  always_comb begin
    push[0] = walk_pending[0] != 0;
    push[1] = walk_compound & (walk_pending[1] != 0);
    emit = (walk_pending[0] <= 1) & (~walk_compound | (walk_pending[1] <= 1));
    for (int r = 0; r < 2; r++) begin
      next_phase[r] = 6'(walk_phase[r]) + walk_step[r];
    end
  end

  assign strip_end = emit & (walk_out_row == walk_last_row);
  assign stall = s0_valid & |(s0_push & win_we & ~(win_half ^ {2{s0_half}}));
  assign stage_ready = ~stall;
  assign issue = walk_valid & stage_ready & (~emit | (credit != 0));
  assign walk_load = ~walk_valid | (issue & strip_end);

  // Walk the rows of the strip
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_first <= 1'b1;
      walk_last_strip <= piece_last_strip;
      walk_last_block <= piece.last_in_block;
      walk_last_frame <= piece.last_in_frame;
      walk_half <= piece.half;
      walk_compound <= piece.compound;
      walk_filter <= piece.filter;
      walk_last_row <= 6'(piece.height - 7'd1);
      walk_out_row <= '0;
      for (int r = 0; r < 2; r++) begin
        walk_addr[r] <= start_addr[r];
        walk_pitch[r] <= geom[r].pitch;
        walk_step[r] <= geom[r].step_y;
        walk_phase[r] <= geom[r].frac_y;
        walk_pending[r] <= 4'd8;
        walk_shift[r] <= start_shift[r];
        for (int j = 0; j < LANES; j++) begin
          lane_phase[j][r] <= start_phase[j][r];
          lane_offset[j][r] <= start_offset[j][r];
        end
      end
    end else if (issue) begin
      walk_first <= 1'b0;
      if (emit) begin
        walk_out_row <= walk_out_row + 6'd1;
      end
      for (int r = 0; r < 2; r++) begin
        if (push[r]) begin
          walk_addr[r] <= walk_addr[r] + 10'(walk_pitch[r]);
        end
        if (emit) begin
          walk_phase[r] <= next_phase[r][3:0];
        end
        walk_pending[r] <= walk_pending[r] - 4'(push[r]) + (emit ? 4'(next_phase[r][5:4]) : 4'd0);
      end
    end
  end

  // Count output rows that have room in the averager
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      credit <= credit - CREDIT_BITS'(issue & emit) + (beat_free ? CREDIT_BITS'(2) : '0);
    end
  end

  // Issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else if (stage_ready) begin
      s0_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s0_push <= push;
      s0_emit <= emit;
      s0_half <= walk_half;
      s0_compound <= walk_compound;
      s0_filter <= walk_filter;
      s0_strip_start <= walk_first;
      s0_piece_end <= strip_end & walk_last_strip;
      s0_last_block <= strip_end & walk_last_strip & walk_last_block;
      s0_last_frame <= strip_end & walk_last_strip & walk_last_frame;
      for (int r = 0; r < 2; r++) begin
        s0_vphase[r] <= walk_phase[r];
        s0_rotate[r] <= walk_addr[r][1:0];
        s0_shift[r] <= walk_shift[r];
        for (int b = 0; b < 4; b++) begin
          bank_addr[r][b] <= walk_addr[r][9:2] + 8'(b < 32'(walk_addr[r][1:0]));
        end
      end
    end
  end

  assign read = {2{s0_valid & ~stall}} & s0_push;
  assign read_half = s0_half;

  assign slot_valid = s0_valid & ~stall;
  assign slot_push = s0_push;
  assign slot_emit = s0_emit;
  assign slot_vphase = s0_vphase;
  assign slot_rotate = s0_rotate;
  assign slot_shift = s0_shift;
  assign slot_half = s0_half;
  assign slot_compound = s0_compound;
  assign slot_filter = s0_filter;
  assign slot_strip_start = s0_strip_start;
  assign slot_last_block = s0_last_block;
  assign slot_last_frame = s0_last_frame;

  // Release the window after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_done <= 1'b0;
    end else begin
      piece_done <= slot_valid & s0_piece_end;
    end
  end

  always_ff @(posedge clk) begin
    piece_done_half <= s0_half;
  end

  assign idle = ~piece_valid & ~walk_valid & ~s0_valid;

endmodule
