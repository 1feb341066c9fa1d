// Firebrickle-IPE top-level testbench

`timescale 1ns / 1ps

module ipe_tb;

  // Array sizes, as in tests/gen_cases.py
  localparam int MAX_FRAMES = 8;
  localparam int MAX_BP = 16384;
  localparam int MAX_PRED = 65536;
  localparam int MAX_MV = 8192;
  localparam int CONFIG_WORDS = 32 * (MAX_FRAMES + 1);

  localparam int SCENARIO_FRAMES = 0;
  localparam int SCENARIO_REGISTERS = 1;
  localparam int SCENARIO_CORE_RESET = 2;
  localparam int SCENARIO_CTRL_RESET = 3;
  localparam int SCENARIO_BOTH_RESET = 4;

  localparam int OPT_FLAG_LATENCY = 1;
  localparam int OPT_FIGURE = 2;
  localparam int OPT_FETCH_FIGURE = 4;
  localparam int OPT_DRAIN = 8;
  localparam int OPT_EARLY_DELTA = 16;

  // Flag bound of the interface page, counted in cycles with no AXI4 burst in flight
  localparam int FLAG_WAIT_LIMIT = 384;

  // An unscaled 64x64 luma piece is 16 strips of 71 window rows, 1,136 cycles at the stated rate.
  // Lanes that alternated references would need twice that.
  localparam longint WHOLE_PIECE_LIMIT = 1420;
  localparam longint IDLE_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 3000000;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ID = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4950_4501;
  localparam logic [31:0] SCALE_DEFAULT = 32'h4000_4000;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_AXI_ERR = 32'h4;
  localparam logic [31:0] STATUS_START_PENDING = 32'h8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  string test;
  string next_case;
  string case_dir;
  real period_ns;

  // Every input changes a little after the edge that launches it, because Verilator lets a flop
  // on the gated control clock see a same-edge update
  real skew;

  // Case data
  logic [31:0] config_words [CONFIG_WORDS];
  logic [131:0] bp_mem [MAX_BP];
  logic [67:0] pred_mem [MAX_PRED];
  logic [159:0] mv_mem [MAX_MV];

  int frames;
  int scenario;
  int ed_wait_min;
  int ed_wait_max;
  int bp_gap;
  int pred_stall;
  int latency_min;
  int latency_max;
  int outstanding;
  int ar_gap;
  int r_gap;
  int w_gap;
  int b_delay_min;
  int b_delay_max;
  int read_error;
  int write_error;
  int options;

  int bp_first [MAX_FRAMES + 1];
  int pred_first [MAX_FRAMES + 1];
  int mv_first [MAX_FRAMES + 1];
  int delta_first [MAX_FRAMES + 1];
  int delta_beat [MAX_BP];
  int delta_header [MAX_BP];
  int beat_frame [MAX_BP];
  int beat_delta [MAX_BP];
  int preds_before [MAX_BP];
  int queue_before [MAX_BP];
  int whole_first [MAX_BP];
  int whole_count;
  int delta_total;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic soc_clk = 1'b0;
  logic ctrl_clken = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  logic bp_valid;
  logic bp_ready;
  logic [127:0] bp_data;
  logic bp_hp_valid;
  logic [1:0] bp_hp;
  logic pred_valid;
  logic pred_ready;
  logic [63:0] pred_data;
  logic pred_last;

  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic ctrl_irq;
  logic [15:0] scan_out;

  // Bench state shared by the processes below
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  logic started = 1'b0;
  logic memory_stall = 1'b0;
  logic sink_stall = 1'b0;
  logic [31:0] mv_low = '0;
  logic [31:0] mv_high = '0;
  logic [31:0] mv_old_low = '0;
  logic [31:0] mv_old_high = '0;
  int open_frame = -1;
  int open_limit = -1;
  int memory_errors;
  longint memory_beats;

  ipe dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_clken(ctrl_clken),
    .bp_valid(bp_valid),
    .bp_ready(bp_ready),
    .bp_data(bp_data),
    .bp_hp_valid(bp_hp_valid),
    .bp_hp(bp_hp),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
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
    .ctrl_irq(ctrl_irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  ipe_tb_axi_mem u_mem (
    .clk(clk),
    .rst_n(core_rst_n),
    .latency_min(latency_min),
    .latency_max(latency_max),
    .outstanding(outstanding),
    .ar_gap(ar_gap),
    .r_gap(r_gap),
    .w_gap(w_gap),
    .b_delay_min(b_delay_min),
    .b_delay_max(b_delay_max),
    .read_error(read_error),
    .write_error(write_error),
    .stall(memory_stall),
    .mv_low(mv_low),
    .mv_high(mv_high),
    .mv_old_low(mv_old_low),
    .mv_old_high(mv_old_high),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .errors(memory_errors),
    .beats(memory_beats)
  );

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic logic chance(input int percent);
    return percent > 0 && int'($urandom_range(99, 0)) < percent;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    skew = period_ns * 0.1;
    load_case(test);
  end

  // Load a case and index its frames and delta beats
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      config_words[i] = '0;
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/bp.hex"}, bp_mem);
    $readmemh({case_dir, "/pred.hex"}, pred_mem);
    $readmemh({case_dir, "/mv.hex"}, mv_mem);

    frames = int'(config_words[0]);
    scenario = int'(config_words[1]);
    ed_wait_min = int'(config_words[2]);
    ed_wait_max = int'(config_words[3]);
    bp_gap = int'(config_words[4]);
    pred_stall = int'(config_words[5]);
    latency_min = int'(config_words[6]);
    latency_max = int'(config_words[7]);
    outstanding = int'(config_words[8]);
    ar_gap = int'(config_words[9]);
    r_gap = int'(config_words[10]);
    w_gap = int'(config_words[11]);
    b_delay_min = int'(config_words[12]);
    b_delay_max = int'(config_words[13]);
    read_error = int'(config_words[14]);
    write_error = int'(config_words[15]);
    options = int'(config_words[16]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("BENCH FAIL: no usable case in %s", case_dir);
      $finish;
    end

    // Index frames and delta beats
    bp_first[0] = 0;
    pred_first[0] = 0;
    mv_first[0] = 0;
    delta_total = 0;
    for (int f = 0; f < frames; f++) begin
      bp_first[f + 1] = bp_first[f] + int'(frame_word(f, 0));
      pred_first[f + 1] = pred_first[f] + int'(frame_word(f, 1));
      mv_first[f + 1] = mv_first[f] + int'(frame_word(f, 2));
      delta_first[f] = delta_total;
      for (int i = bp_first[f]; i < bp_first[f + 1]; i++) begin
        beat_frame[i] = f;
        beat_delta[i] = delta_total;
        if (bp_mem[i][1:0] == 2'd2) begin
          delta_beat[delta_total] = i;
          delta_header[delta_total] = i;
          while (bp_mem[delta_header[delta_total]][1:0] != 2'd1) begin
            delta_header[delta_total]--;
          end
          delta_total++;
        end
      end
    end
    delta_first[frames] = delta_total;

    // Prediction beats before each header: every earlier inter block, all but the last two of
    // them, and the first beat of each unscaled 64x64 block
    begin
      int inter_seen;
      int block_end [$];
      for (int i = 0; i < pred_first[frames]; i++) begin
        if (pred_mem[i][64]) begin
          block_end.push_back(i + 1);
        end
      end
      inter_seen = 0;
      whole_count = 0;
      for (int i = 0; i < bp_first[frames]; i++) begin
        preds_before[i] = inter_seen == 0 ? 0 : block_end[inter_seen - 1];
        queue_before[i] = inter_seen < 3 ? 0 : block_end[inter_seen - 3];
        if (bp_mem[i][1:0] == 2'd1 && bp_mem[i][2]) begin
          if (bp_mem[i][7:4] == 4'd12 && unscaled(beat_frame[i], bp_mem[i][27:26])
              && (bp_mem[i][29:28] == 2'd0 || unscaled(beat_frame[i], bp_mem[i][29:28]))) begin
            whole_first[whole_count++] = preds_before[i];
          end
          inter_seen++;
        end
      end
    end
    $display("BENCH case %s: %0d frames, %0d block parameter beats, %0d prediction beats",
             name, frames, bp_first[frames], pred_first[frames]);
  endtask

  function automatic logic [31:0] frame_word(input int frame, input int index);
    return config_words[32 * (frame + 1) + index];
  endfunction

  function automatic logic unscaled(input int frame, input logic [1:0] reference);
    return frame_word(frame, 13 + 6 * (int'(reference) - 1)) == SCALE_DEFAULT;
  endfunction

  // Frame register offsets, in the order of a frame record
  function automatic logic [11:0] frame_reg(input int index);
    if (index < 4) begin
      return 12'h010 + 12'(4 * index);
    end
    return 12'h040 + 12'(32 * ((index - 4) / 6) + 4 * ((index - 4) % 6));
  endfunction

  // Core clock, SoC control clock and control clock phase
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      soc_clk = !soc_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Drive the phase from an edge process; Verilator lets a flop see a timed process's update
  // in the same time step
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctrl_clken <= #(skew) soc_clk;
  end

  // Watchdog
  always @(posedge clk) begin
    if (started && cycle - last_progress > IDLE_LIMIT) begin
      $display("BENCH FAIL: watchdog, no progress for %0d cycles (beats sent %0d, flags %0d, predicted %0d, memory beats %0d)",
               IDLE_LIMIT, ed_index, pulse_count, pred_index, memory_beats);
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL: watchdog, run longer than %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Ports closed in reset

  int core_low_edges = 0;
  int ctrl_low_edges = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      if (core_low_edges >= 1) begin
        if (bp_ready || bp_hp_valid || pred_valid || m_axi_arvalid || m_axi_rready
            || m_axi_awvalid || m_axi_wvalid || m_axi_bready) begin
          fail($sformatf("a core port offers or accepts a transfer in reset (%b%b%b%b%b%b%b%b)", bp_ready, bp_hp_valid, pred_valid, m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
        end
      end
      core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge soc_clk) begin
    if (!ctrl_rst_n) begin
      if (ctrl_low_edges >= 1 && started) begin
        if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
          fail("an AXI4-Lite port offers or accepts a transfer in reset");
        end
      end
      ctrl_low_edges <= ctrl_low_edges + 1;
    end else begin
      ctrl_low_edges <= 0;
    end
  end

  // The engine takes a write response only while it expects one
  int writes_open = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      writes_open <= 0;
    end else if (started) begin
      if (m_axi_bready && writes_open == 0 && !m_axi_awvalid) begin
        fail("m_axi_bready high with no write outstanding");
      end
      writes_open <= writes_open + int'(m_axi_awvalid && m_axi_awready) - int'(m_axi_bvalid && m_axi_bready);
    end
  end

  // AXI4 bursts in flight, from the address or data offered to the last read beat or the response
  int reads_open = 0;
  logic bursts_open;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reads_open <= 0;
    end else begin
      reads_open <= reads_open + int'(m_axi_arvalid && m_axi_arready)
                  - int'(m_axi_rvalid && m_axi_rready && m_axi_rlast);
    end
  end

  assign bursts_open = m_axi_arvalid || reads_open != 0 || m_axi_awvalid || m_axi_wvalid
                    || writes_open != 0;

  // Control-side outputs must change only on the SoC clock's rising edges (DR-7)
  logic [41:0] ctrl_outputs_prev;

  always @(posedge clk) begin
    logic [41:0] ctrl_outputs;
    ctrl_outputs = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                    s_axil_rdata, s_axil_rresp, s_axil_rvalid, ctrl_irq};
    if (started && soc_clk && ctrl_outputs !== ctrl_outputs_prev) begin
      fail($sformatf("AXI4-Lite outputs changed between two SoC clock edges (%011x to %011x)", ctrl_outputs_prev, ctrl_outputs));
    end
    ctrl_outputs_prev <= ctrl_outputs;
  end

  // ---------------------------------------------------------------------------------------------
  // Entropy decoder

  int ed_index = 0;
  int ed_end = 0;
  int pulse_count = 0;
  longint pulse_cycle [MAX_BP];
  int pulse_wait [MAX_BP];
  longint beat_cycle [MAX_BP];
  logic ed_rewind = 1'b0;
  int ed_rewind_frame = 0;
  int latency_reported = -1;
  longint latency_max_seen = 0;
  int flag_wait = 0;
  int flag_wait_max = 0;
  longint first_bp_cycle = -1;

  always @(posedge clk) begin
    logic offer;
    int next;

    if (ed_rewind) begin
      ed_index = bp_first[ed_rewind_frame];
      pulse_count = delta_first[ed_rewind_frame];
      flag_wait = 0;
      latency_reported = -1;
      ed_rewind <= 1'b0;
    end else if (core_rst_n && started) begin
      // Flag pulses, matched in order with the delta beats
      if (bp_hp_valid) begin
        if (pulse_count >= delta_total) begin
          fail("flag pulse with no delta beat left to send");
        end else begin
          if (ed_index <= delta_header[pulse_count]) begin
            fail($sformatf("flag pulse %0d before its block header was transferred", pulse_count));
          end
          if (bp_hp !== bp_mem[delta_beat[pulse_count]][129:128]) begin
            fail($sformatf("bp_hp %b for delta beat %0d, expected %b", bp_hp,
                           delta_beat[pulse_count], bp_mem[delta_beat[pulse_count]][129:128]));
          end
          if (ed_index >= delta_beat[pulse_count]) begin
            latency_max_seen = cycle - beat_cycle[delta_beat[pulse_count] - 1] > latency_max_seen
                ? cycle - beat_cycle[delta_beat[pulse_count] - 1] : latency_max_seen;
          end
          pulse_cycle[pulse_count] = cycle;
          pulse_wait[pulse_count] = int'($urandom_range(ed_wait_max, ed_wait_min));
          flag_wait_max = flag_wait > flag_wait_max ? flag_wait : flag_wait_max;
          flag_wait = 0;
          pulse_count++;
        end
      end

      // Flag bound of the interface: once the beat before the delta is in and the third inter
      // block before it is predicted, count the cycles without an AXI4 burst in flight
      if (pulse_count < delta_total && ed_index >= delta_beat[pulse_count]
          && pred_index >= queue_before[delta_header[pulse_count]] && !bursts_open) begin
        flag_wait++;
        if (flag_wait > FLAG_WAIT_LIMIT && latency_reported != pulse_count) begin
          fail($sformatf("no flag pulse for delta beat %0d after %0d cycles with the engine free to rank it",
                         delta_beat[pulse_count], FLAG_WAIT_LIMIT));
          latency_reported = pulse_count;
        end
      end

      // Beat transfer
      if (bp_valid && bp_ready) begin
        if (ed_index >= ed_end) begin
          fail("block parameter beat accepted that was never offered");
        end else begin
          if (beat_frame[ed_index] > open_frame) begin
            fail($sformatf("beat %0d of frame %0d accepted before the frame started", ed_index,
                           beat_frame[ed_index]));
          end

          // An early delta beat waits in the two-beat input buffer for its pulse, so at most one
          // more beat can be taken behind it before the pulse
          if (pulse_count < delta_total && delta_beat[pulse_count] + 2 <= ed_index) begin
            fail($sformatf("beat %0d accepted while delta beat %0d still waits for its flag pulse",
                           ed_index, delta_beat[pulse_count]));
          end
          if (first_bp_cycle < 0) begin
            first_bp_cycle = cycle;
          end
          beat_cycle[ed_index] = cycle;
          ed_index++;
          last_progress <= cycle;
        end
      end
    end

    // Offer the next beat; an offered beat is held until it is taken
    offer = 1'b0;
    next = ed_index;
    if (bp_valid && !bp_ready && core_rst_n && !ed_rewind && next < ed_end) begin
      offer = 1'b1;
    end else if (next < ed_end && started) begin
      if (bp_mem[next][1:0] == 2'd1) begin
        offer = !chance(bp_gap) && ((options & OPT_DRAIN) == 0 || pred_index == preds_before[next]);
      end else if (beat_delta[next] < pulse_count) begin
        offer = cycle + 1 >= pulse_cycle[beat_delta[next]] + longint'(pulse_wait[beat_delta[next]]);
      end else if ((options & OPT_EARLY_DELTA) != 0) begin
        // Send some deltas before their flag; the engine must still hold them until the pulse
        offer = chance(50);
      end
    end
    bp_valid <= #(skew) offer;
    bp_data <= #(skew) offer ? bp_mem[next][127:0] : 128'd0;
  end

  // ---------------------------------------------------------------------------------------------
  // Prediction sink

  int pred_index = 0;
  logic sink_rewind = 1'b0;
  int sink_rewind_frame = 0;
  longint last_pred_cycle = 0;
  int pred_errors = 0;
  int whole_next = 0;
  longint whole_start = -1;
  logic whole_stalled = 1'b0;

  always @(posedge clk) begin
    if (sink_rewind) begin
      pred_index = pred_first[sink_rewind_frame];
      whole_next = 0;
      while (whole_next < whole_count && whole_first[whole_next] < pred_index) begin
        whole_next++;
      end
      whole_start = -1;
      sink_rewind <= 1'b0;
    end else if (core_rst_n && started && pred_valid && pred_ready) begin
      // Lane rate: the luma piece of an unscaled 64x64 block, with pred_ready high throughout
      if (whole_next < whole_count && pred_index == whole_first[whole_next]) begin
        whole_start = cycle;
        whole_stalled = 1'b0;
      end
      if (whole_start >= 0 && pred_index == whole_first[whole_next] + 511) begin
        if (whole_stalled) begin
          $display("BENCH 64x64 luma piece from beat %0d not timed, pred_ready fell", whole_first[whole_next]);
        end else if (cycle - whole_start > WHOLE_PIECE_LIMIT) begin
          fail($sformatf("64x64 luma piece from beat %0d took %0d cycles", whole_first[whole_next],
                         cycle - whole_start));
        end else begin
          $display("BENCH 64x64 luma piece from beat %0d in %0d cycles", whole_first[whole_next],
                   cycle - whole_start);
        end
        whole_start = -1;
        whole_next++;
      end

      if (open_frame < 0 || pred_index >= pred_first[open_frame + 1]) begin
        fail("prediction beat beyond the expected stream");
      end else begin
        if (pred_data !== pred_mem[pred_index][63:0] || pred_last !== pred_mem[pred_index][64]) begin
          pred_errors++;
          if (pred_errors <= 8) begin
            fail($sformatf("prediction beat %0d: %016x last %b, expected %016x last %b", pred_index,
                           pred_data, pred_last, pred_mem[pred_index][63:0], pred_mem[pred_index][64]));
          end
        end
        pred_index++;
        last_pred_cycle = cycle;
        last_progress <= cycle;

        // A pending start opens the next frame once this one has delivered everything
        if (pred_index == pred_first[open_frame + 1] && open_frame < open_limit) begin
          open_frame = open_frame + 1;
          mv_old_low = mv_low;
          mv_old_high = mv_high;
          mv_low = frame_word(open_frame, 6);
          mv_high = frame_word(open_frame, 6) + mv_size(open_frame);
        end
      end
    end
    if (!pred_ready) begin
      whole_stalled = 1'b1;
    end
    pred_ready <= #(skew) started && !sink_stall && !chance(pred_stall);
  end

  // Progress on the AXI4 link keeps the watchdog quiet
  longint memory_beats_seen = 0;

  always @(posedge clk) begin
    if (memory_beats != memory_beats_seen) begin
      memory_beats_seen <= memory_beats;
      last_progress <= cycle;
    end
  end

  function automatic logic [31:0] mv_size(input int frame);
    logic [31:0] size;
    size = frame_word(frame, 4);
    return ((32'(size[12:0]) + 63) / 64) * ((32'(size[28:16]) + 63) / 64) * 512;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master, on the SoC clock

  logic lite_hold = 1'b0;
  logic [31:0] shadow [64];

  initial begin
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  // Sample the control outputs between SoC clock edges. They change only on those edges, and
  // a process woken by the SoC clock can see values that the derived control clock has already
  // updated in the same time step.
  logic lite_awready;
  logic lite_wready;
  logic lite_bvalid;
  logic lite_arready;
  logic lite_rvalid;
  logic [31:0] lite_rdata;
  logic [1:0] lite_bresp;
  logic [1:0] lite_rresp;

  always @(negedge soc_clk) begin
    lite_awready <= s_axil_awready;
    lite_wready <= s_axil_wready;
    lite_bvalid <= s_axil_bvalid;
    lite_arready <= s_axil_arready;
    lite_rvalid <= s_axil_rvalid;
    lite_rdata <= s_axil_rdata;
    lite_bresp <= s_axil_bresp;
    lite_rresp <= s_axil_rresp;
  end

  // Responses hold their values until the next response
  logic [1:0] lite_bresp_held;
  logic [33:0] lite_read_held;

  always @(posedge soc_clk) begin
    if (started && ctrl_rst_n) begin
      if (!lite_bvalid && lite_bresp !== lite_bresp_held) begin
        fail("s_axil_bresp changed without a write response");
      end
      if (!lite_rvalid && {lite_rresp, lite_rdata} !== lite_read_held) begin
        fail("s_axil_rdata or s_axil_rresp changed without a read response");
      end
    end
    lite_bresp_held <= lite_bresp;
    lite_read_held <= {lite_rresp, lite_rdata};
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobes, output logic [1:0] response);
    logic address_done;
    logic data_done;
    longint limit;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    limit = cycle + 4000;
    @(posedge soc_clk);
    s_axil_awaddr <= #(skew) address;
    s_axil_awvalid <= #(skew) 1'b1;
    s_axil_wdata <= #(skew) data;
    s_axil_wstrb <= #(skew) strobes;
    s_axil_wvalid <= #(skew) 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge soc_clk);
      if (!ctrl_rst_n) begin
        lite_idle();
        return;
      end
      if (s_axil_awvalid && lite_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= #(skew) 1'b0;
      end
      if (s_axil_wvalid && lite_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= #(skew) 1'b0;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite write to %03x not accepted", address));
        lite_idle();
        return;
      end
    end
    s_axil_bready <= #(skew) 1'b1;
    do begin
      @(posedge soc_clk);
      if (!ctrl_rst_n) begin
        lite_idle();
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite write to %03x has no response", address));
        lite_idle();
        return;
      end
    end while (!lite_bvalid);
    response = lite_bresp;
    s_axil_bready <= #(skew) 1'b0;
    last_progress <= cycle;
    shadow_write(address, data, strobes);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    longint limit;
    data = 'x;
    response = 2'bxx;
    limit = cycle + 4000;
    @(posedge soc_clk);
    s_axil_araddr <= #(skew) address;
    s_axil_arvalid <= #(skew) 1'b1;
    do begin
      @(posedge soc_clk);
      if (!ctrl_rst_n) begin
        lite_idle();
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite read of %03x not accepted", address));
        lite_idle();
        return;
      end
    end while (!lite_arready);
    s_axil_arvalid <= #(skew) 1'b0;

    // Hold rready low on request, so the read stays pending across a reset
    do begin
      s_axil_rready <= #(skew) !lite_hold;
      @(posedge soc_clk);
      if (!ctrl_rst_n) begin
        lite_idle();
        return;
      end
      if (cycle > limit + 100000) begin
        fail($sformatf("AXI4-Lite read of %03x has no data", address));
        lite_idle();
        return;
      end
    end while (!(lite_rvalid && s_axil_rready));
    data = lite_rdata;
    response = lite_rresp;
    s_axil_rready <= #(skew) 1'b0;
    last_progress <= cycle;
  endtask

  // Write with the address and the data presented a number of SoC cycles apart
  task automatic lite_write_timed(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes, input int address_delay,
                                  input int data_delay, output logic [1:0] response);
    logic address_done;
    logic data_done;
    longint limit;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    limit = cycle + 4000;
    for (int wait_cycles = 0; !(address_done && data_done); wait_cycles++) begin
      @(posedge soc_clk);
      if (s_axil_awvalid && lite_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= #(skew) 1'b0;
      end
      if (s_axil_wvalid && lite_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= #(skew) 1'b0;
      end
      if (wait_cycles == address_delay) begin
        s_axil_awaddr <= #(skew) address;
        s_axil_awvalid <= #(skew) 1'b1;
      end
      if (wait_cycles == data_delay) begin
        s_axil_wdata <= #(skew) data;
        s_axil_wstrb <= #(skew) strobes;
        s_axil_wvalid <= #(skew) 1'b1;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite write to %03x not accepted", address));
        lite_idle();
        return;
      end
    end
    s_axil_bready <= #(skew) 1'b1;
    do begin
      @(posedge soc_clk);
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite write to %03x has no response", address));
        lite_idle();
        return;
      end
    end while (!lite_bvalid);
    response = lite_bresp;
    s_axil_bready <= #(skew) 1'b0;
    last_progress <= cycle;
    shadow_write(address, data, strobes);
  endtask

  // Two writes in a row, the second accepted while the first response is held back
  task automatic lite_write_behind(input logic [11:0] first_address, input logic [31:0] first_data,
                                   input logic [11:0] second_address, input logic [31:0] second_data,
                                   output logic [1:0] first_response,
                                   output logic [1:0] second_response);
    logic address_done;
    logic data_done;
    longint limit;
    first_response = 2'bxx;
    second_response = 2'bxx;
    limit = cycle + 4000;
    for (int k = 0; k < 2; k++) begin
      address_done = 1'b0;
      data_done = 1'b0;
      @(posedge soc_clk);
      s_axil_awaddr <= #(skew) k == 0 ? first_address : second_address;
      s_axil_awvalid <= #(skew) 1'b1;
      s_axil_wdata <= #(skew) k == 0 ? first_data : second_data;
      s_axil_wstrb <= #(skew) 4'hF;
      s_axil_wvalid <= #(skew) 1'b1;
      while (!(address_done && data_done)) begin
        @(posedge soc_clk);
        if (s_axil_awvalid && lite_awready) begin
          address_done = 1'b1;
          s_axil_awvalid <= #(skew) 1'b0;
        end
        if (s_axil_wvalid && lite_wready) begin
          data_done = 1'b1;
          s_axil_wvalid <= #(skew) 1'b0;
        end
        if (cycle > limit) begin
          fail("AXI4-Lite write behind a held response not accepted");
          lite_idle();
          return;
        end
      end

      // Wait for the first response without taking it
      while (k == 0 && !lite_bvalid) begin
        @(posedge soc_clk);
        if (cycle > limit) begin
          fail($sformatf("AXI4-Lite write to %03x has no response", first_address));
          lite_idle();
          return;
        end
      end
    end

    // Let the second write wait behind the first response, then take both
    repeat (6) @(posedge soc_clk);
    s_axil_bready <= #(skew) 1'b1;
    for (int k = 0; k < 2; k++) begin
      do begin
        @(posedge soc_clk);
        if (cycle > limit) begin
          fail("AXI4-Lite write behind a held response has no response");
          lite_idle();
          return;
        end
      end while (!lite_bvalid);
      if (k == 0) begin
        first_response = lite_bresp;
      end else begin
        second_response = lite_bresp;
      end
    end
    s_axil_bready <= #(skew) 1'b0;
    last_progress <= cycle;
    shadow_write(first_address, first_data, 4'hF);
    shadow_write(second_address, second_data, 4'hF);
  endtask

  task automatic lite_idle();
    s_axil_awvalid <= #(skew) 1'b0;
    s_axil_wvalid <= #(skew) 1'b0;
    s_axil_bready <= #(skew) 1'b0;
    s_axil_arvalid <= #(skew) 1'b0;
    s_axil_rready <= #(skew) 1'b0;
  endtask

  // Register fields: listed addresses and the bits that read back
  function automatic logic [31:0] reg_mask(input logic [11:0] address, output logic listed);
    int k;
    listed = 1'b1;
    if (address == REG_CTRL) return CTRL_IRQ_EN;
    if (address == REG_STATUS || address == REG_ID) return 32'h0;
    if (address == 12'h010) return 32'h1FFF_1FFF;
    if (address == 12'h014) return 32'h0000_0073;
    if (address == 12'h018 || address == 12'h01C) return 32'hFFFF_FE00;
    if (address >= 12'h040 && address < 12'h0A0 && address[1:0] == 2'b00) begin
      k = (int'(address) - 'h40) % 32;
      if (k <= 8) return 32'hFFFF_FFF0;
      if (k == 12 || k == 20) return 32'hFFFF_FFFF;
      if (k == 16) return 32'h1FFF_1FFF;
    end
    listed = 1'b0;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reg_default(input logic [11:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address >= 12'h040 && address < 12'h0A0 && (int'(address) - 'h40) % 32 == 20) return SCALE_DEFAULT;
    return 32'h0;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 64; i++) begin
      shadow[i] = reg_default(12'(4 * i));
    end
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobes);
    logic listed;
    logic [31:0] mask;
    logic [31:0] bytes;
    mask = reg_mask(address, listed);
    bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    if (listed && address < 12'h100) begin
      shadow[address[7:2]] = (shadow[address[7:2]] & ~(bytes & mask)) | (data & bytes & mask);
    end
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    lite_write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %08x to %03x answered %b", data, address, response));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %03x answered %b", address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03x reads %08x, expected %08x (mask %08x)", address, data, expected,
                     mask));
    end
  endtask

  // Compare every listed register with the shadow copy
  task automatic check_registers();
    logic listed;
    logic [31:0] mask;
    for (int i = 0; i < 40; i++) begin
      mask = reg_mask(12'(4 * i), listed);
      if (listed && i != 1) begin
        expect_reg(12'(4 * i), i == 2 ? ID_VALUE : shadow[i], 32'hFFFF_FFFF);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Frame control

  task automatic program_frame(input int frame);
    for (int i = 0; i < 22; i++) begin
      write_reg(frame_reg(i), frame_word(frame, 4 + i));
    end
  endtask

  // Start the frame's streams and write START
  task automatic start_frame(input int frame, input logic irq);
    // Write data gap of the frame, else of the run
    w_gap = frame_word(frame, 26) != 0 ? int'(frame_word(frame, 26)) : int'(config_words[11]);
    ed_end = bp_first[frame + 1];
    open_limit = frame;
    mv_old_low = '0;
    mv_old_high = '0;
    mv_low = frame_word(frame, 6);
    mv_high = frame_word(frame, 6) + mv_size(frame);
    open_frame = frame;
    write_reg(REG_CTRL, CTRL_START | (irq ? CTRL_IRQ_EN : 32'h0));
  endtask

  task automatic wait_stream(input int frame);
    while (pred_index < pred_first[frame + 1] || ed_index < bp_first[frame + 1]) begin
      @(posedge clk);
    end
  endtask

  // Wait for the frame's end through the interrupt or by polling, then check STATUS
  task automatic finish_frame(input int frame, input logic use_irq, input logic [31:0] expected);
    logic [31:0] status;
    longint limit;
    wait_stream(frame);
    limit = cycle + 20000;
    if (use_irq) begin
      while (!ctrl_irq) begin
        @(posedge soc_clk);
        if (cycle > limit) begin
          fail($sformatf("no interrupt at the end of frame %0d", frame));
          break;
        end
      end
    end
    do begin
      read_reg(REG_STATUS, status);
      if (cycle > limit) begin
        fail($sformatf("frame %0d does not complete, STATUS %08x", frame, status));
        break;
      end
    end while ((status & STATUS_BUSY) != 0);
    if (status !== expected) begin
      fail($sformatf("STATUS %08x after frame %0d, expected %08x", status, frame, expected));
    end
    if (pulse_count != delta_first[frame + 1]) begin
      fail($sformatf("%0d flag pulses in frame %0d, expected %0d", pulse_count - delta_first[frame],
                     frame, delta_first[frame + 1] - delta_first[frame]));
    end
    check_vectors(frame);
    $display("BENCH frame %0d done at cycle %0d", frame, cycle);
  endtask

  task automatic clear_status(input logic use_irq);
    logic [1:0] response;
    lite_write(REG_STATUS, STATUS_DONE | STATUS_AXI_ERR, 4'hF, response);
    if (use_irq) begin
      repeat (3) @(posedge soc_clk);
      if (ctrl_irq) begin
        fail("interrupt still high after DONE and AXI_ERR were cleared");
      end
    end
  endtask

  // Vector buffer words of units inside the frame
  function automatic void check_vectors(input int frame);
    logic [63:0] word;
    logic [63:0] mask;
    int wrong;
    wrong = 0;
    for (int i = mv_first[frame]; i < mv_first[frame + 1]; i++) begin
      word = u_mem.read64(mv_mem[i][95:64]);
      mask = mv_mem[i][159:96];
      if ((word & mask) !== (mv_mem[i][63:0] & mask)) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("vector word at %08x is %016x, expected %016x (mask %016x)",
                         mv_mem[i][95:64], word, mv_mem[i][63:0], mask));
        end
      end
    end
    if (wrong > 5) begin
      fail($sformatf("%0d vector words wrong in frame %0d", wrong, frame));
    end
  endfunction

  function automatic logic [31:0] frame_status(input int frame, input logic done);
    return (done ? STATUS_DONE : 32'h0)
         | ((frame_word(frame, 3) & 32'h1) != 0 ? STATUS_AXI_ERR : 32'h0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Assert both resets before the first clock edge, so the synchronizers see a falling pin
  task automatic power_on();
    #0.05;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    shadow_reset();
    repeat (12) @(posedge clk);
    started = 1'b1;
    last_progress = cycle;
  endtask

  logic [31:0] pending_data;
  logic [1:0] pending_response;
  logic pending_done = 1'b1;

  // Start a register read whose data is held back until lite_hold falls
  task automatic pending_read(input logic [11:0] address);
    pending_done = 1'b0;
    lite_hold = 1'b1;
    fork
      begin
        lite_read(address, pending_data, pending_response);
        pending_done = 1'b1;
      end
    join_none
  endtask

  // Stall every link so that a handshake is pending on each, and report which are
  task automatic make_pending();
    memory_stall = 1'b1;
    sink_stall = 1'b1;
    pending_read(REG_FRAME_SIZE);
    repeat (200) @(posedge clk);
    last_progress = cycle;
    $display("BENCH pending at reset: bp %0b pred %0b ar %0b aw %0b w %0b lite %0b",
             bp_valid && !bp_ready, pred_valid && !pred_ready, m_axi_arvalid && !m_axi_arready,
             m_axi_awvalid && !m_axi_awready, m_axi_wvalid && !m_axi_wready,
             lite_rvalid && !s_axil_rready);
  endtask

  // Pull the pins low a given time after a SoC clock edge, for a given number of core cycles;
  // a core reset rewinds the streams to the frame's first beat while the pin is low
  task automatic pulse_reset(input logic core, input logic ctrl, input real phase, input int length,
                             input int frame);
    @(posedge soc_clk);
    #(period_ns * phase);
    if (core) core_rst_n = 1'b0;
    if (ctrl) ctrl_rst_n = 1'b0;
    if (core) begin
      open_frame = -1;
      ed_rewind_frame = frame;
      sink_rewind_frame = frame;
      ed_rewind = 1'b1;
      sink_rewind = 1'b1;
    end
    #(period_ns * length);
    memory_stall = 1'b0;
    sink_stall = 1'b0;
    lite_hold = 1'b0;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    if (ctrl) begin
      shadow_reset();
    end
  endtask

  task automatic wait_beats(input int count);
    while (pred_index < count) begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scenarios

  task automatic run_frames();
    for (int f = 0; f < frames; f++) begin
      program_frame(f);
      start_frame(f, f % 2 == 0);
      finish_frame(f, f % 2 == 0, frame_status(f, 1'b1));
      clear_status(f % 2 == 0);
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic listed;
    logic [31:0] mask;
    longint write_cycle;
    longint read_cycle;

    // Defaults and identity
    check_registers();
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Unlisted addresses answer SLVERR and read zero
    for (int i = 0; i < 9; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h00C : i == 1 ? 12'h020 : i == 2 ? 12'h03C : i == 3 ? 12'h058
              : i == 4 ? 12'h05C : i == 5 ? 12'h098 : i == 6 ? 12'h09C : i == 7 ? 12'h0A0 : 12'hFFC;
      lite_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR) fail($sformatf("write to unlisted %03x answered %b", address, response));
      lite_read(address, data, response);
      if (response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unlisted %03x gave %08x, %b", address, data, response));
      end
    end

    // Every listed register with random data, then byte strobes
    for (int i = 0; i < 40; i++) begin
      mask = reg_mask(12'(4 * i), listed);
      if (listed && i > 2) begin
        lite_write(12'(4 * i), $urandom(), 4'hF, response);
      end
    end
    write_reg(REG_ID, 32'h1234_5678);
    check_registers();
    for (int strobes = 1; strobes < 16; strobes++) begin
      lite_write(REG_FRAME_SIZE, $urandom(), 4'(strobes), response);
      lite_write(12'h04C, $urandom(), 4'(strobes), response);
      expect_reg(REG_FRAME_SIZE, shadow[4], 32'hFFFF_FFFF);
      expect_reg(12'h04C, shadow[19], 32'hFFFF_FFFF);
    end

    // Each byte lane alone on every frame register
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 4; i < 38; i++) begin
        mask = reg_mask(12'(4 * i), listed);
        if (listed) begin
          lite_write(12'(4 * i), $urandom(), 4'(1 << lane), response);
        end
      end
      check_registers();
    end

    // A write and a read presented together on one register
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] previous_value;
      logic [31:0] value;
      previous_value = shadow[7];
      value = $urandom() & 32'hFFFF_FE00;
      lite_write_read(12'h01C, value, data, write_cycle, read_cycle);
      if (read_cycle >= write_cycle ? data !== value : data !== previous_value) begin
        fail($sformatf("PREV_MV_BASE read %08x with write at %0d and read at %0d", data, write_cycle,
                       read_cycle));
      end
      shadow[7] = value;
    end

    // Address and data channels apart, with responses of both kinds in turn
    for (int trial = 0; trial < 4; trial++) begin
      logic [11:0] address;
      logic [1:0] expected;
      address = trial % 2 == 0 ? 12'h010 + 12'(4 * trial) : 12'h020 + 12'(4 * trial);
      expected = trial % 2 == 0 ? OKAY : SLVERR;
      lite_write_timed(address, $urandom(), 4'hF, trial < 2 ? 0 : 6, trial < 2 ? 6 : 0, response);
      if (response !== expected) begin
        fail($sformatf("write to %03x with its channels apart answered %b", address, response));
      end
    end
    check_registers();

    // A second write accepted while the first one's response waits
    for (int trial = 0; trial < 2; trial++) begin
      logic [1:0] first_response;
      logic [1:0] second_response;
      logic [11:0] first_address;
      logic [11:0] second_address;
      first_address = trial == 0 ? 12'h03C : 12'h04C;
      second_address = trial == 0 ? 12'h04C : 12'h03C;
      lite_write_behind(first_address, $urandom(), second_address, $urandom(), first_response,
                        second_response);
      if (first_response !== (trial == 0 ? SLVERR : OKAY)
          || second_response !== (trial == 0 ? OKAY : SLVERR)) begin
        fail($sformatf("writes to %03x and %03x back to back answered %b and %b", first_address,
                       second_address, first_response, second_response));
      end
    end
    check_registers();

    // Frame 0 running while the registers are used
    program_frame(0);
    start_frame(0, 1'b1);
    sink_stall = 1'b1;
    expect_reg(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE | STATUS_START_PENDING);
    check_registers();

    // Next frame's values and a pending start
    program_frame(1);
    check_registers();
    ed_end = bp_first[2];
    open_limit = 1;
    write_reg(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    expect_reg(REG_STATUS, STATUS_BUSY | STATUS_START_PENDING, STATUS_BUSY | STATUS_START_PENDING);
    write_reg(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    if (pred_index >= pred_first[1]) begin
      fail("frame 0 ended before the pending start could be checked");
    end
    sink_stall = 1'b0;

    // Both frames, then nothing more
    wait_stream(0);
    wait_stream(1);
    finish_frame(1, 1'b1, frame_status(1, 1'b1) | frame_status(0, 1'b1));
    check_vectors(0);
    repeat (400) @(posedge clk);
    expect_reg(REG_STATUS, frame_status(1, 1'b1) | frame_status(0, 1'b1), 32'hFFFF_FFFF);

    // Interrupt follows IRQ_EN, DONE and AXI_ERR
    if (!ctrl_irq) fail("interrupt low with DONE set and IRQ_EN set");
    write_reg(REG_CTRL, 32'h0);
    repeat (3) @(posedge soc_clk);
    if (ctrl_irq) fail("interrupt high with IRQ_EN clear");
    write_reg(REG_CTRL, CTRL_IRQ_EN);
    write_reg(REG_STATUS, STATUS_DONE);
    repeat (3) @(posedge soc_clk);
    expect_reg(REG_STATUS, frame_status(1, 1'b0) | frame_status(0, 1'b0), 32'hFFFF_FFFF);
    if (ctrl_irq !== ((frame_word(0, 3) & 32'h1) != 0)) fail("interrupt does not follow AXI_ERR");
    write_reg(REG_STATUS, STATUS_AXI_ERR);
    repeat (3) @(posedge soc_clk);
    if (ctrl_irq) fail("interrupt high after STATUS was cleared");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Write and read the same register in one go, and note when each was accepted
  task automatic lite_write_read(input logic [11:0] address, input logic [31:0] value,
                                 output logic [31:0] data, output longint write_cycle,
                                 output longint read_cycle);
    logic address_done;
    logic data_done;
    logic read_done;
    logic response_done;
    logic data_in;
    longint limit;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    data_in = 1'b0;
    write_cycle = -1;
    read_cycle = -1;
    data = 'x;
    limit = cycle + 4000;
    @(posedge soc_clk);
    s_axil_awaddr <= #(skew) address;
    s_axil_awvalid <= #(skew) 1'b1;
    s_axil_wdata <= #(skew) value;
    s_axil_wstrb <= #(skew) 4'hF;
    s_axil_wvalid <= #(skew) 1'b1;
    s_axil_araddr <= #(skew) address;
    s_axil_arvalid <= #(skew) 1'b1;
    s_axil_bready <= #(skew) 1'b1;
    s_axil_rready <= #(skew) 1'b1;
    while (!(response_done && data_in) && cycle < limit) begin
      @(posedge soc_clk);
      if (s_axil_awvalid && lite_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= #(skew) 1'b0;
      end
      if (s_axil_wvalid && lite_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= #(skew) 1'b0;
      end
      if (address_done && data_done && write_cycle < 0) begin
        write_cycle = cycle;
      end
      if (s_axil_arvalid && lite_arready) begin
        read_cycle = cycle;
        s_axil_arvalid <= #(skew) 1'b0;
      end
      if (lite_bvalid && s_axil_bready) begin
        response_done = 1'b1;
        s_axil_bready <= #(skew) 1'b0;
      end
      if (lite_rvalid && s_axil_rready) begin
        data_in = 1'b1;
        data = lite_rdata;
        s_axil_rready <= #(skew) 1'b0;
      end
    end
    if (cycle >= limit) begin
      fail("simultaneous write and read did not complete");
    end
    lite_idle();
  endtask

  // Core reset alone: the frame restarts from its first beat
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    program_frame(0);
    write_reg(REG_CTRL, CTRL_IRQ_EN);
    for (int k = 0; k < 2; k++) begin
      start_frame(0, 1'b1);
      wait_beats(pred_first[0] + (pred_first[1] - pred_first[0]) * (k + 1) / 4);
      make_pending();
      pulse_reset(1'b1, 1'b0, k == 0 ? 0.3 : 1.6, 4, 0);

      // The register read held across the core reset completes with its data
      wait (pending_done);
      if (pending_response !== OKAY || pending_data !== shadow[4]) begin
        fail($sformatf("read held across a core reset gave %08x, %b", pending_data, pending_response));
      end
      expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
      check_registers();
    end

    // Reset once more while block parameter beats are being taken
    start_frame(0, 1'b1);
    while (!(bp_valid && bp_ready)) begin
      @(posedge clk);
    end
    pulse_reset(1'b1, 1'b0, 0.5, 4, 0);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF);

    start_frame(0, 1'b1);
    finish_frame(0, 1'b1, frame_status(0, 1'b1));
    clear_status(1'b1);
    program_frame(1);
    start_frame(1, 1'b0);
    finish_frame(1, 1'b0, frame_status(1, 1'b1));
  endtask

  // Control reset alone: the frame in flight completes, DONE stays clear
  task automatic run_ctrl_reset();
    logic [31:0] data;
    logic [1:0] response;
    program_frame(0);
    start_frame(0, 1'b1);
    for (int k = 0; k < 2; k++) begin
      wait_beats(pred_first[0] + (pred_first[1] - pred_first[0]) * (k + 1) / 4);
      sink_stall = 1'b1;
      pending_read(REG_FRAME_SIZE);
      repeat (40) @(posedge clk);
      pulse_reset(1'b0, 1'b1, k == 0 ? 0.6 : 1.2, 8, 0);
      wait (pending_done);

      // An access in the first control cycle after the reset
      write_reg(REG_FRAME_SIZE, frame_word(0, 4));
      check_registers();
      expect_reg(REG_STATUS, STATUS_BUSY, 32'hFFFF_FFFF);
      if (ctrl_irq) fail("interrupt high after a control reset");
    end
    wait_stream(0);
    finish_frame(0, 1'b0, 32'h0);
    if (ctrl_irq) fail("interrupt high after a frame whose completion was not recorded");
    program_frame(1);
    start_frame(1, 1'b1);
    finish_frame(1, 1'b1, frame_status(1, 1'b1));
  endtask

  // Both resets: registers are lost, so the frame is programmed again
  task automatic run_both_reset();
    logic [31:0] data;
    logic [1:0] response;
    for (int k = 0; k < 2; k++) begin
      program_frame(0);
      start_frame(0, 1'b1);
      wait_beats(pred_first[0] + (pred_first[1] - pred_first[0]) * (k + 1) / 4);
      make_pending();
      pulse_reset(1'b1, 1'b1, k == 0 ? 0.8 : 1.4, 8, 0);
      wait (pending_done);

      // An access in the first control cycle after the reset
      lite_read(REG_ID, data, response);
      if (data !== ID_VALUE) fail($sformatf("ID reads %08x in the first access after reset", data));
      check_registers();
      expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    end
    program_frame(0);
    start_frame(0, 1'b1);
    finish_frame(0, 1'b1, frame_status(0, 1'b1));
    clear_status(1'b1);
    program_frame(1);
    start_frame(1, 1'b0);
    finish_frame(1, 1'b0, frame_status(1, 1'b1));
  endtask

  // Play another case's frames on the same engine, without a reset
  task automatic append_case(input string name);
    @(negedge clk);
    ed_end = 0;
    open_frame = -1;
    open_limit = -1;
    load_case(name);
    u_mem.load(name);
    ed_rewind_frame = 0;
    sink_rewind_frame = 0;
    ed_rewind = 1'b1;
    sink_rewind = 1'b1;
    repeat (2) @(posedge clk);
    run_frames();
  endtask

  // Main sequence
  initial begin
    shadow_reset();
    power_on();
    case (scenario)
      SCENARIO_REGISTERS: run_registers();
      SCENARIO_CORE_RESET: run_core_reset();
      SCENARIO_CTRL_RESET: run_ctrl_reset();
      SCENARIO_BOTH_RESET: run_both_reset();
      default: run_frames();
    endcase

    if ((options & OPT_FLAG_LATENCY) != 0) begin
      $display("BENCH longest flag latency %0d cycles", latency_max_seen);
    end
    if ((options & (OPT_FIGURE | OPT_FETCH_FIGURE)) != 0) begin
      longint span;
      longint pixels;
      span = last_pred_cycle - first_bp_cycle;
      pixels = longint'(pred_first[frames]) * 8;
      $display("BENCH %0d pixels in %0d cycles", pixels, span);
      if ((options & OPT_FIGURE) != 0) begin
        $display("FIGURE pixels_per_kcycle %0d", pixels * 1000 / span);
      end else begin
        $display("FIGURE fetch_bound_pixels_per_kcycle %0d", pixels * 1000 / span);
      end
    end

    // A run of frames can go on with the frames of another case
    if ($value$plusargs("then=%s", next_case)) begin
      if (scenario != SCENARIO_FRAMES) begin
        fail("+then is only for runs of frames");
      end else begin
        append_case(next_case);
      end
    end
    $display("BENCH flag bound: longest count %0d of %0d cycles", flag_wait_max, FLAG_WAIT_LIMIT);
    repeat (20) @(posedge clk);
    if (errors == 0 && memory_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + memory_errors);
    end
    $finish;
  end

endmodule
