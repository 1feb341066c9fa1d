// One reference's filter pipe in a lane

module ipe_lane_pipe (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Strip setup, taken while the strip's first slot is in the align stage
  input  logic              strip_load,
  input  logic [1:0]        filter,
  input  logic [3:0]        phase,
  input  logic [2:0]        offset,

  // Aligned row and slot control
  input  logic [7:0]        row [14],
  input  logic              work,
  input  logic              push,
  input  logic signed [8:0] vcoef [8],
  output logic [7:0]        pixel
);

  logic              setup_clk;
  logic              work_clk;
  logic              history_clk;
  logic signed [8:0] table_coef [8];
  logic signed [8:0] hcoef [8];
  logic [7:0]        tap_select;
  logic [7:0]        tap [8];
  logic [7:0]        filtered;
  logic [7:0]        history [8];
  logic [7:0]        vertical;

  // Clock gates
  ipe_clock_gate u_setup_gate (
    .clk(clk),
    .enable(strip_load | rst),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  ipe_clock_gate u_work_gate (
    .clk(clk),
    .enable(work | rst),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  ipe_clock_gate u_history_gate (
    .clk(clk),
    .enable(push | rst),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  // Look up the strip's horizontal coefficients
  ipe_lane_coef u_coef (
    .filter(filter),
    .phase(phase),
    .coef(table_coef)
  );

  // Hold the offset one-hot, since a binary offset's low bit fans out to 256 mux inputs
  always_ff @(posedge setup_clk) begin
    hcoef <= table_coef;
    tap_select <= 8'd1 << offset;
  end

  // Pick the eight taps at this lane's offset
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tap[k] = '0;
      for (int j = 0; j < 8; j++) begin
        tap[k] = tap[k] | (row[k + j] & {8{tap_select[j]}});
      end
    end
  end

  // Horizontal filter
  ipe_lane_filter u_horizontal (
    .clk(work_clk),
    .tap(tap),
    .coef(hcoef),
    .pixel(filtered)
  );

  // Shift the intermediate row into the history
  always_ff @(posedge history_clk) begin
    for (int k = 0; k < 7; k++) begin
      history[k] <= history[k + 1];
    end
    history[7] <= filtered;
  end

  // Vertical filter
  ipe_lane_filter u_vertical (
    .clk(work_clk),
    .tap(history),
    .coef(vcoef),
    .pixel(vertical)
  );

  always_ff @(posedge work_clk) begin
    pixel <= vertical;
  end

endmodule
