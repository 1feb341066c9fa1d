// Eight-tap filter datapath

module ipe_lane_filter (
  input  logic              clk,
  input  logic [7:0]        tap [8],
  input  logic signed [8:0] coef [8],
  output logic [7:0]        pixel
);

  // Coefficient widths by tap, from the ranges of the four tables
  localparam int COEF_BITS [8] = '{3, 5, 7, 9, 8, 7, 5, 3};

  // Taps paired so each pair has a large and a small coefficient
  localparam int FIRST [4] = '{3, 4, 2, 5};
  localparam int SECOND [4] = '{0, 7, 1, 6};
  localparam int PAIR_BITS [4] = '{17, 17, 15, 15};

  logic signed [16:0] pair [4];
  logic signed [16:0] sum;
  logic signed [9:0]  rounded;

  // Multiply and add each pair of taps
  for (genvar i = 0; i < 4; i++) begin : gen_pair
    logic signed [COEF_BITS[FIRST[i]]-1:0]  first_coef;
    logic signed [COEF_BITS[SECOND[i]]-1:0] second_coef;
    logic signed [PAIR_BITS[i]-1:0]         held;

    assign first_coef = coef[FIRST[i]][COEF_BITS[FIRST[i]]-1:0];
    assign second_coef = coef[SECOND[i]][COEF_BITS[SECOND[i]]-1:0];

    always_ff @(posedge clk) begin
      held <= PAIR_BITS[i]'($signed({1'b0, tap[FIRST[i]]}) * first_coef + $signed({1'b0, tap[SECOND[i]]}) * second_coef);
    end

    assign pair[i] = 17'(held);
  end

  // Sum, round and clip
  assign sum = pair[0] + pair[1] + pair[2] + pair[3] + 17'sd64;
  assign rounded = 10'(sum >>> 7);

  always_comb begin
    if (rounded < 0) begin
      pixel = 8'd0;
    end else if (rounded > 255) begin
      pixel = 8'd255;
    end else begin
      pixel = rounded[7:0];
    end
  end

endmodule
