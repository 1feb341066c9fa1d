// Cell model check

`timescale 1ns / 1ps

module cell_check;

  logic clk = 1'b0;
  logic enable;
  logic test_enable = 1'b0;
  logic data = 1'b0;
  logic scan_data;
  logic scan_enable;
  logic reset_n;
  logic set_n;
  int errors = 0;

  wire gated_clk;
  wire test_clk;
  wire [4:0] tree_clk;
  wire launch_qn;
  wire gated_qn;
  wire tree_qn;
  wire scan_qn;
  wire async_qn;

  always #0.5 clk = ~clk;

  // Clock gate under test
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(enable), .SE(test_enable), .CLK(clk));

  // Same-edge capture behind a clock gate and behind four clock buffers
  ICGx1_ASAP7_75t_R u_test_icg (.GCLK(test_clk), .ENA(1'b0), .SE(1'b1), .CLK(clk));
  assign tree_clk[0] = clk;
  for (genvar stage = 0; stage < 4; stage++) begin : gen_tree
    BUFx4_ASAP7_75t_R u_buffer (.Y(tree_clk[stage + 1]), .A(tree_clk[stage]));
  end
  DFFHQNx1_ASAP7_75t_R u_launch (.QN(launch_qn), .D(data), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R u_gated (.QN(gated_qn), .D(launch_qn), .CLK(test_clk));
  DFFHQNx1_ASAP7_75t_R u_tree (.QN(tree_qn), .D(launch_qn), .CLK(tree_clk[4]));

  // Scan flop and synchronizer flop
  SDFHx1_ASAP7_75t_R u_scan (.QN(scan_qn), .D(1'bx), .SE(scan_enable),
                             .SI(scan_data), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R u_async (.QN(async_qn), .D(1'b1), .RESETN(reset_n), .SETN(set_n),
                                   .CLK(clk));

  task automatic expect_bit(input string what, input logic value, input logic expected);
    if (value !== expected) begin
      errors = errors + 1;
      $display("cell_check: FAIL %s is %b, expected %b at %0.2f ns", what, value, expected, $realtime);
    end
  endtask

  // Count rising edges of the gated clock over a window
  int gated_edges = 0;
  always @(posedge gated_clk) gated_edges = gated_edges + 1;

  // Launch a new value 300 ps after each edge
  always @(posedge clk) data <= #0.3 ~data;

  logic launch_before;

  initial begin
    // Clock gate enable unknown, then low, then high, then in test mode
    enable = 1'bx;
    #2.2;
    enable = 1'b0;
    #1.0;
    gated_edges = 0;
    #4.0;
    expect_bit("GCLK edges with ENA=0", gated_edges == 0, 1'b1);
    enable = 1'b1;
    #1.0;
    gated_edges = 0;
    #4.0;
    expect_bit("GCLK edges with ENA=1", gated_edges == 4, 1'b1);
    enable = 1'b0;
    test_enable = 1'b1;
    #1.0;
    gated_edges = 0;
    #4.0;
    expect_bit("GCLK edges with SE=1", gated_edges == 4, 1'b1);
    enable = 1'bx;
    #4.0;
    expect_bit("GCLK with SE=1 and ENA unknown", gated_clk, clk);
    test_enable = 1'b0;
    enable = 1'b1;
  end

  // Flops behind the gate and the buffers take the value from before the edge
  initial begin
    #3.0;
    repeat (8) begin
      @(negedge clk);
      #0.4;
      launch_before = launch_qn;
      @(posedge clk);
      #0.2;
      expect_bit("flop behind the clock gate", gated_qn, ~launch_before);
      expect_bit("flop behind the clock buffers", tree_qn, ~launch_before);
    end
  end

  // Scan path ignores an unknown D in shift, and the async pins act without a clock
  initial begin
    scan_enable = 1'b1;
    scan_data = 1'b0;
    reset_n = 1'b0;
    set_n = 1'b1;
    #0.7;
    expect_bit("DFFASRHQN QN with RESETN=0", async_qn, 1'b1);
    reset_n = 1'b1;
    set_n = 1'b0;
    #0.1;
    expect_bit("DFFASRHQN QN with SETN=0", async_qn, 1'b0);
    set_n = 1'b1;
    @(posedge clk);
    #0.2;
    expect_bit("SDFH QN with SE=1, SI=0, D unknown", scan_qn, 1'b1);
    scan_data = 1'b1;
    @(posedge clk);
    #0.2;
    expect_bit("SDFH QN with SE=1, SI=1, D unknown", scan_qn, 1'b0);
  end

  initial begin
    #24.0;
    if (errors == 0) begin
      $display("cell_check: PASS");
    end else begin
      $display("cell_check: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
