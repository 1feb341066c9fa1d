// Vector write-back

module ipe_fetch_writeback
  import ipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  frame_regs_t  frame,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic [5:0]   request_row,
  input  logic [5:0]   request_column,
  input  logic         request_half,
  output logic         done,

  // Write-back memory reads
  output logic         read_valid,
  input  logic         read_ready,
  output logic [6:0]   read_address,
  input  logic         read_data_valid,
  input  logic [63:0]  read_data,

  // AXI4 write channels
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic         busy,
  output logic         accept,
  output logic         write_error,
  output logic         active
);

  localparam int BEAT_DEPTH = 3;

  logic [1:0] step;
  logic [5:0] row;
  logic [5:0] column;
  logic half;
  logic [12:0] product;
  logic [12:0] index;
  logic [6:0] columns;
  logic address_valid;
  logic [31:0] address;
  logic response_ready;

  assign columns = 7'((frame.width + 13'd63) >> 6);
  assign request_ready = !busy;
  assign accept = request_valid && !busy;

  // Superblock address, then the write request
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      address_valid <= 1'b0;
      response_ready <= 1'b0;
      done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      done <= 1'b0;
      write_error <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
        step <= 2'd1;
      end else if (step != 2'd0) begin
        step <= step + 1'b1;
      end
      if (step == 2'd3) begin
        address_valid <= 1'b1;
        response_ready <= 1'b1;
      end else if (m_axi_awready) begin
        address_valid <= 1'b0;
      end
      if (m_axi_bvalid && response_ready) begin
        response_ready <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
        write_error <= m_axi_bresp != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row <= request_row;
      column <= request_column;
      half <= request_half;
    end
    if (step == 2'd1) begin
      product <= 13'(row * columns);
    end
    if (step == 2'd2) begin
      index <= product + {7'd0, column};
    end
    if (step == 2'd3) begin
      address <= {frame.mv_base[31:9] + {10'd0, index}, 9'h000};
    end
  end

  assign m_axi_awaddr = address;
  assign m_axi_awlen = 8'd31;
  assign m_axi_awvalid = address_valid && !rst;
  assign m_axi_bready = response_ready && !rst;

  logic [6:0] requested;
  logic [2:0] credit;
  logic read_accept;
  logic beat_pop;
  logic sent;
  logic [6:0] requested_next;
  logic [2:0] credit_next;

  // Read words while the beat queue has room for them. A beat's two credits return in the cycle
  // after it is sent, so that m_axi_wready stays off the read request.
  always_comb begin
    read_accept = read_valid && read_ready;
    requested_next = requested + 7'(read_accept);
    credit_next = credit - 3'(read_accept) + (sent ? 3'd2 : 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      requested <= '0;
      credit <= 3'(2 * BEAT_DEPTH);
    end else begin
      credit <= credit_next;
      if (accept) begin
        requested <= '0;
        read_valid <= 1'b1;
        read_address <= {request_half, 6'd0};
      end else begin
        requested <= requested_next;
        read_valid <= busy && requested_next < 7'd64 && credit_next != '0;
        read_address <= {half, requested_next[5:0]};
      end
    end
  end

  logic odd;
  logic [63:0] low;
  logic [4:0] beats;
  logic beat_push;
  logic [128:0] beat_entry;
  logic [1:0] beat_count;

  // Pair words into beats
  always_ff @(posedge clk) begin
    if (rst) begin
      odd <= 1'b0;
      beats <= '0;
    end else if (read_data_valid) begin
      odd <= !odd;
      if (odd) begin
        beats <= beats + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid && !odd) begin
      low <= read_data;
    end
  end

  assign beat_push = read_data_valid && odd;

  ipe_fetch_fifo #(
    .WIDTH(129),
    .DEPTH(BEAT_DEPTH)
  ) u_beats (
    .clk(clk),
    .rst(rst),
    .push(beat_push),
    .push_data({beats == 5'd31, read_data, low}),
    .pop(beat_pop),
    .head(beat_entry),
    .count(beat_count)
  );

  // Send beats from the head of the queue, so that m_axi_wready only moves its read pointer and count
  assign m_axi_wvalid = beat_count != '0 && !rst;
  assign m_axi_wdata = beat_entry[127:0];
  assign m_axi_wlast = beat_entry[128];
  assign beat_pop = m_axi_wvalid && m_axi_wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= beat_pop;
    end
  end

  assign active = busy || done || write_error || read_valid || beat_count != '0 || sent || odd;

endmodule
