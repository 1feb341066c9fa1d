// Superblock context loads

module ipe_mvp_ctx (
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_start,

  // Superblock entered by the candidate builder
  input  logic       sb_start,
  input  logic       hold,
  input  logic [5:0] sb_row,
  input  logic [5:0] sb_col,
  input  logic [5:0] sb_col_start,
  input  logic [6:0] sb_col_end,
  input  logic [6:0] sb_rows,

  // Requests to the fetcher
  output logic       ctx_req_valid,
  input  logic       ctx_req_ready,
  output logic [5:0] ctx_req_sb_row,
  output logic [5:0] ctx_req_sb_col,
  output logic [5:0] ctx_req_sb_col_start,
  output logic       ctx_req_sel,
  input  logic       ctx_done,

  output logic       sel,
  output logic       ready,
  output logic       idle
);

  typedef enum logic [1:0] {
    MEM_EMPTY,
    MEM_QUEUED,
    MEM_LOADING,
    MEM_READY
  } mem_state_t;

  mem_state_t state [2];
  logic [5:0] tag_row [2];
  logic [5:0] tag_col [2];
  logic [5:0] tag_start [2];
  logic       busy;
  logic       busy_sel;
  logic       hit;
  logic       next_valid;
  logic [5:0] next_row;
  logic [5:0] next_col;
  logic       issue;
  logic       issue_sel;

  // Match the superblock against the prefetched one
  assign hit = state[~sel] != MEM_EMPTY && tag_row[~sel] == sb_row && tag_col[~sel] == sb_col;

  // Predict the next superblock in tile raster order
  always_comb begin
    next_valid = 1'b0;
    next_row = sb_row;
    next_col = sb_col + 6'd1;
    if ({1'b0, sb_col} + 7'd1 < sb_col_end) begin
      next_valid = 1'b1;
    end else begin
      next_row = sb_row + 6'd1;
      next_col = sb_col_start;
      // A one-superblock-wide tile must wait for this superblock's write-back
      next_valid = {1'b0, sb_row} + 7'd1 < sb_rows && sb_col_start != sb_col;
    end
  end

  // Pick a queued load, the one in use first. Loads wait while a write-back
  // request is outstanding, so a read-back never overtakes the write-back it reads.
  always_comb begin
    issue = 1'b0;
    issue_sel = sel;
    if (!busy && !ctx_req_valid && !sb_start && !frame_start && !hold) begin
      if (state[sel] == MEM_QUEUED) begin
        issue = 1'b1;
      end else if (state[~sel] == MEM_QUEUED) begin
        issue = 1'b1;
        issue_sel = ~sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0] <= MEM_EMPTY;
      state[1] <= MEM_EMPTY;
      sel <= 1'b0;
      busy <= 1'b0;
      ctx_req_valid <= 1'b0;
    end else begin
      if (issue) begin
        ctx_req_valid <= 1'b1;
        ctx_req_sel <= issue_sel;
        ctx_req_sb_row <= tag_row[issue_sel];
        ctx_req_sb_col <= tag_col[issue_sel];
        ctx_req_sb_col_start <= tag_start[issue_sel];
      end

      if (ctx_req_valid && ctx_req_ready) begin
        ctx_req_valid <= 1'b0;
        busy <= 1'b1;
        busy_sel <= ctx_req_sel;
        if (state[ctx_req_sel] == MEM_QUEUED) begin
          state[ctx_req_sel] <= MEM_LOADING;
        end
      end

      // A load whose memory was taken for another superblock meanwhile stays queued
      if (ctx_done) begin
        busy <= 1'b0;
        if (state[busy_sel] == MEM_LOADING) begin
          state[busy_sel] <= MEM_READY;
        end
      end

      if (frame_start) begin
        state[0] <= MEM_EMPTY;
        state[1] <= MEM_EMPTY;
      end else if (sb_start) begin
        sel <= ~sel;
        if (!hit) begin
          state[~sel] <= MEM_QUEUED;
          tag_row[~sel] <= sb_row;
          tag_col[~sel] <= sb_col;
          tag_start[~sel] <= sb_col_start;
        end
        if (next_valid) begin
          state[sel] <= MEM_QUEUED;
        end else begin
          state[sel] <= MEM_EMPTY;
        end
        tag_row[sel] <= next_row;
        tag_col[sel] <= next_col;
        tag_start[sel] <= sb_col_start;
      end
    end
  end

  assign ready = state[sel] == MEM_READY;
  assign idle = !busy && !ctx_req_valid && state[0] != MEM_QUEUED && state[1] != MEM_QUEUED;

endmodule
