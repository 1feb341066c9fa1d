// Fetcher and AXI4 master

module ipe_fetch
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  frame_regs_t  frame,
  input  ref_regs_t    refs [1:3],

  // Pieces from ipe_scale
  input  logic         piece_valid,
  output logic         piece_ready,
  input  piece_t       piece,

  // Window writes, two words a cycle, one port for each reference
  output logic [1:0]   win_we,
  output logic [1:0]   win_half,
  output logic [9:0]   win_addr [2],
  output logic [1:0]   win_mask [2],
  output logic [127:0] win_data [2],

  // Allocated pieces to ipe_win, and pieces finished by the lanes
  output logic         wpiece_valid,
  input  logic         wpiece_ready,
  output win_piece_t   wpiece,
  input  logic         piece_done,
  input  logic         piece_done_half,

  // Context load and write-back service for ipe_mvp
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic [5:0]   ctx_req_sb_row,
  input  logic [5:0]   ctx_req_sb_col,
  input  logic [5:0]   ctx_req_sb_col_start,
  input  logic         ctx_req_sel,
  output logic         ctx_done,
  output logic         prev_wr_valid,
  input  logic         prev_wr_ready,
  output logic         prev_wr_sel,
  output logic [6:0]   prev_wr_addr,
  output logic [63:0]  prev_wr_data,
  input  logic         wb_req_valid,
  output logic         wb_req_ready,
  input  logic [5:0]   wb_req_sb_row,
  input  logic [5:0]   wb_req_sb_col,
  input  logic         wb_req_half,
  output logic         wb_done,
  output logic         wb_rd_valid,
  input  logic         wb_rd_ready,
  output logic [6:0]   wb_rd_addr,
  input  logic         wb_rd_data_valid,
  input  logic [63:0]  wb_rd_data,

  // AXI4 master, registered at the boundary
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic         axi_error,
  output logic         idle,
  input  logic         scan_en
);

  localparam int QUEUE_DEPTH = 8;
  localparam int HALF_WORDS = 1024;

  logic core_clk;
  logic busy;
  logic clock_enable;

  // Stop the clock while nothing is in flight
  assign clock_enable = rst || busy || piece_valid || ctx_req_valid || wb_req_valid || piece_done;

  ipe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // Piece intake
  logic held;
  logic accept;
  logic [4:1] stage;
  logic leave;

  // Piece fields that pass through to the window buffer
  typedef struct packed {
    logic       last_in_block;
    logic       last_in_frame;
    logic       compound;
    logic [1:0] filter;
    logic [6:0] width;
    logic [6:0] height;
    logic [3:0] frac_x0;
    logic [3:0] frac_y0;
    logic [5:0] step_x0;
    logic [5:0] step_y0;
    logic [3:0] frac_x1;
    logic [3:0] frac_y1;
    logic [5:0] step_x1;
    logic [5:0] step_y1;
  } held_t;

  held_t piece_held;

  assign piece_ready = !held;
  assign accept = piece_valid && !held;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      held <= 1'b0;
      stage <= '0;
    end else begin
      if (accept) begin
        held <= 1'b1;
      end else if (leave) begin
        held <= 1'b0;
      end
      stage[1] <= accept;
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      stage[4] <= stage[3] || (stage[4] && !leave);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      piece_held <= '{
        last_in_block: piece.last_in_block,
        last_in_frame: piece.last_in_frame,
        compound: piece.compound,
        filter: piece.filter,
        width: piece.width,
        height: piece.height,
        frac_x0: piece.src0.frac_x,
        frac_y0: piece.src0.frac_y,
        step_x0: piece.src0.step_x,
        step_y0: piece.src0.step_y,
        frac_x1: piece.src1.frac_x,
        frac_y1: piece.src1.frac_y,
        step_x1: piece.src1.step_x,
        step_y1: piece.src1.step_y
      };
    end
  end

  // Window geometry of both references
  logic [31:0] row_address [2];
  logic [15:0] stride [2];
  logic signed [15:0] top [2];
  logic [12:0] last_row [2];
  logic [6:0] rows [2];
  logic [3:0] pitch [2];
  logic [2:0] skew [2];
  logic [10:0] size [2];
  logic [2:0] beats [2];
  logic signed [4:0] first_word [2];
  logic [3:0] left_words [2];
  logic signed [5:0] edge_word [2];
  logic [3:0] edge_column [2];
  logic odd_start [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_geometry
    ipe_fetch_geometry u_geometry (
      .clk(core_clk),
      .load_select(accept),
      .load_clamp(stage[1]),
      .load_span(stage[2]),
      .load_address(stage[3]),
      .source(slot == 0 ? piece.src0 : piece.src1),
      .plane(piece.plane),
      .refs(refs),
      .row_address(row_address[slot]),
      .stride(stride[slot]),
      .top(top[slot]),
      .last_row(last_row[slot]),
      .rows(rows[slot]),
      .pitch(pitch[slot]),
      .skew(skew[slot]),
      .size(size[slot]),
      .beats(beats[slot]),
      .first_word(first_word[slot]),
      .left_words(left_words[slot]),
      .edge_word(edge_word[slot]),
      .edge_column(edge_column[slot]),
      .odd_start(odd_start[slot])
    );
  end

  // Queue allocated pieces with the edge geometry the beat steering needs
  typedef struct packed {
    logic [3:0]        left_words;
    logic signed [5:0] edge_word;
    logic [3:0]        edge_column;
    logic              odd_start;
  } edge_t;

  typedef struct packed {
    win_piece_t piece;
    edge_t      edge0;
    edge_t      edge1;
  } entry_t;

  entry_t queue [QUEUE_DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] done_pointer;
  logic [3:0] read_pointer;
  logic queue_full;
  entry_t new_entry;

  // Window halves
  logic half;
  logic [10:0] free0;
  logic [10:0] free1;
  logic [10:0] room0;
  logic [10:0] room1;
  logic [7:0] in_half [2];
  logic allocated;
  logic [9:0] base0;
  logic [9:0] base1;
  logic [2:0] index;
  logic slot_sel;
  logic fits;
  logic allocate;
  logic switch_half;
  logic window_valid;
  logic window_ready;
  logic window_last_slot;

  always_comb begin
    queue_full = write_pointer - read_pointer == 4'(QUEUE_DEPTH);
    fits = size[0] <= room0 && (!piece_held.compound || size[1] <= room1);
    allocate = stage[4] && !allocated && fits && !queue_full;
    switch_half = stage[4] && !allocated && !fits && in_half[!half] == '0;
  end

  always_comb begin
    new_entry.piece.last_in_block = piece_held.last_in_block;
    new_entry.piece.last_in_frame = piece_held.last_in_frame;
    new_entry.piece.compound = piece_held.compound;
    new_entry.piece.filter = piece_held.filter;
    new_entry.piece.width = piece_held.width;
    new_entry.piece.height = piece_held.height;
    new_entry.piece.half = half;
    new_entry.piece.geom0 = '{
      base: free0[9:0],
      pitch: pitch[0],
      skew: skew[0],
      frac_x: piece_held.frac_x0,
      frac_y: piece_held.frac_y0,
      step_x: piece_held.step_x0,
      step_y: piece_held.step_y0
    };
    new_entry.piece.geom1 = '{
      base: free1[9:0],
      pitch: pitch[1],
      skew: skew[1],
      frac_x: piece_held.frac_x1,
      frac_y: piece_held.frac_y1,
      step_x: piece_held.step_x1,
      step_y: piece_held.step_y1
    };
    new_entry.edge0 = '{left_words[0], edge_word[0], edge_column[0], odd_start[0]};
    new_entry.edge1 = '{left_words[1], edge_word[1], edge_column[1], odd_start[1]};
  end

  // Allocate both references in the current half, or move to the other one once it has drained.
  // The room left in the half is kept beside the fill, so that the fit is a compare without an add.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      half <= 1'b0;
      free0 <= '0;
      free1 <= '0;
      room0 <= 11'(HALF_WORDS);
      room1 <= 11'(HALF_WORDS);
      in_half[0] <= '0;
      in_half[1] <= '0;
      allocated <= 1'b0;
      slot_sel <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (switch_half) begin
        half <= !half;
        free0 <= '0;
        free1 <= '0;
        room0 <= 11'(HALF_WORDS);
        room1 <= 11'(HALF_WORDS);
      end
      if (allocate) begin
        allocated <= 1'b1;
        free0 <= free0 + size[0];
        room0 <= room0 - size[0];
        if (piece_held.compound) begin
          free1 <= free1 + size[1];
          room1 <= room1 - size[1];
        end
        write_pointer <= write_pointer + 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        in_half[h] <= in_half[h] + 8'(allocate && half == 1'(h)) - 8'(piece_done && piece_done_half == 1'(h));
      end
      if (leave) begin
        allocated <= 1'b0;
        slot_sel <= 1'b0;
      end else if (window_valid && window_ready) begin
        slot_sel <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      queue[write_pointer[2:0]] <= new_entry;
      base0 <= free0[9:0];
      base1 <= free1[9:0];
      index <= write_pointer[2:0];
    end
  end

  // Hand each reference to the row walker
  assign window_valid = stage[4] && allocated;
  assign window_last_slot = slot_sel || !piece_held.compound;
  assign leave = window_valid && window_ready && window_last_slot;

  logic row_valid;
  logic row_take;
  logic [31:0] row_burst_address;
  logic [7:0] row_length;
  logic row_slot;
  logic [2:0] row_index;
  logic [9:0] row_word;
  logic row_first;
  logic row_last;
  logic signed [4:0] row_first_word;
  logic row_piece_last;
  logic rows_active;

  ipe_fetch_rows u_rows (
    .clk(core_clk),
    .rst(rst),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_address(row_address[slot_sel]),
    .window_stride(stride[slot_sel]),
    .window_top(top[slot_sel]),
    .window_last_row(last_row[slot_sel]),
    .window_rows(rows[slot_sel]),
    .window_pitch(pitch[slot_sel]),
    .window_beats(beats[slot_sel]),
    .window_first_word(first_word[slot_sel]),
    .window_base(slot_sel ? base1 : base0),
    .window_index(index),
    .window_slot(slot_sel),
    .window_last_slot(window_last_slot),
    .burst_valid(row_valid),
    .burst_take(row_take),
    .burst_address(row_burst_address),
    .burst_length(row_length),
    .burst_slot(row_slot),
    .burst_index(row_index),
    .burst_word(row_word),
    .burst_first(row_first),
    .burst_last(row_last),
    .burst_first_word(row_first_word),
    .burst_piece_last(row_piece_last),
    .active(rows_active)
  );

  // Vector context and write-back
  logic context_valid;
  logic context_take;
  logic [31:0] context_address;
  logic [7:0] context_length;
  logic [1:0] context_kind;
  logic [5:0] context_word;
  logic context_sel;
  logic context_final;
  logic context_written;
  logic context_active;
  logic writeback_busy;
  logic writeback_ready;

  // Start no write-back while a context load runs, so its read-back never follows an unanswered write
  assign wb_req_ready = writeback_ready && ctx_req_ready;
  logic write_error;
  logic writeback_active;

  ipe_fetch_context u_context (
    .clk(core_clk),
    .rst(rst),
    .frame(frame),
    .request_valid(ctx_req_valid),
    .request_ready(ctx_req_ready),
    .request_row(ctx_req_sb_row),
    .request_column(ctx_req_sb_col),
    .request_column_start(ctx_req_sb_col_start),
    .request_sel(ctx_req_sel),
    .done(ctx_done),
    .writeback_busy(writeback_busy),
    .burst_valid(context_valid),
    .burst_take(context_take),
    .burst_address(context_address),
    .burst_length(context_length),
    .burst_kind(context_kind),
    .burst_word(context_word),
    .burst_sel(context_sel),
    .burst_final(context_final),
    .written(context_written),
    .active(context_active)
  );

  ipe_fetch_writeback u_writeback (
    .clk(core_clk),
    .rst(rst),
    .frame(frame),
    .request_valid(wb_req_valid && ctx_req_ready),
    .request_ready(writeback_ready),
    .request_row(wb_req_sb_row),
    .request_column(wb_req_sb_col),
    .request_half(wb_req_half),
    .done(wb_done),
    .read_valid(wb_rd_valid),
    .read_ready(wb_rd_ready),
    .read_address(wb_rd_addr),
    .read_data_valid(wb_rd_data_valid),
    .read_data(wb_rd_data),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .busy(writeback_busy),
    .write_error(write_error),
    .active(writeback_active)
  );

  // Read port and beat steering
  logic [2:0] geometry_index;
  logic geometry_slot;
  entry_t geometry_entry;
  edge_t geometry_edge;
  logic piece_written;
  logic read_error;
  logic read_active;
  logic write_half;
  logic [9:0] write_address;
  logic [1:0] write_mask;
  logic [127:0] write_data;

  assign geometry_entry = queue[geometry_index];
  assign geometry_edge = geometry_slot ? geometry_entry.edge1 : geometry_entry.edge0;

  ipe_fetch_read u_read (
    .clk(core_clk),
    .rst(rst),
    .window_valid(row_valid),
    .window_take(row_take),
    .window_address(row_burst_address),
    .window_length(row_length),
    .window_slot(row_slot),
    .window_index(row_index),
    .window_word(row_word),
    .window_first(row_first),
    .window_last(row_last),
    .window_first_word(row_first_word),
    .window_piece_last(row_piece_last),
    .context_valid(context_valid),
    .context_take(context_take),
    .context_address(context_address),
    .context_length(context_length),
    .context_sel(context_sel),
    .context_kind(context_kind),
    .context_word(context_word),
    .context_final(context_final),
    .geometry_index(geometry_index),
    .geometry_slot(geometry_slot),
    .geometry_pitch(geometry_slot ? geometry_entry.piece.geom1.pitch : geometry_entry.piece.geom0.pitch),
    .geometry_half(geometry_entry.piece.half),
    .geometry_left_words(geometry_edge.left_words),
    .geometry_edge_word(geometry_edge.edge_word),
    .geometry_edge_column(geometry_edge.edge_column),
    .geometry_odd_start(geometry_edge.odd_start),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .win_we(win_we),
    .win_half(write_half),
    .win_addr(write_address),
    .win_mask(write_mask),
    .win_data(write_data),
    .prev_wr_valid(prev_wr_valid),
    .prev_wr_ready(prev_wr_ready),
    .prev_wr_sel(prev_wr_sel),
    .prev_wr_addr(prev_wr_addr),
    .prev_wr_data(prev_wr_data),
    .piece_written(piece_written),
    .context_written(context_written),
    .read_error(read_error),
    .active(read_active)
  );

  // Only one reference port writes in a cycle, so both share one set of registers
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign win_half[port] = write_half;
    assign win_addr[port] = write_address;
    assign win_mask[port] = write_mask;
    assign win_data[port] = write_data;
  end

  // Send written pieces in order
  logic send;

  assign send = done_pointer != read_pointer && (!wpiece_valid || wpiece_ready);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      done_pointer <= '0;
      read_pointer <= '0;
      wpiece_valid <= 1'b0;
    end else begin
      done_pointer <= done_pointer + 4'(piece_written);
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
        wpiece_valid <= 1'b1;
      end else if (wpiece_ready) begin
        wpiece_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      wpiece <= queue[read_pointer[2:0]].piece;
    end
  end

  // Report response errors
  always_ff @(posedge core_clk) begin
    if (rst) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= read_error || write_error;
    end
  end

  assign busy = held || write_pointer != read_pointer || wpiece_valid || rows_active || read_active
             || context_active || writeback_active || axi_error;
  assign idle = !busy;

endmodule
