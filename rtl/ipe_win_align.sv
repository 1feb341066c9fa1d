// Window row aligner for one reference

module ipe_win_align (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] rdata [2][4],
  input  logic        load,
  input  logic        half,
  input  logic [1:0]  rotate,
  input  logic [2:0]  shift,
  output logic [7:0]  row [14]
);

  logic        row_clk;
  logic [63:0] word [4];
  logic [7:0]  pixel [24];
  logic [7:0]  aligned [14];

  // Select the half
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word[b] = half ? rdata[1][b] : rdata[0][b];
    end
  end

  // Rotate the banks so the first addressed word comes first
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 8; p++) begin
        pixel[8 * i + p] = word[2'(32'(rotate) + i)][8 * p +: 8];
      end
    end
  end

  // Shift by 0 to 7 pixels
  always_comb begin
    for (int p = 0; p < 14; p++) begin
      aligned[p] = pixel[p + 32'(shift)];
    end
  end

  ipe_clock_gate u_row_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= aligned;
  end

endmodule
