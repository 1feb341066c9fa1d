// Clocks and resets

module ipe_clkrst (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  input  logic ctrl_clken,
  input  logic scan_mode,
  output logic clk_ctrl,
  output logic ctrl_phase,
  output logic core_rst,
  output logic ctrl_rst
);

  logic ctrl_clken_q;

  // Register the phase at the boundary; it drives the gate enable
  always_ff @(posedge clk) begin
    ctrl_clken_q <= ctrl_clken;
  end

  assign ctrl_phase = ctrl_clken_q;

  // Divide by gating; forced on in scan mode so both domains shift together
  ipe_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_clken_q),
    .test_enable(scan_mode),
    .gated_clk(clk_ctrl)
  );

  ipe_reset_sync u_core_sync (
    .clk(clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  ipe_reset_sync u_ctrl_sync (
    .clk(clk_ctrl),
    .rst_n_pin(ctrl_rst_n),
    .scan_mode(scan_mode),
    .rst(ctrl_rst)
  );

endmodule
