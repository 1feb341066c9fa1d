// Reset synchronizer

module ipe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_qn;
  logic stage2_qn;
  logic rst_q;

  // Assert asynchronously, release on the clock
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n_pin),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_n_pin),
    .QN(stage2_qn)
  );

  // Retime the assertion onto the clock, so the whole domain sees it in one cycle
  always_ff @(posedge clk) begin
    rst_q <= ~stage2_qn;
  end

  // Hold the domain out of reset in scan mode
  assign rst = rst_q & ~scan_mode;

endmodule
