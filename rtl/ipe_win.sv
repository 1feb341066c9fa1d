// Window buffer, strip sequencer and aligners

module ipe_win
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Window writes from the fetcher
  input  logic [1:0]   win_we,
  input  logic [1:0]   win_half,
  input  logic [9:0]   win_addr [2],
  input  logic [1:0]   win_mask [2],
  input  logic [127:0] win_data [2],

  // Allocated pieces
  input  logic         wpiece_valid,
  output logic         wpiece_ready,
  input  win_piece_t   wpiece,
  output logic         piece_done,
  output logic         piece_done_half,

  // Prediction link, registered at the boundary
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [63:0]  pred_data,
  output logic         pred_last,

  output logic         frame_out_done,
  output logic         idle,
  input  logic         scan_en
);

  // Beats of output queue, and the rows the sequencer may have in flight
  localparam int OUT_DEPTH = 6;

  logic              beat_free;
  logic              seq_idle;
  logic              avg_idle;

  // Issue stage
  logic [1:0]        read;
  logic              read_half;
  logic [7:0]        bank_addr [2][4];
  logic              slot_valid;
  logic [1:0]        slot_push;
  logic              slot_emit;
  logic [3:0]        slot_vphase [2];
  logic [1:0]        slot_rotate [2];
  logic [2:0]        slot_shift [2];
  logic              slot_half;
  logic              slot_compound;
  logic [1:0]        slot_filter;
  logic              slot_strip_start;
  logic              slot_last_block;
  logic              slot_last_frame;
  logic [3:0]        lane_phase [LANES][2];
  logic [2:0]        lane_offset [LANES][2];

  // Read stage
  logic [63:0]       rdata [2][2][4];
  logic [1:0]        s1_push;
  logic              s1_emit;
  logic [3:0]        s1_vphase [2];
  logic [1:0]        s1_rotate [2];
  logic [2:0]        s1_shift [2];
  logic              s1_half;
  logic              s1_compound;
  logic [1:0]        s1_filter;
  logic              s1_strip_start;
  logic              s1_last_block;
  logic              s1_last_frame;

  // Aligned row stage
  logic [7:0]        row [2][14];
  logic [1:0]        a_push;
  logic              a_emit;
  logic [3:0]        a_vphase [2];
  logic              a_compound;
  logic [1:0]        a_filter;
  logic              a_last_block;
  logic              a_last_frame;

  // Horizontal sum stage
  logic [1:0]        h1_push;
  logic              h1_emit;
  logic [3:0]        h1_vphase [2];
  logic              h1_compound;
  logic [1:0]        h1_filter;
  logic              h1_last_block;
  logic              h1_last_frame;
  logic signed [8:0] table_vcoef [2][8];

  // Vertical stages
  logic signed [8:0] vcoef [2][8];
  logic signed [8:0] far_vcoef_n [2][8];
  logic signed [8:0] far_vcoef [2][8];
  logic              h2_emit;
  logic              h2_compound;
  logic              h2_last_block;
  logic              h2_last_frame;
  logic              v1_emit;
  logic              v1_compound;
  logic              v1_last_block;
  logic              v1_last_frame;
  logic              v2_emit;
  logic              v2_compound;
  logic              v2_last_block;
  logic              v2_last_frame;

  // Lane controls and results
  logic [1:0]        strip_load;
  logic [1:0]        work;
  logic [7:0]        pixel [LANES][2];

  // Sequencer
  ipe_win_seq #(
    .CREDITS(2 * OUT_DEPTH)
  ) u_seq (
    .clk(clk),
    .rst(rst),
    .wpiece_valid(wpiece_valid),
    .wpiece_ready(wpiece_ready),
    .wpiece(wpiece),
    .piece_done(piece_done),
    .piece_done_half(piece_done_half),
    .win_we(win_we),
    .win_half(win_half),
    .beat_free(beat_free),
    .read(read),
    .read_half(read_half),
    .bank_addr(bank_addr),
    .slot_valid(slot_valid),
    .slot_push(slot_push),
    .slot_emit(slot_emit),
    .slot_vphase(slot_vphase),
    .slot_rotate(slot_rotate),
    .slot_shift(slot_shift),
    .slot_half(slot_half),
    .slot_compound(slot_compound),
    .slot_filter(slot_filter),
    .slot_strip_start(slot_strip_start),
    .slot_last_block(slot_last_block),
    .slot_last_frame(slot_last_frame),
    .lane_phase(lane_phase),
    .lane_offset(lane_offset),
    .idle(seq_idle)
  );

  // Window memories, writes first
  for (genvar r = 0; r < 2; r++) begin : gen_ref
    logic [9:0] second_addr;

    assign second_addr = win_addr[r] + 10'd1;

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic written;

      assign written = win_we[r] & (win_half[r] == 1'(h));

      for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic       first_hit;
        logic       second_hit;
        logic       we;
        logic       ce;
        logic [7:0] addr;

        assign first_hit = written & win_mask[r][0] & (win_addr[r][1:0] == 2'(b));
        assign second_hit = written & win_mask[r][1] & (second_addr[1:0] == 2'(b));
        assign we = first_hit | second_hit;
        assign ce = we | (read[r] & (read_half == 1'(h)));

        always_comb begin
          if (first_hit) begin
            addr = win_addr[r][9:2];
          end else if (second_hit) begin
            addr = second_addr[9:2];
          end else begin
            addr = bank_addr[r][b];
          end
        end

        ipe_sram_256x64 u_sram (
          .clk(clk),
          .ce(ce),
          .we(we),
          .addr(addr),
          .wdata(first_hit ? win_data[r][63:0] : win_data[r][127:64]),
          .rdata(rdata[r][h][b])
        );
      end
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_push <= '0;
      s1_emit <= 1'b0;
    end else begin
      s1_push <= slot_valid ? slot_push : 2'b00;
      s1_emit <= slot_valid & slot_emit;
    end
  end

  always_ff @(posedge clk) begin
    s1_vphase <= slot_vphase;
    s1_rotate <= slot_rotate;
    s1_shift <= slot_shift;
    s1_half <= slot_half;
    s1_compound <= slot_compound;
    s1_filter <= slot_filter;
    s1_strip_start <= slot_valid & slot_strip_start;
    s1_last_block <= slot_last_block;
    s1_last_frame <= slot_last_frame;
  end

  // Align one row of each reference
  for (genvar r = 0; r < 2; r++) begin : gen_align
    ipe_win_align u_align (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .rdata(rdata[r]),
      .load(s1_push[r]),
      .half(s1_half),
      .rotate(s1_rotate[r]),
      .shift(s1_shift[r]),
      .row(row[r])
    );
  end

  assign strip_load = {s1_strip_start & s1_compound, s1_strip_start};

  // Aligned row stage
  always_ff @(posedge clk) begin
    if (rst) begin
      a_push <= '0;
      a_emit <= 1'b0;
      h1_push <= '0;
      h1_emit <= 1'b0;
      h2_emit <= 1'b0;
      v1_emit <= 1'b0;
      v2_emit <= 1'b0;
    end else begin
      a_push <= s1_push;
      a_emit <= s1_emit;
      h1_push <= a_push;
      h1_emit <= a_emit;
      h2_emit <= h1_emit;
      v1_emit <= h2_emit;
      v2_emit <= v1_emit;
    end
  end

  always_ff @(posedge clk) begin
    a_vphase <= s1_vphase;
    a_compound <= s1_compound;
    a_filter <= s1_filter;
    a_last_block <= s1_last_block;
    a_last_frame <= s1_last_frame;
    h1_vphase <= a_vphase;
    h1_compound <= a_compound;
    h1_filter <= a_filter;
    h1_last_block <= a_last_block;
    h1_last_frame <= a_last_frame;
    h2_compound <= h1_compound;
    h2_last_block <= h1_last_block;
    h2_last_frame <= h1_last_frame;
    v1_compound <= h2_compound;
    v1_last_block <= h2_last_block;
    v1_last_frame <= h2_last_frame;
    v2_compound <= v1_compound;
    v2_last_block <= v1_last_block;
    v2_last_frame <= v1_last_frame;
  end

  // Look up the vertical coefficients, shared by all lanes
  for (genvar r = 0; r < 2; r++) begin : gen_vcoef
    ipe_lane_coef u_coef (
      .filter(h1_filter),
      .phase(h1_vphase[r]),
      .coef(table_vcoef[r])
    );

    // Keep a second copy for the upper lanes. It is stored inverted, because synthesis merges equal
    // registers, and the shared copy's fan-out across all lanes bounded setup.
    always_ff @(posedge clk) begin
      if (h1_emit & (r == 0 | h1_compound)) begin
        vcoef[r] <= table_vcoef[r];
        for (int k = 0; k < 8; k++) begin
          far_vcoef_n[r][k] <= ~table_vcoef[r][k];
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        far_vcoef[r][k] = ~far_vcoef_n[r][k];
      end
    end
  end

  // Clock the pipes only for their own work
  assign work[0] = a_push[0] | h2_emit | v1_emit;
  assign work[1] = a_push[1] | (h2_emit & h2_compound) | (v1_emit & v1_compound);

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic signed [8:0] lane_vcoef [2][8];

    always_comb begin
      if (j < LANES / 2) begin
        lane_vcoef = vcoef;
      end else begin
        lane_vcoef = far_vcoef;
      end
    end

    ipe_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .strip_load(strip_load),
      .filter(s1_filter),
      .phase(lane_phase[j]),
      .offset(lane_offset[j]),
      .row(row),
      .work(work),
      .push(h1_push),
      .vcoef(lane_vcoef),
      .pixel(pixel[j])
    );
  end

  // Averager and output
  ipe_avg #(
    .DEPTH(OUT_DEPTH)
  ) u_avg (
    .clk(clk),
    .rst(rst),
    .emit(v2_emit),
    .compound(v2_compound),
    .last_block(v2_last_block),
    .last_frame(v2_last_frame),
    .pixel(pixel),
    .beat_free(beat_free),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .frame_out_done(frame_out_done),
    .idle(avg_idle)
  );

  assign idle = seq_idle & avg_idle & ~|{s1_push, s1_emit, a_push, a_emit, h1_push, h1_emit, h2_emit, v1_emit, v2_emit};

endmodule
