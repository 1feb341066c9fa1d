// Candidate builder

module ipe_mvp
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  frame_regs_t  frame,

  // Beats from ipe_bp_in
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  output logic         hp_valid,
  output logic [1:0]   hp,

  // Jobs to ipe_scale
  output logic         job_valid,
  input  logic         job_ready,
  output job_t         job,

  // Superblock context load by the fetcher
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [5:0]   ctx_req_sb_row,
  output logic [5:0]   ctx_req_sb_col,
  output logic [5:0]   ctx_req_sb_col_start,
  output logic         ctx_req_sel,
  input  logic         ctx_done,

  // Previous-frame memory writes from the fetcher, one word a cycle
  input  logic         prev_wr_valid,
  output logic         prev_wr_ready,
  input  logic         prev_wr_sel,
  input  logic [6:0]   prev_wr_addr,
  input  logic [63:0]  prev_wr_data,

  // Superblock write-back by the fetcher
  output logic         wb_req_valid,
  input  logic         wb_req_ready,
  output logic [5:0]   wb_req_sb_row,
  output logic [5:0]   wb_req_sb_col,
  output logic         wb_req_half,
  input  logic         wb_done,

  // Write-back memory reads by the fetcher; data one cycle after the accepted request
  input  logic         wb_rd_valid,
  output logic         wb_rd_ready,
  input  logic [6:0]   wb_rd_addr,
  output logic         wb_rd_data_valid,
  output logic [63:0]  wb_rd_data,

  output logic         last_block_done,
  output logic         idle,
  input  logic         scan_en
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_START,
    ST_DRAIN,
    ST_WB,
    ST_COPY,
    ST_SWITCH,
    ST_BLOCK,
    ST_DISPATCH,
    ST_RUN,
    ST_CLAMP0,
    ST_CLAMP1,
    ST_BEST,
    ST_FORM,
    ST_FINAL
  } state_t;

  // Candidate sources
  typedef enum logic [1:0] {
    SRC_WB,
    SRC_ROW,
    SRC_PREV,
    SRC_FWD
  } src_t;

  // Sub-block vector sources
  typedef enum logic [1:0] {
    SUB_ROW_MEM,
    SUB_COLUMN,
    SUB_LEFT
  } sub_src_t;

  // Pair of vectors of one unit, second reference in the upper half
  typedef logic [59:0] mv_pair_t;

  logic gclk;
  logic gate_enable;
  logic busy;

  state_t state;

  // Frame geometry
  logic [9:0] mi_rows;
  logic [9:0] mi_cols;
  logic [6:0] sb_rows;

  assign mi_rows = 10'((frame.height + 13'd7) >> 3);
  assign mi_cols = 10'((frame.width + 13'd7) >> 3);
  assign sb_rows = 7'((frame.height + 13'd63) >> 6);

  // Header of the block in work
  logic       h_inter;
  logic       h_last;
  bsize_t     h_bsize;
  logic [8:0] h_row;
  logic [8:0] h_col;
  logic [1:0] h_ref0;
  logic [1:0] h_ref1;
  logic [1:0] h_filter;
  logic [7:0] h_modes;
  logic [8:0] h_tile_start;
  logic [8:0] h_tile_end;
  logic [9:0] tile_end;
  logic       h_load;
  logic       h_clk;

  logic       is_header;
  logic       is_delta;

  assign is_header = beat_data[1:0] == 2'd1;
  assign is_delta = beat_data[1:0] == 2'd2;

  ipe_clock_gate u_header_gate (
    .clk(clk),
    .enable(gate_enable & (h_load | rst)),
    .test_enable(scan_en),
    .gated_clk(h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_inter <= beat_data[2];
    h_last <= beat_data[3];
    h_bsize <= bsize_t'(beat_data[7:4]);
    h_row <= beat_data[16:8];
    h_col <= beat_data[25:17];
    h_ref0 <= beat_data[2] ? beat_data[27:26] : REF_NONE;
    h_ref1 <= beat_data[2] ? beat_data[29:28] : REF_NONE;
    h_filter <= beat_data[31:30];
    h_modes <= beat_data[39:32];
    h_tile_start <= beat_data[48:40];
    h_tile_end <= beat_data[57:49];
  end

  // A tile end of 512 columns wraps to 0 in its 9-bit field
  assign tile_end = (h_tile_end == 9'd0) ? 10'd512 : {1'b0, h_tile_end};

  // Block shape
  logic [3:0] width_units;
  logic [3:0] height_units;
  logic       sub8;
  logic       compound;
  logic [2:0] rs;
  logic [2:0] cs;

  always_comb begin
    unique case (h_bsize)
      BLOCK_8X16: begin width_units = 4'd1; height_units = 4'd2; end
      BLOCK_16X8: begin width_units = 4'd2; height_units = 4'd1; end
      BLOCK_16X16: begin width_units = 4'd2; height_units = 4'd2; end
      BLOCK_16X32: begin width_units = 4'd2; height_units = 4'd4; end
      BLOCK_32X16: begin width_units = 4'd4; height_units = 4'd2; end
      BLOCK_32X32: begin width_units = 4'd4; height_units = 4'd4; end
      BLOCK_32X64: begin width_units = 4'd4; height_units = 4'd8; end
      BLOCK_64X32: begin width_units = 4'd8; height_units = 4'd4; end
      BLOCK_64X64: begin width_units = 4'd8; height_units = 4'd8; end
      default: begin width_units = 4'd1; height_units = 4'd1; end
    endcase
  end

  assign sub8 = h_bsize < BLOCK_8X8;
  assign compound = h_ref1 != REF_NONE;
  assign rs = h_row[2:0];
  assign cs = h_col[2:0];

  // Edge distances in units, registered at block start
  logic signed [10:0] dist_bottom;
  logic signed [10:0] dist_right;

  always_ff @(posedge gclk) begin
    if (state == ST_START) begin
      dist_bottom <= $signed({1'b0, mi_rows}) - $signed({7'd0, height_units}) - $signed({2'b0, h_row});
      dist_right <= $signed({1'b0, mi_cols}) - $signed({7'd0, width_units}) - $signed({2'b0, h_col});
    end
  end

  // Clamp bounds for MV_BORDER (128) and the best vector (1248), in 1/8 pel
  logic signed [17:0] ref_lo_row;
  logic signed [17:0] ref_hi_row;
  logic signed [17:0] ref_lo_col;
  logic signed [17:0] ref_hi_col;
  logic signed [17:0] best_lo_row;
  logic signed [17:0] best_hi_row;
  logic signed [17:0] best_lo_col;
  logic signed [17:0] best_hi_col;

  assign ref_lo_row = -$signed({3'd0, h_row, 6'd0}) - 18'sd128;
  assign ref_hi_row = $signed({dist_bottom, 6'd0}) + 18'sd128;
  assign ref_lo_col = -$signed({3'd0, h_col, 6'd0}) - 18'sd128;
  assign ref_hi_col = $signed({dist_right, 6'd0}) + 18'sd128;
  assign best_lo_row = -$signed({3'd0, h_row, 6'd0}) - 18'sd1248;
  assign best_hi_row = $signed({dist_bottom, 6'd0}) + 18'sd1248;
  assign best_lo_col = -$signed({3'd0, h_col, 6'd0}) - 18'sd1248;
  assign best_hi_col = $signed({dist_right, 6'd0}) + 18'sd1248;

  // Sub-block sequence: 4x4 uses 0 to 3, 4x8 uses 0 and 1, 8x4 uses 0 and 2
  logic [1:0] sub;
  logic [1:0] sub_next;
  logic       sub_last;
  logic [1:0] mode;
  logic [3:0] sub_mask;
  logic [2:0] new_count;

  always_comb begin
    sub_next = sub + 2'd1;
    sub_last = 1'b1;
    sub_mask = 4'b1111;
    unique case (h_inter ? h_bsize : BLOCK_8X8)
      BLOCK_4X4: begin
        sub_last = sub == 2'd3;
        sub_mask = 4'b0001 << sub;
      end
      BLOCK_4X8: begin
        sub_last = sub == 2'd1;
        sub_mask = sub[0] ? 4'b1010 : 4'b0101;
      end
      BLOCK_8X4: begin
        sub_next = 2'd2;
        sub_last = sub == 2'd2;
        sub_mask = sub[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
      end
    endcase
  end

  assign mode = h_modes[2*sub +: 2];

  always_comb begin
    new_count = '0;
    unique case (h_bsize)
      BLOCK_4X4: new_count = 3'(h_modes[1:0] == MODE_NEW) + 3'(h_modes[3:2] == MODE_NEW)
                           + 3'(h_modes[5:4] == MODE_NEW) + 3'(h_modes[7:6] == MODE_NEW);
      BLOCK_4X8: new_count = 3'(h_modes[1:0] == MODE_NEW) + 3'(h_modes[3:2] == MODE_NEW);
      BLOCK_8X4: new_count = 3'(h_modes[1:0] == MODE_NEW) + 3'(h_modes[5:4] == MODE_NEW);
      default: new_count = 3'(h_modes[1:0] == MODE_NEW);
    endcase
  end

  // Superblock in work
  logic       have_sb;
  logic [5:0] sb_row;
  logic [5:0] sb_col;
  logic       new_sb;
  logic       right_next;
  logic       ending;
  logic       half;
  logic       half_busy [2];
  logic       half_older;
  logic       defer_pending;
  logic       wb_pending;
  logic [5:0] wb_pending_row;
  logic [5:0] wb_pending_col;
  logic       wb_pending_half;
  logic [5:0] defer_col;
  logic       ctx_sel;
  logic       ctx_ready;
  logic       ctx_idle;
  logic       sb_start;

  assign new_sb = !have_sb || h_row[8:3] != sb_row || h_col[8:3] != sb_col;
  assign right_next = h_row[8:3] == sb_row && h_col[8:3] == sb_col + 6'd1;
  assign sb_start = state == ST_SWITCH && !ctx_req_valid;

  ipe_mvp_ctx u_ctx (
    .clk(gclk),
    .rst(rst),
    .frame_start(frame_start),
    .sb_start(sb_start),
    .hold(wb_pending || wb_req_valid),
    .sb_row(h_row[8:3]),
    .sb_col(h_col[8:3]),
    .sb_col_start(h_tile_start[8:3]),
    .sb_col_end(7'((tile_end + 10'd7) >> 3)),
    .sb_rows(sb_rows),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_ready(ctx_req_ready),
    .ctx_req_sb_row(ctx_req_sb_row),
    .ctx_req_sb_col(ctx_req_sb_col),
    .ctx_req_sb_col_start(ctx_req_sb_col_start),
    .ctx_req_sel(ctx_req_sel),
    .ctx_done(ctx_done),
    .sel(ctx_sel),
    .ready(ctx_ready),
    .idle(ctx_idle)
  );

  // Write-back memory: the current superblock's half and the previous one's
  logic       wb_ce;
  logic       wb_we;
  logic [6:0] wb_addr;
  mv_word_t   wb_wdata;
  mv_word_t   wb_rdata;

  ipe_sram_128x64 u_wb (
    .clk(gclk),
    .ce(wb_ce),
    .we(wb_we),
    .addr(wb_addr),
    .wdata(wb_wdata),
    .rdata(wb_rdata)
  );

  // Motion rows: stored words in banks 0 and 1, sub-block 2 words in banks 2 and 3,
  // even columns in the even bank, at address column / 2
  logic       row_ce [4];
  logic       row_we [4];
  logic [7:0] row_addr [4];
  logic [63:0] row_wdata [4];
  logic [63:0] row_rdata [4];

  for (genvar i = 0; i < 4; i++) begin : gen_row
    ipe_sram_256x64 u_sram (
      .clk(gclk),
      .ce(row_ce[i]),
      .we(row_we[i]),
      .addr(row_addr[i]),
      .wdata(row_wdata[i]),
      .rdata(row_rdata[i])
    );
  end

  // Previous-frame memories: co-located words 0 to 63, read-back rows from 64
  logic       prev_ce [2];
  logic       prev_we [2];
  logic [6:0] prev_addr [2];
  logic [63:0] prev_rdata [2];

  for (genvar i = 0; i < 2; i++) begin : gen_prev
    ipe_sram_128x64 u_sram (
      .clk(gclk),
      .ce(prev_ce[i]),
      .we(prev_we[i]),
      .addr(prev_addr[i]),
      .wdata(prev_wr_data),
      .rdata(prev_rdata[i])
    );
  end

  // Working vectors of the block, sub-blocks 0 to 3
  mv_pair_t [3:0] work;
  logic [3:0] work_we;
  mv_pair_t   form_pair;

  for (genvar k = 0; k < 4; k++) begin : gen_work
    logic     work_clk;
    mv_pair_t value;

    ipe_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable & (work_we[k] | rst)),
      .test_enable(scan_en),
      .gated_clk(work_clk)
    );

    always_ff @(posedge work_clk) begin
      value <= form_pair;
    end

    assign work[k] = value;
  end

  // Forwarding register: the last finished block's stored word and extent
  logic       fwd_valid;
  mv_word_t   fwd_word;
  logic [8:0] fwd_row;
  logic [8:0] fwd_col;
  logic [3:0] fwd_width;
  logic [3:0] fwd_height;
  logic       fwd_half;
  logic       finalize;
  logic       fwd_clk;

  ipe_clock_gate u_fwd_gate (
    .clk(clk),
    .enable(gate_enable & (finalize | rst)),
    .test_enable(scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_word <= {h_ref1, h_ref0, work[3]};
    fwd_row <= h_row;
    fwd_col <= h_col;
    fwd_width <= width_units;
    fwd_height <= height_units;
    fwd_half <= half;
  end

  // Sub-block 1 of the last unit in each row, sub-block 2 of the last unit in each column
  mv_pair_t [7:0] left_sub;
  mv_pair_t [7:0] above_sub;

  for (genvar i = 0; i < 8; i++) begin : gen_context
    logic     left_clk;
    logic     above_clk;
    logic     left_we;
    logic     above_we;
    mv_pair_t left_value;
    mv_pair_t above_value;

    assign left_we = finalize && 4'(i) >= {1'b0, rs} && 4'(i) < {1'b0, rs} + height_units;
    assign above_we = finalize && 4'(i) >= {1'b0, cs} && 4'(i) < {1'b0, cs} + width_units;

    ipe_clock_gate u_left_gate (
      .clk(clk),
      .enable(gate_enable & (left_we | rst)),
      .test_enable(scan_en),
      .gated_clk(left_clk)
    );

    ipe_clock_gate u_above_gate (
      .clk(clk),
      .enable(gate_enable & (above_we | rst)),
      .test_enable(scan_en),
      .gated_clk(above_clk)
    );

    always_ff @(posedge left_clk) begin
      left_value <= work[1];
    end

    always_ff @(posedge above_clk) begin
      above_value <= work[2];
    end

    assign left_sub[i] = left_value;
    assign above_sub[i] = above_value;
  end

  // Job queue entry
  logic job_load;
  logic job_clk;

  ipe_clock_gate u_job_gate (
    .clk(clk),
    .enable(gate_enable & (job_load | rst)),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job.last_in_frame <= h_last;
    job.mi_row <= h_row;
    job.mi_col <= h_col;
    job.bsize <= h_bsize;
    job.compound <= compound;
    job.ref0 <= h_ref0;
    job.ref1 <= h_ref1;
    job.filter <= h_filter;
    job.mv0 <= {work[3][29:0], work[2][29:0], work[1][29:0], work[0][29:0]};
    job.mv1 <= {work[3][59:30], work[2][59:30], work[1][59:30], work[0][59:30]};
  end

  // Candidate run control
  logic       run_start;
  logic       run_active;
  logic       run_whole;
  logic       run_second;
  logic [3:0] run_index;
  logic       found_any;
  logic       lists_full;
  logic [1:0] full;

  // Issue stage: position, present test and source
  logic signed [3:0] offset_row;
  logic signed [3:0] offset_col;
  logic signed [10:0] abs_row;
  logic signed [10:0] abs_col;
  logic signed [4:0] rel_row;
  logic signed [4:0] rel_col;
  logic       is_prev;
  logic       present;
  logic       issue;
  logic       forward;
  logic       use_sub;
  src_t       issue_src;
  sub_src_t   issue_sub_src;
  logic [6:0] issue_wb_addr;
  logic [6:0] issue_prev_addr;

  ipe_mvp_pos u_pos (
    .bsize(h_bsize),
    .index(run_index[2:0]),
    .row(offset_row),
    .col(offset_col)
  );

  assign is_prev = run_index[3];
  assign abs_row = $signed({2'b0, h_row}) + 11'(offset_row);
  assign abs_col = $signed({2'b0, h_col}) + 11'(offset_col);
  assign rel_row = $signed({2'b0, rs}) + 5'(offset_row);
  assign rel_col = $signed({2'b0, cs}) + 5'(offset_col);

  always_comb begin
    if (is_prev) begin
      present = frame.use_prev_mvs;
    end else begin
      present = abs_row >= 0 && abs_row < $signed({1'b0, mi_rows})
            && abs_col >= $signed({2'b0, h_tile_start}) && abs_col < $signed({1'b0, tile_end});
    end
  end

  assign issue = run_active && present && !lists_full;

  assign forward = fwd_valid && !is_prev
                && abs_row >= $signed({2'b0, fwd_row}) && abs_row < $signed({2'b0, fwd_row}) + $signed({7'd0, fwd_height})
                && abs_col >= $signed({2'b0, fwd_col}) && abs_col < $signed({2'b0, fwd_col}) + $signed({7'd0, fwd_width});

  // Above takes sub-block 2 for sub-blocks 0 and 2, left takes sub-block 1 for 0 and 1
  always_comb begin
    use_sub = 1'b0;
    issue_sub_src = SUB_LEFT;
    if (!run_whole && !run_second && !is_prev) begin
      if (run_index[2:0] == 3'd0) begin
        use_sub = !sub[0];
        issue_sub_src = SUB_COLUMN;
        if (rs == 3'd0) begin
          issue_sub_src = SUB_ROW_MEM;
        end
      end else if (run_index[2:0] == 3'd1) begin
        use_sub = !sub[1];
      end
    end
  end

  always_comb begin
    issue_src = SRC_WB;
    issue_wb_addr = {rel_col[4] ? ~half : half, rel_row[2:0], rel_col[2:0]};
    issue_prev_addr = {1'b0, rs, cs};
    if (is_prev) begin
      issue_src = SRC_PREV;
    end else if (forward) begin
      issue_src = SRC_FWD;
    end else if (rel_row == -5'sd1) begin
      issue_src = SRC_ROW;
    end else if (rel_row[4]) begin
      issue_src = SRC_PREV;
      issue_prev_addr = (rel_row == -5'sd2 ? 7'd83 : 7'd67) + 7'(rel_col);
    end
  end

  // Memory access stage
  logic       q1_valid;
  logic       q1_second;
  src_t       q1_src;
  logic       q1_use_sub;
  sub_src_t   q1_sub_src;
  logic [2:0] q1_sub_index;
  logic [8:0] q1_column;
  logic [6:0] q1_wb_addr;
  logic [6:0] q1_prev_addr;

  always_ff @(posedge gclk) begin
    if (rst) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    q1_second <= run_second;
    q1_src <= issue_src;
    q1_use_sub <= use_sub;
    q1_sub_src <= issue_sub_src;
    q1_sub_index <= (issue_sub_src == SUB_LEFT) ? rs : cs;
    q1_column <= abs_col[8:0];
    q1_wb_addr <= issue_wb_addr;
    q1_prev_addr <= issue_prev_addr;
  end

  // Data stage
  logic       q2_valid;
  logic       q2_second;
  src_t       q2_src;
  logic       q2_use_sub;
  sub_src_t   q2_sub_src;
  logic [2:0] q2_sub_index;
  logic       q2_odd;
  mv_word_t   q2_word;
  mv_pair_t   q2_sub;

  always_ff @(posedge gclk) begin
    if (rst) begin
      q2_valid <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    q2_second <= q1_second;
    q2_src <= q1_src;
    q2_use_sub <= q1_use_sub;
    q2_sub_src <= q1_sub_src;
    q2_sub_index <= q1_sub_index;
    q2_odd <= q1_column[0];
  end

  always_comb begin
    unique case (q2_src)
      SRC_WB: q2_word = wb_rdata;
      SRC_ROW: q2_word = q2_odd ? row_rdata[1] : row_rdata[0];
      SRC_PREV: q2_word = ctx_sel ? prev_rdata[1] : prev_rdata[0];
      default: q2_word = fwd_word;
    endcase
    unique case (q2_sub_src)
      SUB_ROW_MEM: q2_sub = q2_odd ? row_rdata[3][59:0] : row_rdata[2][59:0];
      SUB_COLUMN: q2_sub = above_sub[q2_sub_index];
      default: q2_sub = left_sub[q2_sub_index];
    endcase
  end

  // Candidate register
  logic       cand_valid;
  logic       cand_second;
  mv_word_t   cand;
  mv_t        cand_neg0;
  mv_t        cand_neg1;
  logic       cand_distinct;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= q2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    cand_second <= q2_second;
    cand.ref0 <= q2_word.ref0;
    cand.ref1 <= q2_word.ref1;
    {cand.mv1, cand.mv0} <= q2_use_sub ? q2_sub : {q2_word.mv1, q2_word.mv0};
  end

  assign cand_neg0.row = -cand.mv0.row;
  assign cand_neg0.col = -cand.mv0.col;
  assign cand_neg1.row = -cand.mv1.row;
  assign cand_neg1.col = -cand.mv1.col;
  assign cand_distinct = cand.mv1 != cand.mv0;

  // Lists of the two references
  logic clamp_first;
  logic clamp_second;
  logic best_load;
  logic best_from_second;
  mv_t [1:0]  entry0;
  mv_t [1:0]  entry1;
  mv_t [1:0]  best;
  logic [1:0] best_hp;

  ipe_mvp_list u_list0 (
    .clk(gclk),
    .ref_frame(h_ref0),
    .sign_bias(frame.sign_bias),
    .allow_hp(frame.allow_hp),
    .clear(run_start),
    .cand_valid(cand_valid),
    .cand_second(cand_second),
    .cand(cand),
    .cand_neg0(cand_neg0),
    .cand_neg1(cand_neg1),
    .cand_distinct(cand_distinct),
    .clamp_first(clamp_first),
    .clamp_second(clamp_second),
    .ref_lo_row(ref_lo_row),
    .ref_hi_row(ref_hi_row),
    .ref_lo_col(ref_lo_col),
    .ref_hi_col(ref_hi_col),
    .best_load(best_load),
    .best_from_second(best_from_second),
    .best_lo_row(best_lo_row),
    .best_hi_row(best_hi_row),
    .best_lo_col(best_lo_col),
    .best_hi_col(best_hi_col),
    .full(full[0]),
    .entry0(entry0[0]),
    .entry1(entry1[0]),
    .best(best[0]),
    .best_hp(best_hp[0])
  );

  ipe_mvp_list u_list1 (
    .clk(gclk),
    .ref_frame(h_ref1),
    .sign_bias(frame.sign_bias),
    .allow_hp(frame.allow_hp),
    .clear(run_start),
    .cand_valid(cand_valid),
    .cand_second(cand_second),
    .cand(cand),
    .cand_neg0(cand_neg0),
    .cand_neg1(cand_neg1),
    .cand_distinct(cand_distinct),
    .clamp_first(clamp_first),
    .clamp_second(clamp_second),
    .ref_lo_row(ref_lo_row),
    .ref_hi_row(ref_hi_row),
    .ref_lo_col(ref_lo_col),
    .ref_hi_col(ref_hi_col),
    .best_load(best_load),
    .best_from_second(best_from_second),
    .best_lo_row(best_lo_row),
    .best_hi_row(best_hi_row),
    .best_lo_col(best_lo_col),
    .best_hi_col(best_hi_col),
    .full(full[1]),
    .entry0(entry0[1]),
    .entry1(entry1[1]),
    .best(best[1]),
    .best_hp(best_hp[1])
  );

  assign lists_full = full[0] && (full[1] || !compound);

  // Form the vectors of one sub-block
  logic need_delta;
  logic delta_take;
  logic hp_wait;
  logic [2:0] hp_owed;

  assign need_delta = h_inter && mode == MODE_NEW;
  assign delta_take = state == ST_FORM && need_delta && hp_wait && beat_valid && is_delta;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      mv_t  near_target;
      mv_t  work_sub0;
      mv_t  work_sub1;
      mv_t  work_sub2;
      mv_t  formed;
      logic [MV_BITS-1:0] delta_row;
      logic [MV_BITS-1:0] delta_col;

      work_sub0 = work[0][30*j +: 30];
      work_sub1 = work[1][30*j +: 30];
      work_sub2 = work[2][30*j +: 30];
      delta_row = beat_data[4 + 32*j +: MV_BITS];
      delta_col = beat_data[20 + 32*j +: MV_BITS];
      near_target = (sub == 2'd3) ? work_sub2 : work_sub0;

      formed = '0;
      if (!h_inter || (j == 1 && !compound) || mode == MODE_ZERO) begin
        formed = '0;
      end else if (mode == MODE_NEW) begin
        formed.row = best[j].row + delta_row;
        formed.col = best[j].col + delta_col;
      end else if (!sub8) begin
        formed = best[j];
      end else if (mode == MODE_NEAREST) begin
        formed = (sub == 2'd0) ? entry0[j] : near_target;
      end else if (sub == 2'd0) begin
        formed = entry1[j];
      end else if (sub == 2'd3 && work_sub1 != near_target) begin
        formed = work_sub1;
      end else if (sub == 2'd3 && work_sub0 != near_target) begin
        formed = work_sub0;
      end else if (entry0[j] != near_target) begin
        formed = entry0[j];
      end else if (entry1[j] != near_target) begin
        formed = entry1[j];
      end
      form_pair[30*j +: 30] = formed;
    end
  end

  assign work_we = (state == ST_FORM && (!need_delta || delta_take)) ? sub_mask : 4'b0000;

  // Background writes of the last block's words
  logic       writer_busy;
  logic [2:0] writer_row;
  logic [2:0] writer_col;
  logic       writer_go;
  logic       writer_last;

  // Copy of a finished superblock's bottom row into the motion rows
  logic [3:0] copy_index;
  logic       copy_deferred;
  logic [2:0] copy_unit;
  logic       copy_stored;
  logic       copy_issue;
  logic       copy_done;
  logic       cw_valid;
  logic       cw_forward;
  logic       copy_forward;
  logic       cw_stored;
  logic       cw_sub;
  logic [8:0] cw_column;
  logic [2:0] cw_unit;

  assign copy_deferred = copy_index < 4'd3;
  assign copy_unit = copy_deferred ? 3'(copy_index + 4'd5) : 3'(copy_index - 4'd3);
  assign copy_stored = copy_deferred ? defer_pending : (!right_next || copy_unit < 3'd5);
  assign copy_issue = state == ST_COPY && !copy_done;
  assign copy_done = copy_index == 4'd11;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= copy_issue;
    end
  end

  // The last block of the superblock can still be in the writer, so take its word from the forwarding register
  assign copy_forward = fwd_valid && !copy_deferred
                     && {sb_row, 3'd7} >= fwd_row && {1'b0, sb_row, 3'd7} < {1'b0, fwd_row} + {6'd0, fwd_height}
                     && {sb_col, copy_unit} >= fwd_col && {1'b0, sb_col, copy_unit} < {1'b0, fwd_col} + {6'd0, fwd_width};

  always_ff @(posedge gclk) begin
    cw_forward <= copy_forward;
    cw_stored <= copy_stored;
    cw_sub <= !copy_deferred;
    cw_column <= {copy_deferred ? defer_col : sb_col, copy_unit};
    cw_unit <= copy_unit;
  end

  // Write-back memory port: candidate reads, then copy reads, then block writes, then the fetcher
  logic rank_wb;
  logic copy_wb;
  logic writer_wb;
  logic fetch_wb;

  assign rank_wb = q1_valid && q1_src == SRC_WB;
  assign copy_wb = copy_issue && copy_stored && !copy_forward;
  assign writer_go = writer_busy && !half_busy[fwd_half] && !rank_wb && !copy_wb;
  assign writer_wb = writer_go;
  assign fetch_wb = wb_rd_valid && !rank_wb && !copy_wb && !writer_wb;
  assign wb_rd_ready = fetch_wb;

  always_comb begin
    wb_ce = rank_wb || copy_wb || writer_wb || fetch_wb;
    wb_we = writer_wb;
    wb_wdata = fwd_word;
    if (rank_wb) begin
      wb_addr = q1_wb_addr;
    end else if (copy_wb) begin
      wb_addr = {copy_deferred ? ~half : half, 3'd7, copy_unit};
    end else if (writer_wb) begin
      wb_addr = {fwd_half, fwd_row[2:0] + writer_row, fwd_col[2:0] + writer_col};
    end else begin
      wb_addr = wb_rd_addr;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      wb_rd_data_valid <= 1'b0;
    end else begin
      wb_rd_data_valid <= fetch_wb;
    end
  end

  assign wb_rd_data = wb_rdata;

  // Motion row ports: candidate reads, or the copy's writes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_ce[i] = 1'b0;
      row_we[i] = 1'b0;
      row_addr[i] = q1_column[8:1];
      row_wdata[i] = (i < 2) ? (cw_forward ? fwd_word : wb_rdata) : {4'd0, above_sub[cw_unit]};
      if (cw_valid) begin
        row_addr[i] = cw_column[8:1];
        if (2'(i) == {1'b0, cw_column[0]}) begin
          row_ce[i] = cw_stored;
          row_we[i] = 1'b1;
        end else if (2'(i) == {1'b1, cw_column[0]}) begin
          row_ce[i] = cw_sub;
          row_we[i] = 1'b1;
        end
      end else if (q1_valid) begin
        if (2'(i) == {1'b0, q1_column[0]}) begin
          row_ce[i] = q1_src == SRC_ROW;
        end else if (2'(i) == {1'b1, q1_column[0]}) begin
          row_ce[i] = q1_use_sub && q1_sub_src == SUB_ROW_MEM;
        end
      end
    end
  end

  // Previous-frame ports: candidate reads before the fetcher's writes
  logic rank_prev;

  assign rank_prev = q1_valid && q1_src == SRC_PREV;
  assign prev_wr_ready = !rank_prev;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (rank_prev && ctx_sel == 1'(i)) begin
        prev_ce[i] = 1'b1;
        prev_we[i] = 1'b0;
        prev_addr[i] = q1_prev_addr;
      end else begin
        prev_ce[i] = prev_wr_valid && prev_wr_ready && prev_wr_sel == 1'(i);
        prev_we[i] = 1'b1;
        prev_addr[i] = prev_wr_addr;
      end
    end
  end

  // Main sequence
  logic final_ok;
  logic need_run;
  logic skip_whole;

  assign need_run = mode == MODE_NEAR || (mode == MODE_NEAREST && sub == 2'd0);
  assign skip_whole = !h_inter || (!sub8 && mode == MODE_ZERO) || (sub8 && new_count == 3'd0);
  assign final_ok = !writer_busy && (!h_inter || !job_valid || job_ready);
  assign finalize = state == ST_FINAL && final_ok;
  assign job_load = finalize && h_inter;
  assign h_load = state == ST_IDLE && beat_valid && is_header;
  assign run_start = ctx_ready && ((state == ST_BLOCK && !skip_whole) || (state == ST_DISPATCH && need_run));
  assign clamp_first = state == ST_CLAMP0;
  assign clamp_second = state == ST_CLAMP1;
  assign best_load = state == ST_BEST;
  assign best_from_second = !sub8 && mode == MODE_NEAR;

  always_comb begin
    beat_ready = 1'b0;
    if (state == ST_IDLE) begin
      beat_ready = 1'b1;
    end else if (delta_take) begin
      beat_ready = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= ST_IDLE;
      have_sb <= 1'b0;
      ending <= 1'b0;
      half <= 1'b0;
      half_busy[0] <= 1'b0;
      half_busy[1] <= 1'b0;
      half_older <= 1'b0;
      defer_pending <= 1'b0;
      wb_pending <= 1'b0;
      wb_req_valid <= 1'b0;
      fwd_valid <= 1'b0;
      run_active <= 1'b0;
      job_valid <= 1'b0;
      hp_valid <= 1'b0;
      hp_wait <= 1'b0;
      hp_owed <= '0;
      writer_busy <= 1'b0;
      copy_index <= '0;
      last_block_done <= 1'b0;
    end else begin
      hp_valid <= 1'b0;

      // Job handshake
      if (job_valid && job_ready) begin
        job_valid <= 1'b0;
      end
      if (job_load) begin
        job_valid <= 1'b1;
      end

      // Write-back completions arrive in request order
      if (wb_done) begin
        half_busy[half_older] <= 1'b0;
        half_older <= ~half_older;
      end
      if (wb_req_valid && wb_req_ready) begin
        wb_req_valid <= 1'b0;
        half_busy[wb_req_half] <= 1'b1;
        if (!half_busy[0] && !half_busy[1]) begin
          half_older <= wb_req_half;
        end
      end

      // Request a superblock's write-back once its last block is written
      if (wb_pending && !writer_busy && !wb_req_valid) begin
        wb_pending <= 1'b0;
        wb_req_valid <= 1'b1;
        wb_req_sb_row <= wb_pending_row;
        wb_req_sb_col <= wb_pending_col;
        wb_req_half <= wb_pending_half;
      end

      // Flags for the delta beats, one pulse per beat
      if (hp_owed != 3'd0 && !hp_wait) begin
        hp_valid <= 1'b1;
        hp <= {best_hp[1] && compound, best_hp[0]};
        hp_owed <= hp_owed - 3'd1;
        hp_wait <= 1'b1;
      end
      if (delta_take) begin
        hp_wait <= 1'b0;
      end

      // Block writes
      if (writer_go) begin
        writer_col <= writer_col + 3'd1;
        if (writer_col == 3'(fwd_width - 4'd1)) begin
          writer_col <= 3'd0;
          writer_row <= writer_row + 3'd1;
        end
        if (writer_last) begin
          writer_busy <= 1'b0;
        end
      end

      // Candidate issue
      if (run_active) begin
        if (run_index == 4'd8) begin
          run_second <= 1'b1;
          run_index <= found_any ? 4'd0 : 4'd8;
          if (run_second) begin
            run_active <= 1'b0;
          end
        end else begin
          run_index <= run_index + 4'd1;
          if (!run_second && present) begin
            found_any <= 1'b1;
          end
        end
        if (lists_full) begin
          run_active <= 1'b0;
        end
      end

      unique case (state)
        ST_IDLE: begin
          if (h_load) begin
            sub <= 2'd0;
            state <= ST_START;
          end
        end

        ST_START: begin
          if (!new_sb) begin
            state <= ST_BLOCK;
          end else if (have_sb) begin
            ending <= 1'b0;
            state <= ST_WB;
          end else begin
            state <= ST_SWITCH;
          end
        end

        ST_DRAIN: begin
          if (!wb_pending && !wb_req_valid) begin
            wb_pending <= 1'b1;
            wb_pending_row <= sb_row;
            wb_pending_col <= sb_col;
            wb_pending_half <= half;
            state <= ST_WB;
          end
        end

        ST_WB: begin
          if (!wb_pending && !wb_req_valid) begin
            if (ending) begin
              have_sb <= 1'b0;
              state <= ST_IDLE;
            end else begin
              copy_index <= defer_pending ? 4'd0 : 4'd3;
              state <= ST_COPY;
            end
          end
        end

        ST_COPY: begin
          if (copy_done) begin
            defer_pending <= right_next;
            defer_col <= sb_col;
            wb_pending <= 1'b1;
            wb_pending_row <= sb_row;
            wb_pending_col <= sb_col;
            wb_pending_half <= half;
            state <= ST_SWITCH;
          end else begin
            copy_index <= copy_index + 4'd1;
          end
        end

        ST_SWITCH: begin
          if (sb_start) begin
            have_sb <= 1'b1;
            sb_row <= h_row[8:3];
            sb_col <= h_col[8:3];
            half <= ~half;
            state <= ST_BLOCK;
          end
        end

        ST_BLOCK: begin
          if (skip_whole) begin
            state <= ST_FORM;
            if (sub8 && h_inter) begin
              state <= ST_DISPATCH;
            end
          end else if (run_start) begin
            run_whole <= 1'b1;
            state <= ST_RUN;
          end
        end

        ST_DISPATCH: begin
          if (!need_run) begin
            state <= ST_FORM;
          end else if (run_start) begin
            run_whole <= 1'b0;
            state <= ST_RUN;
          end
        end

        ST_RUN: begin
          if (!run_active && !q1_valid && !q2_valid && !cand_valid) begin
            state <= ST_CLAMP0;
          end
        end

        ST_CLAMP0: begin
          state <= ST_CLAMP1;
        end

        ST_CLAMP1: begin
          state <= ST_FORM;
          if (run_whole) begin
            state <= ST_BEST;
          end
        end

        ST_BEST: begin
          hp_owed <= new_count;
          state <= ST_FORM;
          if (sub8) begin
            state <= ST_DISPATCH;
          end
        end

        ST_FORM: begin
          if (!need_delta || delta_take) begin
            if (sub_last) begin
              state <= ST_FINAL;
            end else begin
              sub <= sub_next;
              state <= ST_DISPATCH;
            end
          end
        end

        ST_FINAL: begin
          if (final_ok) begin
            fwd_valid <= 1'b1;
            writer_busy <= 1'b1;
            writer_row <= 3'd0;
            writer_col <= 3'd0;
            if (h_last) begin
              ending <= 1'b1;
              state <= ST_DRAIN;
            end else begin
              state <= ST_IDLE;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase

      // Start a run
      if (run_start) begin
        run_active <= 1'b1;
        run_second <= 1'b0;
        run_index <= 4'd0;
        found_any <= 1'b0;
      end

      // The frame's last block is done once its job has left and its superblock is written back
      if (ending && !have_sb && !job_valid) begin
        last_block_done <= 1'b1;
      end

      if (frame_start) begin
        have_sb <= 1'b0;
        fwd_valid <= 1'b0;
        defer_pending <= 1'b0;
        ending <= 1'b0;
        last_block_done <= 1'b0;
      end
    end
  end

  assign writer_last = writer_row == 3'(fwd_height - 4'd1) && writer_col == 3'(fwd_width - 4'd1);

  // Idle and clock gate
  assign busy = state != ST_IDLE || job_valid || writer_busy || !ctx_idle || wb_pending || wb_req_valid
             || half_busy[0] || half_busy[1] || hp_valid || hp_owed != 3'd0 || wb_rd_data_valid
             || q1_valid || q2_valid || cand_valid || cw_valid;

  assign idle = !busy && !beat_valid;

  // Inner gates take clk and this enable, because a gate behind another made the tree builder add long delay chains
  assign gate_enable = busy | rst | beat_valid | frame_start | ctx_done | prev_wr_valid | wb_rd_valid | wb_done
                     | (ending & ~last_block_done);

  ipe_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

endmodule
