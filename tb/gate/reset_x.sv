// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x;

  localparam real PERIOD = 1.0;

  // The last synchronizer stage takes the reset at the first domain edge after the pin falls,
  // and registered outputs clear at the second, so outputs are judged from the second edge on
  localparam int RESET_EDGES = 2;

  localparam int CORE_OUTPUTS = 8;
  localparam int CTRL_OUTPUTS = 6;
  localparam int ERROR_LINES = 20;
  localparam int LITE_LIMIT = 200;
  localparam int OPEN_LIMIT = 20;
  localparam int IDLE_CYCLES = 200;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ID = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4950_4501;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [1:0] OKAY = 2'b00;

  int core_reset_cycles = 4;
  int ctrl_reset_pulses = 4;
  int run_cycles = 500;

  // Clock, resets and phase
  // The reset pins start unknown, so that a pin held high never shows a falling edge at time 0.
  logic clk = 1'b0;
  logic ctrl_clken = 1'b0;
  logic core_rst_n;
  logic ctrl_rst_n;

  // Inputs at idle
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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs and the design
  `include "ipe_dut.svh"

  // Control outputs of each domain, all low in reset
  wire [CORE_OUTPUTS-1:0] core_control = {bp_ready, bp_hp_valid, pred_valid, m_axi_arvalid,
                                          m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready};
  wire [CTRL_OUTPUTS-1:0] ctrl_control = {s_axil_awready, s_axil_wready, s_axil_bvalid,
                                          s_axil_arready, s_axil_rvalid, ctrl_irq};

  function automatic string core_name(input int index);
    case (index)
      7: return "bp_ready";
      6: return "bp_hp_valid";
      5: return "pred_valid";
      4: return "m_axi_arvalid";
      3: return "m_axi_rready";
      2: return "m_axi_awvalid";
      1: return "m_axi_wvalid";
      default: return "m_axi_bready";
    endcase
  endfunction

  function automatic string ctrl_name(input int index);
    case (index)
      5: return "s_axil_awready";
      4: return "s_axil_wready";
      3: return "s_axil_bvalid";
      2: return "s_axil_arready";
      1: return "s_axil_rvalid";
      default: return "ctrl_irq";
    endcase
  endfunction

  // Core clock and control phase
  // The phase rises after odd core edges, so the control clock rises on odd edges from the third.
  int edges = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      edges = edges + 1;
      #0.1;
      ctrl_clken = edges[0];
      #(PERIOD / 2.0 - 0.1);
      clk = 1'b0;
    end
  end

  function automatic int ctrl_edges(input int core_edges);
    return core_edges >= 3 ? (core_edges - 1) / 2 : 0;
  endfunction

  // Samples after each core edge
  int core_release = 0;
  int ctrl_release = 0;
  int samples = 0;
  int core_reset_samples = 0;
  int ctrl_reset_samples = 0;
  int errors = 0;
  bit sampling = 1'b1;

  int core_errors [CORE_OUTPUTS];
  int ctrl_errors [CTRL_OUTPUTS];
  int core_first [CORE_OUTPUTS];
  int ctrl_first [CTRL_OUTPUTS];

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LINES) begin
      $display("reset_x: FAIL cycle %0d: %s", edges, text);
    end
  endtask

  task automatic count_core(input int index);
    if (core_errors[index] == 0) core_first[index] = edges;
    core_errors[index] = core_errors[index] + 1;
  endtask

  task automatic count_ctrl(input int index);
    if (ctrl_errors[index] == 0) ctrl_first[index] = edges;
    ctrl_errors[index] = ctrl_errors[index] + 1;
  endtask

  always @(posedge clk) begin
    #0.25;
    if (sampling) begin
      samples = samples + 1;
      if (edges >= RESET_EDGES && core_reset_cycles > 0 && edges <= core_release) begin
        core_reset_samples = core_reset_samples + 1;
      end
      if (ctrl_edges(edges) >= RESET_EDGES && ctrl_reset_pulses > 0 && edges <= ctrl_release) begin
        ctrl_reset_samples = ctrl_reset_samples + 1;
      end
      if (edges >= RESET_EDGES) begin
        for (int index = 0; index < CORE_OUTPUTS; index++) begin
          if (core_control[index] !== 1'b0 && core_control[index] !== 1'b1) begin
            report($sformatf("%s is %b", core_name(index), core_control[index]));
            count_core(index);
          end else if (core_reset_cycles > 0 && edges <= core_release && core_control[index] !== 1'b0) begin
            report($sformatf("%s is %b in core reset, expected 0", core_name(index), core_control[index]));
            count_core(index);
          end
        end
      end
      if (ctrl_edges(edges) >= RESET_EDGES) begin
        for (int index = 0; index < CTRL_OUTPUTS; index++) begin
          if (ctrl_control[index] !== 1'b0 && ctrl_control[index] !== 1'b1) begin
            report($sformatf("%s is %b", ctrl_name(index), ctrl_control[index]));
            count_ctrl(index);
          end else if (ctrl_reset_pulses > 0 && edges <= ctrl_release && ctrl_control[index] !== 1'b0) begin
            report($sformatf("%s is %b in control reset, expected 0", ctrl_name(index), ctrl_control[index]));
            count_ctrl(index);
          end
        end
      end
    end
  end

  // Register access on control clock edges
  // Handshakes are judged at the edge, before the outputs move, and inputs change 100 ps later.
  task automatic ctrl_edge();
    do begin
      @(posedge clk);
    end while (edges < 3 || edges[0] == 1'b0);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    int waited;
    data = 'x;
    response = 2'bxx;
    ctrl_edge();
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      ctrl_edge();
      waited = waited + 1;
    end while (s_axil_arready !== 1'b1 && waited < LITE_LIMIT);
    #0.1;
    s_axil_arvalid = 1'b0;
    do begin
      ctrl_edge();
      waited = waited + 1;
    end while (s_axil_rvalid !== 1'b1 && waited < LITE_LIMIT);
    if (waited >= LITE_LIMIT) begin
      report($sformatf("AXI4-Lite read of %03x not completed", address));
      return;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    response = 2'bxx;
    ctrl_edge();
    #0.1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < LITE_LIMIT) begin
      ctrl_edge();
      waited = waited + 1;
      address_taken = s_axil_awready === 1'b1;
      data_taken = s_axil_wready === 1'b1;
      #0.1;
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end
    do begin
      ctrl_edge();
      waited = waited + 1;
    end while (s_axil_bvalid !== 1'b1 && waited < LITE_LIMIT);
    if (waited >= LITE_LIMIT) begin
      report($sformatf("AXI4-Lite write to %03x not completed", address));
      return;
    end
    response = s_axil_bresp;
  endtask

  // Unknown bits left on the data outputs, for information
  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) count = count + 1;
    end
    return count;
  endfunction

  // Sequence
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int released;
    int opened;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ctrl_reset_pulses=%d", ctrl_reset_pulses));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    $display("reset_x: core reset %0d cycles, control reset %0d phase pulses, %0d cycles after release",
             core_reset_cycles, ctrl_reset_pulses, run_cycles);

    // Assert both pins from time 0 and release each one after its length
    // A length of 0 leaves the pin high throughout.
    core_rst_n = core_reset_cycles == 0;
    ctrl_rst_n = ctrl_reset_pulses == 0;
    core_release = core_reset_cycles;
    ctrl_release = 2 * ctrl_reset_pulses;
    fork
      if (core_reset_cycles > 0) begin
        wait (edges == core_release);
        #(PERIOD / 2.0);
        core_rst_n = 1'b1;
        $display("reset_x: core reset released after cycle %0d", edges);
      end
      if (ctrl_reset_pulses > 0) begin
        wait (edges == ctrl_release);
        #(PERIOD / 2.0);
        ctrl_rst_n = 1'b1;
        $display("reset_x: control reset released after cycle %0d", edges);
      end
    join
    released = edges;

    // Idle, then read the ID and start a frame
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x: cycle %0d, %0d samples, %0d errors", edges, samples, errors);
    lite_read(REG_ID, data, response);
    $display("reset_x: ID reads %08x, response %b", data, response);
    if (data !== ID_VALUE || response !== OKAY) begin
      report($sformatf("ID reads %08x with response %b, expected %08x", data, response, ID_VALUE));
    end
    lite_write(REG_CTRL, CTRL_START, response);
    if (response !== OKAY) begin
      report($sformatf("CTRL write completes with response %b", response));
    end
    opened = 0;
    while (bp_ready !== 1'b1 && opened < OPEN_LIMIT) begin
      @(posedge clk);
      opened = opened + 1;
    end
    if (bp_ready !== 1'b1) begin
      report($sformatf("bp_ready still %b %0d cycles after START", bp_ready, OPEN_LIMIT));
    end else begin
      $display("reset_x: bp_ready high at cycle %0d after START", edges);
    end
    lite_read(REG_STATUS, data, response);
    $display("reset_x: STATUS reads %08x", data);
    if (data[0] !== STATUS_BUSY[0]) begin
      report($sformatf("STATUS reads %08x after START, BUSY expected", data));
    end

    // Keep sampling up to the end of the run
    while (edges < released + run_cycles) begin
      @(posedge clk);
      if (edges % 100 == 0) begin
        $display("reset_x: cycle %0d, %0d samples, %0d errors", edges, samples, errors);
      end
    end
    #0.3;
    sampling = 1'b0;

    $display("reset_x: unknown data bits at the end: pred_data %0d, pred_last %0d, bp_hp %0d, m_axi_araddr %0d, m_axi_awaddr %0d, m_axi_wdata %0d, s_axil_rdata %0d, scan_out %0d",
             unknown_bits(pred_data, 64), unknown_bits(pred_last, 1), unknown_bits(bp_hp, 2),
             unknown_bits(m_axi_araddr, 32), unknown_bits(m_axi_awaddr, 32),
             unknown_bits(m_axi_wdata, 128), unknown_bits(s_axil_rdata, 32),
             unknown_bits(scan_out, 16));
    for (int index = CORE_OUTPUTS - 1; index >= 0; index--) begin
      $display("reset_x: output %s errors %0d first %0d", core_name(index), core_errors[index],
               core_errors[index] > 0 ? core_first[index] : -1);
    end
    for (int index = CTRL_OUTPUTS - 1; index >= 0; index--) begin
      $display("reset_x: output %s errors %0d first %0d", ctrl_name(index), ctrl_errors[index],
               ctrl_errors[index] > 0 ? ctrl_first[index] : -1);
    end
    $display("reset_x: samples in reset: core %0d, control %0d", core_reset_samples, ctrl_reset_samples);
    $display("reset_x: %0d samples of %0d control outputs up to cycle %0d, %0d errors",
             samples, CORE_OUTPUTS + CTRL_OUTPUTS, edges, errors);
    if (errors == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
