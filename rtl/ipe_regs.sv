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

  localparam logic [31:0] ID_VALUE = 32'h4950_4501;
  localparam logic [15:0] UNSCALED = 16'd16384;

  // Word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ID = 10'h002;
  localparam logic [9:0] FRAME_SIZE = 10'h004;
  localparam logic [9:0] FRAME_FLAGS = 10'h005;
  localparam logic [9:0] MV_BASE = 10'h006;
  localparam logic [9:0] PREV_MV_BASE = 10'h007;

  // Offsets inside a reference block
  localparam logic [2:0] REF_Y_BASE = 3'd0;
  localparam logic [2:0] REF_U_BASE = 3'd1;
  localparam logic [2:0] REF_V_BASE = 3'd2;
  localparam logic [2:0] REF_STRIDE = 3'd3;
  localparam logic [2:0] REF_SIZE = 3'd4;
  localparam logic [2:0] REF_SCALE = 3'd5;

  // Register port
  logic        write;
  logic [11:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_error;
  logic [11:2] read_addr;
  logic [31:0] read_data;
  logic        read_error;

  // Control and status
  logic irq_en;
  logic done;
  logic axi_err;
  logic start_request;
  logic start_ack;
  logic done_event;
  logic error_event;
  logic status_busy;

  // Next frame's values
  logic [12:0] frame_width;
  logic [12:0] frame_height;
  logic        allow_hp;
  logic        use_prev_mvs;
  logic [3:1]  sign_bias;
  logic [31:9] mv_base;
  logic [31:9] prev_mv_base;
  logic [31:4] y_base [1:3];
  logic [31:4] u_base [1:3];
  logic [31:4] v_base [1:3];
  logic [31:0] stride [1:3];
  logic [12:0] ref_width [1:3];
  logic [12:0] ref_height [1:3];
  logic [31:0] scale [1:3];

  frame_regs_t next_frame;
  ref_regs_t   next_refs [1:3];

  logic        irq_en_next;
  logic        done_next;
  logic        axi_err_next;
  logic [31:0] write_mask;

  ipe_regs_axil u_axil (
    .clk(clk_ctrl),
    .rst(ctrl_rst),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .write(write),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strb(write_strb),
    .write_error(write_error),
    .read_addr(read_addr),
    .read_data(read_data),
    .read_error(read_error)
  );

  // Decode the register map
  function automatic logic listed(logic [9:0] word);
    case (word)
      CTRL, STATUS, ID, FRAME_SIZE, FRAME_FLAGS, MV_BASE, PREV_MV_BASE: return 1'b1;
      default: return word[9:6] == 4'd0 && word[5:3] inside {3'd2, 3'd3, 3'd4} && word[2:0] <= REF_SCALE;
    endcase
  endfunction

  function automatic logic ref_hit(logic [9:0] word, int k, logic [2:0] offset);
    return word[9:6] == 4'd0 && word[5:3] == 3'(k + 1) && word[2:0] == offset;
  endfunction

  assign write_error = !listed(write_addr);
  assign read_error = !listed(read_addr);

  // Merge the enabled bytes into a register
  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  function automatic logic [31:0] merge(logic [31:0] current, logic [31:0] data, logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

  // Read back. STATUS includes the events about to be recorded, so BUSY never falls before DONE rises.
  always_comb begin
    read_data = '0;
    case (read_addr)
      CTRL: read_data = {30'd0, irq_en, 1'b0};
      STATUS: read_data = {28'd0, start_request && !start_ack, axi_err || error_event, done || done_event, status_busy};
      ID: read_data = ID_VALUE;
      FRAME_SIZE: read_data = {3'd0, frame_height, 3'd0, frame_width};
      FRAME_FLAGS: read_data = {25'd0, sign_bias, 2'd0, use_prev_mvs, allow_hp};
      MV_BASE: read_data = {mv_base, 9'd0};
      PREV_MV_BASE: read_data = {prev_mv_base, 9'd0};
      default: begin
        for (int k = 1; k <= 3; k++) begin
          if (ref_hit(read_addr, k, REF_Y_BASE)) read_data = {y_base[k], 4'd0};
          if (ref_hit(read_addr, k, REF_U_BASE)) read_data = {u_base[k], 4'd0};
          if (ref_hit(read_addr, k, REF_V_BASE)) read_data = {v_base[k], 4'd0};
          if (ref_hit(read_addr, k, REF_STRIDE)) read_data = stride[k];
          if (ref_hit(read_addr, k, REF_SIZE)) read_data = {3'd0, ref_height[k], 3'd0, ref_width[k]};
          if (ref_hit(read_addr, k, REF_SCALE)) read_data = scale[k];
        end
      end
    endcase
  end

  // Merge each write into the current value
  logic [31:0] new_frame_size;
  logic [31:0] new_frame_flags;
  logic [31:0] new_mv_base;
  logic [31:0] new_prev_mv_base;
  logic [31:0] new_y_base [1:3];
  logic [31:0] new_u_base [1:3];
  logic [31:0] new_v_base [1:3];
  logic [31:0] new_stride [1:3];
  logic [31:0] new_ref_size [1:3];
  logic [31:0] new_scale [1:3];

  always_comb begin
    new_frame_size = merge({3'd0, frame_height, 3'd0, frame_width}, write_data, write_mask);
    new_frame_flags = merge({25'd0, sign_bias, 2'd0, use_prev_mvs, allow_hp}, write_data, write_mask);
    new_mv_base = merge({mv_base, 9'd0}, write_data, write_mask);
    new_prev_mv_base = merge({prev_mv_base, 9'd0}, write_data, write_mask);
    for (int k = 1; k <= 3; k++) begin
      new_y_base[k] = merge({y_base[k], 4'd0}, write_data, write_mask);
      new_u_base[k] = merge({u_base[k], 4'd0}, write_data, write_mask);
      new_v_base[k] = merge({v_base[k], 4'd0}, write_data, write_mask);
      new_stride[k] = merge(stride[k], write_data, write_mask);
      new_ref_size[k] = merge({3'd0, ref_height[k], 3'd0, ref_width[k]}, write_data, write_mask);
      new_scale[k] = merge(scale[k], write_data, write_mask);
    end
  end

  // Store the next frame's values
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      frame_width <= '0;
      frame_height <= '0;
      allow_hp <= 1'b0;
      use_prev_mvs <= 1'b0;
      sign_bias <= '0;
      mv_base <= '0;
      prev_mv_base <= '0;
      for (int k = 1; k <= 3; k++) begin
        y_base[k] <= '0;
        u_base[k] <= '0;
        v_base[k] <= '0;
        stride[k] <= '0;
        ref_width[k] <= '0;
        ref_height[k] <= '0;
        scale[k] <= {UNSCALED, UNSCALED};
      end
    end else if (write) begin
      if (write_addr == FRAME_SIZE) begin
        frame_width <= new_frame_size[12:0];
        frame_height <= new_frame_size[28:16];
      end
      if (write_addr == FRAME_FLAGS) begin
        allow_hp <= new_frame_flags[0];
        use_prev_mvs <= new_frame_flags[1];
        sign_bias <= new_frame_flags[6:4];
      end
      if (write_addr == MV_BASE) begin
        mv_base <= new_mv_base[31:9];
      end
      if (write_addr == PREV_MV_BASE) begin
        prev_mv_base <= new_prev_mv_base[31:9];
      end
      for (int k = 1; k <= 3; k++) begin
        if (ref_hit(write_addr, k, REF_Y_BASE)) y_base[k] <= new_y_base[k][31:4];
        if (ref_hit(write_addr, k, REF_U_BASE)) u_base[k] <= new_u_base[k][31:4];
        if (ref_hit(write_addr, k, REF_V_BASE)) v_base[k] <= new_v_base[k][31:4];
        if (ref_hit(write_addr, k, REF_STRIDE)) stride[k] <= new_stride[k];
        if (ref_hit(write_addr, k, REF_SIZE)) begin
          ref_width[k] <= new_ref_size[k][12:0];
          ref_height[k] <= new_ref_size[k][28:16];
        end
        if (ref_hit(write_addr, k, REF_SCALE)) scale[k] <= new_scale[k];
      end
    end
  end

  // Control and status
  logic ctrl_write;
  logic status_write;
  logic start_write;

  assign ctrl_write = write && write_addr == CTRL && write_strb[0];
  assign status_write = write && write_addr == STATUS && write_strb[0];
  assign start_write = ctrl_write && write_data[0];

  // An engine event wins over a clear in the same cycle
  assign irq_en_next = ctrl_write ? write_data[1] : irq_en;
  assign done_next = done_event || (done && !(status_write && write_data[1]));
  assign axi_err_next = error_event || (axi_err && !(status_write && write_data[2]));

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      irq_en <= 1'b0;
      done <= 1'b0;
      axi_err <= 1'b0;
      start_request <= 1'b0;
      ctrl_irq <= 1'b0;
    end else begin
      irq_en <= irq_en_next;
      done <= done_next;
      axi_err <= axi_err_next;
      start_request <= start_write || (start_request && !start_ack);
      ctrl_irq <= irq_en_next && (done_next || axi_err_next);
    end
  end

  // Present the next frame's values to the core
  always_comb begin
    next_frame.width = frame_width;
    next_frame.height = frame_height;
    next_frame.allow_hp = allow_hp;
    next_frame.use_prev_mvs = use_prev_mvs;
    next_frame.sign_bias = sign_bias;
    next_frame.mv_base = {mv_base, 9'd0};
    next_frame.prev_mv_base = {prev_mv_base, 9'd0};
    for (int k = 1; k <= 3; k++) begin
      next_refs[k].y_base = {y_base[k], 4'd0};
      next_refs[k].u_base = {u_base[k], 4'd0};
      next_refs[k].v_base = {v_base[k], 4'd0};
      next_refs[k].y_stride = stride[k][15:0];
      next_refs[k].uv_stride = stride[k][31:16];
      next_refs[k].width = ref_width[k];
      next_refs[k].height = ref_height[k];
      next_refs[k].x_scale = scale[k][15:0];
      next_refs[k].y_scale = scale[k][31:16];
    end
  end

  ipe_regs_core u_core (
    .clk(clk),
    .core_rst(core_rst),
    .ctrl_phase(ctrl_phase),
    .ctrl_rst(ctrl_rst),
    .engine_idle(engine_idle),
    .frame_complete(frame_complete),
    .axi_error(axi_error),
    .start_request(start_request),
    .next_frame(next_frame),
    .next_refs(next_refs),
    .start_ack(start_ack),
    .done_event(done_event),
    .error_event(error_event),
    .frame_start(frame_start),
    .frame_active(frame_active),
    .status_busy(status_busy),
    .frame(frame),
    .refs(refs)
  );

endmodule
