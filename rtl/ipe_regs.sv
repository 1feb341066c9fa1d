// Control registers

module ipe_regs
  import ipe_pkg::*;
(
  // Control domain
  input  logic         clk_ctrl,
  input  logic         ctrl_rst,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         ctrl_irq,

  // Core domain
  input  logic         clk,
  input  logic         core_rst,
  input  logic         ctrl_phase,
  input  logic         engine_idle,
  input  logic         frame_complete,
  input  logic         axi_error,
  output logic         frame_start,
  output logic         frame_active,
  output frame_regs_t  frame,
  output ref_regs_t    refs [1:3]
);
endmodule
