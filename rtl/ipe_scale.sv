// Scaling unit

module ipe_scale
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  frame_regs_t frame,
  input  ref_regs_t   refs [1:3],

  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,

  output logic        piece_valid,
  input  logic        piece_ready,
  output piece_t      piece,

  output logic        idle
);

  localparam int LATENCY = 7;
  localparam logic [15:0] UNSCALED = 16'd16384;

  typedef struct packed {
    logic [1:0] plane;
    logic [2:0] width_log2;
    logic [2:0] height_log2;
    logic       two_columns;
    logic       two_rows;
    logic       compound;
    logic [1:0] filter;
    logic       last_in_block;
    logic       last_in_frame;
  } unit_t;

  typedef struct packed {
    logic signed [14:0] x0;
    logic signed [14:0] y0;
    logic [6:0]         cols;
    logic [6:0]         rows;
    logic [3:0]         frac_x;
    logic [3:0]         frac_y;
    logic [5:0]         step_x;
    logic [5:0]         step_y;
  } window_t;

  // Held job
  job_t job_q;
  logic job_held;

  // Sequencer position
  logic [1:0] plane;
  logic [1:0] sub_block;
  logic       slot;

  // Unit buffer
  unit_t      unit_meta [2];
  window_t    unit_window [2][2];
  logic [1:0] ref_frame [2][2];
  logic [1:0] unit_done;
  logic       issue_ptr;
  logic       done_ptr;
  logic       read_ptr;
  logic [1:0] units_reserved;

  // Piece position inside the head unit
  logic piece_column;
  logic piece_row;

  // Issue decode
  logic       sub8;
  logic       chroma;
  logic [1:0] block_width_log2;
  logic [1:0] block_height_log2;
  logic [2:0] unit_width_log2;
  logic [2:0] unit_height_log2;
  logic       scaled;
  logic [1:0] slot_ref;
  mv_t [3:0]  slot_mv;
  logic       last_slot;
  logic       last_unit;
  logic       issue;
  logic       reserve;
  unit_t      new_unit;

  // Issue register, feeding both axes
  logic               issue_valid;
  logic               issue_slot;
  logic               issue_last;
  logic [12:0]        issue_x;
  logic [12:0]        issue_y;
  logic signed [14:0] issue_col [4];
  logic signed [14:0] issue_row [4];
  logic               issue_average;
  logic               issue_chroma;
  logic [8:0]         issue_mi_col;
  logic [8:0]         issue_mi_row;
  logic [3:0]         issue_width8;
  logic [3:0]         issue_height8;
  logic [10:0]        issue_mi_cols;
  logic [10:0]        issue_mi_rows;
  logic [2:0]         issue_width_log2;
  logic [2:0]         issue_height_log2;
  logic [15:0]        issue_x_scale;
  logic [15:0]        issue_y_scale;

  // Result tags, aligned with the axis pipelines
  logic [LATENCY:1] tag_valid;
  logic [LATENCY:1] tag_slot;
  logic [LATENCY:1] tag_last;

  // Axis results
  logic signed [14:0] origin_x;
  logic signed [14:0] origin_y;
  logic [3:0]         frac_x;
  logic [3:0]         frac_y;
  logic [6:0]         span_x;
  logic [6:0]         span_y;
  logic [5:0]         step_x;
  logic [5:0]         step_y;

  // Output
  logic    head_ready;
  logic    emit;
  logic    last_piece;
  unit_t   head;
  window_t head_window [2];
  window_t shifted [2];

  // Accept a job
  assign job_ready = ~job_held;

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_q <= job;
    end
  end

  // Decode the block size
  always_comb begin
    sub8 = job_q.bsize < BLOCK_8X8;
    case (job_q.bsize)
      BLOCK_8X16:  {block_width_log2, block_height_log2} = {2'd0, 2'd1};
      BLOCK_16X8:  {block_width_log2, block_height_log2} = {2'd1, 2'd0};
      BLOCK_16X16: {block_width_log2, block_height_log2} = {2'd1, 2'd1};
      BLOCK_16X32: {block_width_log2, block_height_log2} = {2'd1, 2'd2};
      BLOCK_32X16: {block_width_log2, block_height_log2} = {2'd2, 2'd1};
      BLOCK_32X32: {block_width_log2, block_height_log2} = {2'd2, 2'd2};
      BLOCK_32X64: {block_width_log2, block_height_log2} = {2'd2, 2'd3};
      BLOCK_64X32: {block_width_log2, block_height_log2} = {2'd3, 2'd2};
      BLOCK_64X64: {block_width_log2, block_height_log2} = {2'd3, 2'd3};
      default:     {block_width_log2, block_height_log2} = {2'd0, 2'd0};
    endcase
  end

  // Size the unit in its plane
  assign chroma = plane != 2'd0;

  always_comb begin
    if (sub8) begin
      unit_width_log2 = 3'd2;
      unit_height_log2 = 3'd2;
    end else begin
      unit_width_log2 = 3'(block_width_log2) + 3'd3 - 3'(chroma);
      unit_height_log2 = 3'(block_height_log2) + 3'd3 - 3'(chroma);
    end
  end

  // Cut into 32x32 pieces when either reference is scaled
  always_comb begin
    scaled = refs[job_q.ref0].x_scale != UNSCALED || refs[job_q.ref0].y_scale != UNSCALED;
    if (job_q.compound) begin
      scaled = scaled || refs[job_q.ref1].x_scale != UNSCALED || refs[job_q.ref1].y_scale != UNSCALED;
    end
  end

  always_comb begin
    new_unit.plane = plane;
    new_unit.width_log2 = unit_width_log2;
    new_unit.height_log2 = unit_height_log2;
    new_unit.two_columns = 1'b0;
    new_unit.two_rows = 1'b0;
    if (scaled && unit_width_log2 == 3'd6) begin
      new_unit.width_log2 = 3'd5;
      new_unit.two_columns = 1'b1;
    end
    if (scaled && unit_height_log2 == 3'd6) begin
      new_unit.height_log2 = 3'd5;
      new_unit.two_rows = 1'b1;
    end
    new_unit.compound = job_q.compound;
    new_unit.filter = job_q.filter;
    new_unit.last_in_block = last_unit;
    new_unit.last_in_frame = last_unit && job_q.last_in_frame;
  end

  // Step through units and reference slots
  assign slot_ref = slot ? job_q.ref1 : job_q.ref0;
  assign slot_mv = slot ? job_q.mv1 : job_q.mv0;
  assign last_slot = slot || !job_q.compound;
  assign last_unit = plane == 2'd2;
  assign reserve = !slot && units_reserved != 2'd2;
  assign issue = job_held && (slot || reserve);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_held <= 1'b0;
      plane <= 2'd0;
      sub_block <= 2'd0;
      slot <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        job_held <= 1'b1;
      end
      if (issue) begin
        slot <= !last_slot;
        if (last_slot) begin
          if (sub8 && plane == 2'd0 && sub_block != 2'd3) begin
            sub_block <= sub_block + 2'd1;
          end else if (last_unit) begin
            plane <= 2'd0;
            sub_block <= 2'd0;
            job_held <= 1'b0;
          end else begin
            plane <= plane + 2'd1;
            sub_block <= 2'd0;
          end
        end
      end
    end
  end

  // Load the axis inputs
  always_ff @(posedge clk) begin
    issue_x <= chroma ? {2'd0, job_q.mi_col, 2'd0} : {1'b0, job_q.mi_col, sub_block[0], 2'd0};
    issue_y <= chroma ? {2'd0, job_q.mi_row, 2'd0} : {1'b0, job_q.mi_row, sub_block[1], 2'd0};
    issue_average <= sub8 && chroma;
    issue_chroma <= chroma;
    for (int i = 0; i < 4; i++) begin
      issue_col[i] <= '0;
      issue_row[i] <= '0;
    end
    if (sub8 && chroma) begin
      for (int i = 0; i < 4; i++) begin
        issue_col[i] <= slot_mv[i].col;
        issue_row[i] <= slot_mv[i].row;
      end
    end else begin
      issue_col[0] <= slot_mv[sub_block].col;
      issue_row[0] <= slot_mv[sub_block].row;
    end
    issue_mi_col <= job_q.mi_col;
    issue_mi_row <= job_q.mi_row;
    issue_width8 <= 4'd1 << block_width_log2;
    issue_height8 <= 4'd1 << block_height_log2;
    issue_mi_cols <= 11'((14'(frame.width) + 14'd7) >> 3);
    issue_mi_rows <= 11'((14'(frame.height) + 14'd7) >> 3);
    issue_width_log2 <= new_unit.width_log2;
    issue_height_log2 <= new_unit.height_log2;
    issue_x_scale <= refs[slot_ref].x_scale;
    issue_y_scale <= refs[slot_ref].y_scale;
    issue_slot <= slot;
    issue_last <= last_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      tag_valid <= '0;
    end else begin
      issue_valid <= issue;
      tag_valid <= {tag_valid[LATENCY-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot <= {tag_slot[LATENCY-1:1], issue_slot};
    tag_last <= {tag_last[LATENCY-1:1], issue_last};
  end

  ipe_scale_axis u_axis_x (
    .clk(clk),
    .position(issue_x),
    .vector(issue_col),
    .average(issue_average),
    .chroma(issue_chroma),
    .mi(issue_mi_col),
    .size(issue_width8),
    .mi_count(issue_mi_cols),
    .piece_log2(issue_width_log2),
    .scale(issue_x_scale),
    .origin(origin_x),
    .frac(frac_x),
    .span(span_x),
    .step(step_x)
  );

  ipe_scale_axis u_axis_y (
    .clk(clk),
    .position(issue_y),
    .vector(issue_row),
    .average(issue_average),
    .chroma(issue_chroma),
    .mi(issue_mi_row),
    .size(issue_height8),
    .mi_count(issue_mi_rows),
    .piece_log2(issue_height_log2),
    .scale(issue_y_scale),
    .origin(origin_y),
    .frac(frac_y),
    .span(span_y),
    .step(step_y)
  );

  // Record the unit when its first slot issues
  always_ff @(posedge clk) begin
    if (issue && reserve) begin
      unit_meta[issue_ptr] <= new_unit;
      ref_frame[issue_ptr][0] <= job_q.ref0;
      ref_frame[issue_ptr][1] <= job_q.ref1;
    end
  end

  // Store each slot's window as it leaves the axes
  always_ff @(posedge clk) begin
    if (tag_valid[LATENCY]) begin
      unit_window[done_ptr][tag_slot[LATENCY]] <= '{
        x0: origin_x,
        y0: origin_y,
        cols: span_x,
        rows: span_y,
        frac_x: frac_x,
        frac_y: frac_y,
        step_x: step_x,
        step_y: step_y
      };
    end
  end

  // Track buffer entries
  assign head_ready = unit_done[read_ptr];
  assign emit = head_ready && (!piece_valid || piece_ready);
  assign head = unit_meta[read_ptr];
  assign last_piece = piece_column == head.two_columns && piece_row == head.two_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_done <= 2'b00;
      issue_ptr <= 1'b0;
      done_ptr <= 1'b0;
      read_ptr <= 1'b0;
      units_reserved <= 2'd0;
      piece_column <= 1'b0;
      piece_row <= 1'b0;
    end else begin
      if (issue && reserve) begin
        issue_ptr <= !issue_ptr;
      end
      if (tag_valid[LATENCY] && tag_last[LATENCY]) begin
        unit_done[done_ptr] <= 1'b1;
        done_ptr <= !done_ptr;
      end
      if (emit) begin
        piece_column <= !last_piece && !piece_column && head.two_columns;
        if (piece_column || !head.two_columns) begin
          piece_row <= !last_piece && !piece_row;
        end
        if (last_piece) begin
          unit_done[read_ptr] <= 1'b0;
          read_ptr <= !read_ptr;
        end
      end
      units_reserved <= units_reserved + 2'(issue && reserve) - 2'(emit && last_piece);
    end
  end

  // Move the windows to the piece offset
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      head_window[r] = unit_window[read_ptr][r];
      shifted[r] = head_window[r];
      if (piece_column) begin
        shifted[r].x0 = head_window[r].x0 + 15'({head_window[r].step_x, 1'b0});
      end
      if (piece_row) begin
        shifted[r].y0 = head_window[r].y0 + 15'({head_window[r].step_y, 1'b0});
      end
    end
  end

  // Drive the piece
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else if (emit) begin
      piece_valid <= 1'b1;
    end else if (piece_ready) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      piece.last_in_block <= head.last_in_block && last_piece;
      piece.last_in_frame <= head.last_in_frame && last_piece;
      piece.compound <= head.compound;
      piece.plane <= head.plane;
      piece.filter <= head.filter;
      piece.width <= 7'd1 << head.width_log2;
      piece.height <= 7'd1 << head.height_log2;
      piece.src0 <= '{
        ref_frame: ref_frame[read_ptr][0],
        x0: shifted[0].x0,
        y0: shifted[0].y0,
        cols: shifted[0].cols,
        rows: shifted[0].rows,
        frac_x: shifted[0].frac_x,
        frac_y: shifted[0].frac_y,
        step_x: shifted[0].step_x,
        step_y: shifted[0].step_y
      };
      piece.src1 <= '{
        ref_frame: ref_frame[read_ptr][1],
        x0: shifted[1].x0,
        y0: shifted[1].y0,
        cols: shifted[1].cols,
        rows: shifted[1].rows,
        frac_x: shifted[1].frac_x,
        frac_y: shifted[1].frac_y,
        step_x: shifted[1].step_x,
        step_y: shifted[1].step_y
      };
    end
  end

  assign idle = !job_held && units_reserved == 2'd0 && !piece_valid;

endmodule
