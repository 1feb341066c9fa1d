// AXI4 slave memory for the top-level testbench

`timescale 1ns / 1ps

module ipe_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  // Run settings
  input  int           latency_min,
  input  int           latency_max,
  input  int           outstanding,
  input  int           ar_gap,
  input  int           r_gap,
  input  int           w_gap,
  input  int           b_delay_min,
  input  int           b_delay_max,
  input  int           read_error,
  input  int           write_error,
  input  logic         stall,
  input  logic [31:0]  mv_low,
  input  logic [31:0]  mv_high,
  input  logic [31:0]  mv_old_low,
  input  logic [31:0]  mv_old_high,

  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  output int           errors,
  output longint       beats
);

  localparam logic [31:0] BASE = 32'h8000_0000;
  localparam int WORDS = 1 << 17;
  localparam int QUEUE = 64;
  localparam int REGIONS = 64;
  localparam int BURST = 32;

  // Outputs change shortly after the clock edge, as in the top-level testbench
  localparam realtime SKEW = 0.1;

  logic [127:0] mem [WORDS];
  logic [63:0] regions [REGIONS];

  // Read bursts in flight, in order
  logic [31:0] queue_addr [QUEUE];
  logic [7:0] queue_len [QUEUE];
  longint queue_due [QUEUE];
  logic queue_error [QUEUE];
  int queue_head;
  int queue_count;
  int read_beat;
  int read_bursts;

  // Write burst in flight
  logic aw_held;
  logic [31:0] aw_addr;
  logic [7:0] aw_len;
  logic [127:0] write_data [BURST];
  logic write_last [BURST];
  int write_count;
  logic b_scheduled;
  longint b_due;
  int write_bursts;
  int writes_issued;
  int writes_answered;

  longint cycle;

  initial begin
    string test;
    errors = 0;
    beats = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    load(test);
  end

  // Load a case's memory image and readable regions. Words that the image leaves out keep the
  // previous case's data.
  task automatic load(input string name);
    for (int i = 0; i < REGIONS; i++) begin
      regions[i] = '0;
    end
    $readmemh({"tests/cases/", name, "/mem.hex"}, mem);
    $readmemh({"tests/cases/", name, "/regions.hex"}, regions);
  endtask

  function automatic void fail(input string message);
    $display("BENCH FAIL: axi memory: %s (time %0t)", message, $time);
    errors++;
  endfunction

  // Keep stray addresses inside the array; the region checks report them
  function automatic int word_index(input logic [31:0] address, input int beat);
    logic [31:0] offset;
    offset = ((address - BASE) >> 4) + beat;
    return int'(offset % WORDS);
  endfunction

  function automatic logic [63:0] read64(input logic [31:0] address);
    logic [127:0] word;
    word = mem[word_index(address, 0)];
    return address[3] ? word[127:64] : word[63:0];
  endfunction

  function automatic logic readable(input logic [31:0] first, input logic [31:0] last);
    for (int i = 0; i < REGIONS; i++) begin
      if (regions[i] != 64'd0 && first >= regions[i][31:0] && last < regions[i][63:32]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic chance(input int percent);
    return percent > 0 && int'($urandom_range(99, 0)) < percent;
  endfunction

  always @(posedge clk) begin
    logic [31:0] first;
    logic [31:0] last;
    int slot;

    cycle <= cycle + 1;

    if (!rst_n) begin
      // Fabric reset: abandon every transaction
      arready <= #(SKEW) 1'b0;
      rvalid <= #(SKEW) 1'b0;
      rlast <= #(SKEW) 1'b0;
      awready <= #(SKEW) 1'b0;
      wready <= #(SKEW) 1'b0;
      bvalid <= #(SKEW) 1'b0;
      queue_head = 0;
      queue_count = 0;
      read_beat = 0;
      aw_held = 1'b0;
      write_count = 0;
      b_scheduled = 1'b0;
      writes_issued = 0;
      writes_answered = 0;
    end else begin
      // Accept a read burst
      if (arvalid && arready) begin
        first = {araddr[31:4], 4'd0};
        last = first + ({24'd0, arlen} + 32'd1) * 32'd16 - 32'd1;
        if (first[31:12] != last[31:12]) begin
          fail($sformatf("read burst at %08x, length %0d crosses 4 KB", araddr, arlen + 1));
        end
        if (!readable(araddr, last)) begin
          fail($sformatf("read burst at %08x, length %0d is outside every plane and vector buffer",
                         araddr, arlen + 1));
        end
        if (((last >= mv_low && araddr < mv_high) || (last >= mv_old_low && araddr < mv_old_high))
            && writes_issued != writes_answered) begin
          fail($sformatf("vector read at %08x issued before an earlier write burst has its response",
                         araddr));
        end
        if (queue_count >= outstanding) begin
          fail("more reads outstanding than the slave accepts");
        end
        slot = (queue_head + queue_count) % QUEUE;
        queue_addr[slot] = araddr;
        queue_len[slot] = arlen;
        queue_due[slot] = cycle + longint'($urandom_range(latency_max, latency_min)) - 1;
        read_bursts++;
        queue_error[slot] = read_error > 0 && read_bursts % read_error == 0;
        queue_count++;
      end

      // Retire a read beat
      if (rvalid && rready) begin
        beats++;
        read_beat++;
        if (read_beat > int'(queue_len[queue_head])) begin
          read_beat = 0;
          queue_head = (queue_head + 1) % QUEUE;
          queue_count--;
        end
      end

      // Offer the next read beat; a beat once offered is held
      if (!(rvalid && !rready)) begin
        if (queue_count > 0 && cycle >= queue_due[queue_head] && !chance(r_gap)) begin
          rvalid <= #(SKEW) 1'b1;
          rdata <= #(SKEW) mem[word_index(queue_addr[queue_head], read_beat)];
          rresp <= #(SKEW) queue_error[queue_head] ? 2'b10 : 2'b00;
          rlast <= #(SKEW) read_beat == int'(queue_len[queue_head]);
        end else begin
          rvalid <= #(SKEW) 1'b0;
          rlast <= #(SKEW) 1'b0;
        end
      end
      arready <= #(SKEW) !stall && queue_count < outstanding && !chance(ar_gap);

      // Accept the write address
      if (awvalid && awready) begin
        if (aw_held || b_scheduled) begin
          fail("a second write burst before the previous one has its response");
        end
        if (awaddr[8:0] != 9'd0 || awlen != 8'd31) begin
          fail($sformatf("write burst at %08x, length %0d is not one superblock", awaddr, awlen + 1));
        end
        if ((awaddr < mv_low || awaddr >= mv_high) && (awaddr < mv_old_low || awaddr >= mv_old_high)) begin
          fail($sformatf("write burst at %08x outside the current vector buffer", awaddr));
        end
        aw_held = 1'b1;
        aw_addr = awaddr;
        aw_len = awlen;
        writes_issued++;
      end

      // Accept write data
      if (wvalid && wready) begin
        beats++;
        if (write_count >= BURST) begin
          fail("more write beats than one burst");
        end else begin
          write_data[write_count] = wdata;
          write_last[write_count] = wlast;
          write_count++;
        end
      end

      // Check a complete burst and schedule its response
      if (aw_held && !b_scheduled && write_count > 0) begin
        for (int i = 0; i < write_count; i++) begin
          if (write_last[i] != (i == int'(aw_len))) begin
            fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", write_last[i], i, aw_len + 1));
            write_last[i] = (i == int'(aw_len));
          end
        end
        if (write_count == int'(aw_len) + 1) begin
          b_scheduled = 1'b1;
          b_due = cycle + longint'($urandom_range(b_delay_max, b_delay_min));
        end
      end

      // Answer the write, and only then commit it, so a read that overtakes it sees stale data
      if (bvalid && bready) begin
        for (int i = 0; i <= int'(aw_len); i++) begin
          mem[word_index(aw_addr, i)] = write_data[i];
        end
        bvalid <= #(SKEW) 1'b0;
        aw_held = 1'b0;
        b_scheduled = 1'b0;
        write_count = 0;
        writes_answered++;
      end else if (b_scheduled && !bvalid && cycle >= b_due) begin
        write_bursts++;
        bvalid <= #(SKEW) 1'b1;
        bresp <= #(SKEW) write_error > 0 && write_bursts % write_error == 0 ? 2'b10 : 2'b00;
      end

      awready <= #(SKEW) !stall && !aw_held && !chance(w_gap);
      wready <= #(SKEW) !stall && !b_scheduled && write_count < BURST && !chance(w_gap);
    end
  end

  initial begin
    read_bursts = 0;
    write_bursts = 0;
    rdata = '0;
    rresp = '0;
    bresp = '0;
  end

endmodule
