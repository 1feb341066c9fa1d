// Pipelined scale multiplier

module ipe_scale_mul #(
  parameter int A_BITS = 18
) (
  input  logic                       clk,
  input  logic signed [A_BITS-1:0]   a,
  input  logic        [15:0]         b,
  output logic signed [A_BITS+15:0]  product
);

  logic signed [A_BITS+4:0] digit_product [4];
  logic signed [A_BITS+8:0] low_sum;
  logic signed [A_BITS+8:0] high_sum;

  // Multiply by each radix-16 digit
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      digit_product[i] <= a * $signed({1'b0, b[4*i +: 4]});
    end
  end

  // Add digit pairs
  always_ff @(posedge clk) begin
    low_sum <= (A_BITS+9)'(digit_product[0]) + ((A_BITS+9)'(digit_product[1]) <<< 4);
    high_sum <= (A_BITS+9)'(digit_product[2]) + ((A_BITS+9)'(digit_product[3]) <<< 4);
  end

  // Add halves
  always_ff @(posedge clk) begin
    product <= (A_BITS+16)'(low_sum) + ((A_BITS+16)'(high_sum) <<< 8);
  end

endmodule
