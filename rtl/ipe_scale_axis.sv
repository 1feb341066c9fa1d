// Scaled start position on one axis

module ipe_scale_axis (
  input  logic                clk,

  input  logic [12:0]         position,
  input  logic signed [14:0]  vector [4],
  input  logic                average,
  input  logic                chroma,
  input  logic [8:0]          mi,
  input  logic [3:0]          size,
  input  logic [10:0]         mi_count,
  input  logic [2:0]          piece_log2,
  input  logic [15:0]         scale,

  output logic signed [14:0]  origin,
  output logic [3:0]          frac,
  output logic [6:0]          span,
  output logic [5:0]          step
);

  // Stage 1
  logic signed [16:0] sum_s1;
  logic        [9:0]  near_s1;
  logic signed [11:0] far_s1;
  logic        [11:0] reach_s1;
  logic        [5:0]  step_s1;
  logic               average_s1;
  logic               chroma_s1;
  logic        [12:0] position_s1;
  logic        [15:0] scale_s1;

  // Stage 2
  logic signed [17:0] motion_s2;
  logic signed [19:0] low_s2;
  logic signed [19:0] high_s2;
  logic        [11:0] reach_s2;
  logic        [5:0]  step_s2;
  logic               chroma_s2;
  logic        [12:0] position_s2;
  logic        [15:0] scale_s2;

  // Stage 3
  logic signed [17:0] motion_s3;
  logic        [11:0] reach_s3;
  logic        [5:0]  step_s3;
  logic               chroma_s3;
  logic        [12:0] position_s3;
  logic        [15:0] scale_s3;

  // Stages 4 to 6 run in the multipliers
  logic signed [33:0] motion_product;
  logic signed [29:0] position_product;
  logic        [11:0] reach_s6;
  logic        [5:0]  step_s6;
  logic               chroma_s6;
  logic        [11:0] reach_s5;
  logic        [5:0]  step_s5;
  logic               chroma_s5;
  logic        [11:0] reach_s4;
  logic        [5:0]  step_s4;
  logic               chroma_s4;

  // Stage 7
  logic signed [20:0] window_s7;
  logic        [11:0] reach_s7;
  logic        [5:0]  step_s7;

  logic        [11:0] step_ext;
  logic signed [17:0] rounded;
  logic signed [17:0] unclamped;
  logic        [3:0]  position_frac;
  logic signed [20:0] start_int;
  logic signed [20:0] start_motion;

  assign step_ext = {6'd0, scale[15:10]};

  // Sum the vector components and find the edges
  always_ff @(posedge clk) begin
    sum_s1 <= 17'(vector[0]) + 17'(vector[1]) + 17'(vector[2]) + 17'(vector[3]);
    near_s1 <= 10'(mi) + 10'(size);
    far_s1 <= $signed({1'b0, mi_count}) - $signed({3'b0, mi});
    reach_s1 <= (step_ext << piece_log2) - step_ext;
    step_s1 <= scale[15:10];
    average_s1 <= average;
    chroma_s1 <= chroma;
    position_s1 <= position;
    scale_s1 <= scale;
  end

  // Round the chroma average toward zero, after the +-2 bias
  always_comb begin
    if (sum_s1 < 0) begin
      rounded = (18'(sum_s1) + 18'sd1) >>> 2;
    end else begin
      rounded = (18'(sum_s1) + 18'sd2) >>> 2;
    end
  end

  // Convert to 1/16 pel of the plane
  always_comb begin
    unclamped = average_s1 ? rounded : 18'(sum_s1);
    if (!chroma_s1) begin
      unclamped = unclamped <<< 1;
    end
  end

  // Form the clamp limits
  always_ff @(posedge clk) begin
    motion_s2 <= unclamped;
    if (chroma_s1) begin
      low_s2 <= -($signed({10'd0, near_s1}) <<< 6) - 20'sd64;
      high_s2 <= ($signed(20'(far_s1)) <<< 6) + 20'sd48;
    end else begin
      low_s2 <= -($signed({10'd0, near_s1}) <<< 7) - 20'sd64;
      high_s2 <= ($signed(20'(far_s1)) <<< 7) + 20'sd48;
    end
    reach_s2 <= reach_s1;
    step_s2 <= step_s1;
    chroma_s2 <= chroma_s1;
    position_s2 <= position_s1;
    scale_s2 <= scale_s1;
  end

  // Clamp the vector
  always_ff @(posedge clk) begin
    if (20'(motion_s2) < low_s2) begin
      motion_s3 <= 18'(low_s2);
    end else if (20'(motion_s2) > high_s2) begin
      motion_s3 <= 18'(high_s2);
    end else begin
      motion_s3 <= motion_s2;
    end
    reach_s3 <= reach_s2;
    step_s3 <= step_s2;
    chroma_s3 <= chroma_s2;
    position_s3 <= position_s2;
    scale_s3 <= scale_s2;
  end

  // Scale position and vector
  ipe_scale_mul #(.A_BITS(18)) u_motion_mul (
    .clk(clk),
    .a(motion_s3),
    .b(scale_s3),
    .product(motion_product)
  );

  ipe_scale_mul #(.A_BITS(14)) u_position_mul (
    .clk(clk),
    .a($signed({1'b0, position_s3})),
    .b(scale_s3),
    .product(position_product)
  );

  always_ff @(posedge clk) begin
    reach_s4 <= reach_s3;
    step_s4 <= step_s3;
    chroma_s4 <= chroma_s3;
    reach_s5 <= reach_s4;
    step_s5 <= step_s4;
    chroma_s5 <= chroma_s4;
    reach_s6 <= reach_s5;
    step_s6 <= step_s5;
    chroma_s6 <= chroma_s5;
  end

  // Add the parts of the start position
  assign position_frac = chroma_s6 ? position_product[12:9] : position_product[13:10];
  assign start_int = $signed({1'b0, position_product[29:14], position_frac});
  assign start_motion = 21'(motion_product >>> 14);

  // Offset by three pixels for the filter taps
  always_ff @(posedge clk) begin
    window_s7 <= start_int + start_motion - 21'sd48;
    reach_s7 <= reach_s6;
    step_s7 <= step_s6;
  end

  // Window origin and width
  assign origin = 15'(window_s7 >>> 4);
  assign frac = window_s7[3:0];
  assign span = 7'((reach_s7 + 12'(frac) + 12'd128) >> 4);
  assign step = step_s7;

endmodule
