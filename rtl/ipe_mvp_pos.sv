// Candidate neighbour offsets

module ipe_mvp_pos
  import ipe_pkg::*;
(
  input  bsize_t            bsize,
  input  logic [2:0]        index,
  output logic signed [3:0] row,
  output logic signed [3:0] col
);

  // Offsets as {row, col}, in search order, one row of eight per size
  logic [7:0] offset;

  always_comb begin
    offset = 8'h00;
    unique case (bsize)
      BLOCK_8X16: begin
        unique case (index)
          3'd0: offset = {4'sd0, -4'sd1};
          3'd1: offset = {-4'sd1, 4'sd0};
          3'd2: offset = {4'sd1, -4'sd1};
          3'd3: offset = {-4'sd1, -4'sd1};
          3'd4: offset = {4'sd0, -4'sd2};
          3'd5: offset = {-4'sd2, 4'sd0};
          3'd6: offset = {-4'sd2, -4'sd1};
          default: offset = {-4'sd1, -4'sd2};
        endcase
      end
      BLOCK_16X8: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd0};
          3'd1: offset = {4'sd0, -4'sd1};
          3'd2: offset = {-4'sd1, 4'sd1};
          3'd3: offset = {-4'sd1, -4'sd1};
          3'd4: offset = {-4'sd2, 4'sd0};
          3'd5: offset = {4'sd0, -4'sd2};
          3'd6: offset = {-4'sd1, -4'sd2};
          default: offset = {-4'sd2, -4'sd1};
        endcase
      end
      BLOCK_16X16: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd0};
          3'd1: offset = {4'sd0, -4'sd1};
          3'd2: offset = {-4'sd1, 4'sd1};
          3'd3: offset = {4'sd1, -4'sd1};
          3'd4: offset = {-4'sd1, -4'sd1};
          3'd5: offset = {-4'sd3, 4'sd0};
          3'd6: offset = {4'sd0, -4'sd3};
          default: offset = {-4'sd3, -4'sd3};
        endcase
      end
      BLOCK_16X32: begin
        unique case (index)
          3'd0: offset = {4'sd0, -4'sd1};
          3'd1: offset = {-4'sd1, 4'sd0};
          3'd2: offset = {4'sd2, -4'sd1};
          3'd3: offset = {-4'sd1, -4'sd1};
          3'd4: offset = {-4'sd1, 4'sd1};
          3'd5: offset = {4'sd0, -4'sd3};
          3'd6: offset = {-4'sd3, 4'sd0};
          default: offset = {-4'sd3, -4'sd3};
        endcase
      end
      BLOCK_32X16: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd0};
          3'd1: offset = {4'sd0, -4'sd1};
          3'd2: offset = {-4'sd1, 4'sd2};
          3'd3: offset = {-4'sd1, -4'sd1};
          3'd4: offset = {4'sd1, -4'sd1};
          3'd5: offset = {-4'sd3, 4'sd0};
          3'd6: offset = {4'sd0, -4'sd3};
          default: offset = {-4'sd3, -4'sd3};
        endcase
      end
      BLOCK_32X32: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd1};
          3'd1: offset = {4'sd1, -4'sd1};
          3'd2: offset = {-4'sd1, 4'sd2};
          3'd3: offset = {4'sd2, -4'sd1};
          3'd4: offset = {-4'sd1, -4'sd1};
          3'd5: offset = {-4'sd3, 4'sd0};
          3'd6: offset = {4'sd0, -4'sd3};
          default: offset = {-4'sd3, -4'sd3};
        endcase
      end
      BLOCK_32X64: begin
        unique case (index)
          3'd0: offset = {4'sd0, -4'sd1};
          3'd1: offset = {-4'sd1, 4'sd0};
          3'd2: offset = {4'sd4, -4'sd1};
          3'd3: offset = {-4'sd1, 4'sd2};
          3'd4: offset = {-4'sd1, -4'sd1};
          3'd5: offset = {4'sd0, -4'sd3};
          3'd6: offset = {-4'sd3, 4'sd0};
          default: offset = {4'sd2, -4'sd1};
        endcase
      end
      BLOCK_64X32: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd0};
          3'd1: offset = {4'sd0, -4'sd1};
          3'd2: offset = {-4'sd1, 4'sd4};
          3'd3: offset = {4'sd2, -4'sd1};
          3'd4: offset = {-4'sd1, -4'sd1};
          3'd5: offset = {-4'sd3, 4'sd0};
          3'd6: offset = {4'sd0, -4'sd3};
          default: offset = {-4'sd1, 4'sd2};
        endcase
      end
      BLOCK_64X64: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd3};
          3'd1: offset = {4'sd3, -4'sd1};
          3'd2: offset = {-4'sd1, 4'sd4};
          3'd3: offset = {4'sd4, -4'sd1};
          3'd4: offset = {-4'sd1, -4'sd1};
          3'd5: offset = {-4'sd1, 4'sd0};
          3'd6: offset = {4'sd0, -4'sd1};
          default: offset = {-4'sd1, 4'sd6};
        endcase
      end
      default: begin
        unique case (index)
          3'd0: offset = {-4'sd1, 4'sd0};
          3'd1: offset = {4'sd0, -4'sd1};
          3'd2: offset = {-4'sd1, -4'sd1};
          3'd3: offset = {-4'sd2, 4'sd0};
          3'd4: offset = {4'sd0, -4'sd2};
          3'd5: offset = {-4'sd2, -4'sd1};
          3'd6: offset = {-4'sd1, -4'sd2};
          default: offset = {-4'sd2, -4'sd2};
        endcase
      end
    endcase
  end

  assign row = offset[7:4];
  assign col = offset[3:0];

endmodule
