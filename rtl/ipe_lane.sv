// Filter lane, one output column

module ipe_lane (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Strip setup for both references
  input  logic [1:0]        strip_load,
  input  logic [1:0]        filter,
  input  logic [3:0]        phase [2],
  input  logic [2:0]        offset [2],

  // Aligned rows, slot control and vertical coefficients
  input  logic [7:0]        row [2][14],
  input  logic [1:0]        work,
  input  logic [1:0]        push,
  input  logic signed [8:0] vcoef [2][8],
  output logic [7:0]        pixel [2]
);

  for (genvar r = 0; r < 2; r++) begin : gen_ref
    ipe_lane_pipe u_pipe (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .strip_load(strip_load[r]),
      .filter(filter),
      .phase(phase[r]),
      .offset(offset[r]),
      .row(row[r]),
      .work(work[r]),
      .push(push[r]),
      .vcoef(vcoef[r]),
      .pixel(pixel[r])
    );
  end

endmodule
