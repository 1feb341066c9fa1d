// Candidate list of one reference

module ipe_mvp_list
  import ipe_pkg::*;
(
  input  logic               clk,
  input  logic [1:0]         ref_frame,
  input  logic [3:1]         sign_bias,
  input  logic               allow_hp,

  // Candidate stream
  input  logic               clear,
  input  logic               cand_valid,
  input  logic               cand_second,
  input  mv_word_t           cand,
  input  mv_t                cand_neg0,
  input  mv_t                cand_neg1,
  input  logic               cand_distinct,

  // Edge clamps: MV_BORDER for the list, the wider border for best
  input  logic               clamp_first,
  input  logic               clamp_second,
  input  logic signed [17:0] ref_lo_row,
  input  logic signed [17:0] ref_hi_row,
  input  logic signed [17:0] ref_lo_col,
  input  logic signed [17:0] ref_hi_col,
  input  logic               best_load,
  input  logic               best_from_second,
  input  logic signed [17:0] best_lo_row,
  input  logic signed [17:0] best_hi_row,
  input  logic signed [17:0] best_lo_col,
  input  logic signed [17:0] best_hi_col,

  output logic               full,
  output mv_t                entry0,
  output mv_t                entry1,
  output mv_t                best,
  output logic               best_hp
);

  logic [1:0] count;
  logic       first_valid;
  logic       second_valid;
  mv_t        first_vector;
  mv_t        second_vector;
  logic       first_same_entry0;
  logic       second_same_entry0;
  logic       second_same_first;
  logic [1:0] count_next;
  mv_t        entry0_next;
  mv_t        entry1_next;
  mv_t        clamp_in;
  mv_t        clamp_out;
  mv_t        lower_in;
  mv_t        lowered;

  function automatic logic signed [MV_BITS-1:0] clip(
    input logic signed [MV_BITS-1:0] value,
    input logic signed [17:0]        low,
    input logic signed [17:0]        high
  );
    logic signed [17:0] wide;
    wide = 18'(value);
    if (wide < low) begin
      return low[MV_BITS-1:0];
    end else if (wide > high) begin
      return high[MV_BITS-1:0];
    end
    return value;
  endfunction

  function automatic logic near_zero(input logic signed [MV_BITS-1:0] value);
    return value > -15'sd64 && value < 15'sd64;
  endfunction

  function automatic logic signed [MV_BITS-1:0] toward_zero(input logic signed [MV_BITS-1:0] value);
    if (value[0] & value[MV_BITS-1]) begin
      return value + 15'sd1;
    end
    return {value[MV_BITS-1:1], 1'b0};
  endfunction

  function automatic logic bias(input logic [1:0] frame_ref);
    return frame_ref != REF_NONE && sign_bias[frame_ref];
  endfunction

  // Pick this cycle's one or two additions
  always_comb begin
    first_vector = cand.mv0;
    second_vector = cand.mv1;
    first_valid = 1'b0;
    second_valid = 1'b0;
    if (cand_valid && ref_frame != REF_NONE) begin
      if (!cand_second) begin
        first_valid = cand.ref0 == ref_frame || cand.ref1 == ref_frame;
        first_vector = (cand.ref0 == ref_frame) ? cand.mv0 : cand.mv1;
      end else begin
        first_valid = cand.ref0 != REF_NONE && cand.ref0 != ref_frame;
        second_valid = cand.ref1 != REF_NONE && cand.ref1 != ref_frame && cand_distinct;
        if (bias(cand.ref0) != bias(ref_frame)) begin
          first_vector = cand_neg0;
        end
        if (bias(cand.ref1) != bias(ref_frame)) begin
          second_vector = cand_neg1;
        end
      end
    end
  end

  assign first_same_entry0 = first_vector == entry0;
  assign second_same_entry0 = second_vector == entry0;
  assign second_same_first = second_vector == first_vector;

  // Apply add() of the first vector, then of the second
  always_comb begin
    count_next = count;
    entry0_next = entry0;
    entry1_next = entry1;
    if (first_valid) begin
      if (count == 2'd0) begin
        entry0_next = first_vector;
        count_next = 2'd1;
      end else if (count == 2'd1 && !first_same_entry0) begin
        entry1_next = first_vector;
        count_next = 2'd2;
      end
    end
    if (second_valid) begin
      if (count_next == 2'd0) begin
        entry0_next = second_vector;
        count_next = 2'd1;
      end else if (count_next == 2'd1) begin
        if (count == 2'd0 ? !second_same_first : !second_same_entry0) begin
          entry1_next = second_vector;
          count_next = 2'd2;
        end
      end
    end
  end

  // Clamp an entry in place, missing entries as zero
  assign clamp_in = clamp_second ? ((count == 2'd2) ? entry1 : '0) : ((count != 2'd0) ? entry0 : '0);
  assign clamp_out.row = clip(clamp_in.row, ref_lo_row, ref_hi_row);
  assign clamp_out.col = clip(clamp_in.col, ref_lo_col, ref_hi_col);

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
    end else if (clamp_second) begin
      count <= 2'd2;
      entry1 <= clamp_out;
    end else if (clamp_first) begin
      entry0 <= clamp_out;
    end else begin
      count <= count_next;
      entry0 <= entry0_next;
      entry1 <= entry1_next;
    end
  end

  assign full = count == 2'd2;

  // Lower the precision and clamp to the wider border
  assign lower_in = best_from_second ? entry1 : entry0;

  always_comb begin
    lowered = lower_in;
    if (!(allow_hp && near_zero(lower_in.row) && near_zero(lower_in.col))) begin
      lowered.row = toward_zero(lower_in.row);
      lowered.col = toward_zero(lower_in.col);
    end
  end

  always_ff @(posedge clk) begin
    if (best_load) begin
      best.row <= clip(lowered.row, best_lo_row, best_hi_row);
      best.col <= clip(lowered.col, best_lo_col, best_hi_col);
    end
  end

  assign best_hp = allow_hp && near_zero(best.row) && near_zero(best.col);

endmodule
