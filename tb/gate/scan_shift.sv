// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int PROGRESS = 200;

  // Every chain first takes zeros, then a one, then its own pseudo-random bits, so the one is
  // the first changed bit and its arrival at the chain end gives the measured length
  localparam int PREAMBLE = 8;

  int lengths [CHAINS];
  int cycles = 0;

  // Shift mode: resets released, both clock domains open, inputs at idle
  logic clk = 1'b0;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic ctrl_clken = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  logic bp_valid = 1'b0;
  logic [127:0] bp_data = '0;
  logic pred_ready = 1'b1;
  logic m_axi_arready = 1'b1;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = 2'b00;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_awready = 1'b1;
  logic m_axi_wready = 1'b1;
  logic [1:0] m_axi_bresp = 2'b00;
  logic m_axi_bvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hf;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b1;

  // Outputs and the design
  `include "ipe_dut.svh"

  // Shift clock
  always #(PERIOD / 2.0) clk = ~clk;

  // Bits sent into each chain, one word a cycle
  bit [CHAINS-1:0] sent [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // Results of each chain
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] previous;

  initial begin
    int value;
    int longest;
    logic expected;

    // Chain lengths from the chain map, and the cycle count
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = -1;
      void'($value$plusargs($sformatf("length_%0d=%%d", chain), value));
      lengths[chain] = value;
      if (value < 1) begin
        $display("scan_shift: ERROR no length for chain %0d", chain);
        $finish;
      end
      if (value > longest) longest = value;
    end
    cycles = PREAMBLE + longest + 64;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES || cycles < PREAMBLE + longest + 1) begin
      $display("scan_shift: ERROR %0d cycles for a longest chain of %0d", cycles, longest);
      $finish;
    end
    $display("scan_shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_2024 ^ (32'h9e37_79b9 * (chain + 1));
      measured[chain] = -1;
      first_mismatch[chain] = -1;
    end

    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    previous = 'x;

    // Sample the chain ends, then drive the next bits, 2 ns after each falling clock edge
    #2.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && cycle > PREAMBLE && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)
            && (previous[chain] === 1'b0 || previous[chain] === 1'b1) && scan_out[chain] !== previous[chain]) begin
          measured[chain] = cycle - PREAMBLE;
          $display("scan_shift: chain %0d first changed bit out after %0d cycles", chain, measured[chain]);
        end
        if (cycle >= lengths[chain]) begin
          expected = sent[cycle - lengths[chain]][chain] ^ (lengths[chain] % 2 == 1);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      previous = scan_out;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < PREAMBLE) begin
          sent[cycle][chain] = 1'b0;
        end else if (cycle == PREAMBLE) begin
          sent[cycle][chain] = 1'b1;
        end else begin
          sent[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = lfsr_next(lfsr[chain]);
        end
      end
      scan_in = sent[cycle];
      if (cycle % PROGRESS == 0 && cycle > 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
      #(PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d measured %0d compared %0d mismatches %0d first_mismatch %0d",
               chain, lengths[chain], measured[chain], compared[chain], mismatches[chain],
               first_mismatch[chain]);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
