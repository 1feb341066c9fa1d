// Vector context loads

module ipe_fetch_context
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  frame_regs_t frame,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [5:0]  request_row,
  input  logic [5:0]  request_column,
  input  logic [5:0]  request_column_start,
  input  logic        request_sel,
  output logic        done,

  // Write-back state, for the read-after-write rule
  input  logic        writeback_busy,

  // Bursts to the read port
  output logic        burst_valid,
  input  logic        burst_take,
  output logic [31:0] burst_address,
  output logic [7:0]  burst_length,
  output logic [1:0]  burst_kind,
  output logic [5:0]  burst_word,
  output logic        burst_sel,
  output logic        burst_final,

  input  logic        written,
  output logic        active
);

  localparam logic [1:0] KIND_PREVIOUS = 2'd0;
  localparam logic [1:0] KIND_ABOVE = 2'd1;
  localparam logic [1:0] KIND_ABOVE_LEFT = 2'd2;

  logic busy;
  logic [2:0] step;
  logic [5:0] row;
  logic [5:0] column;
  logic sel;
  logic need_previous;
  logic need_above;
  logic need_left;
  logic [12:0] product;
  logic [12:0] index_previous;
  logic [12:0] index_above;
  logic [31:0] address_previous;
  logic [31:0] address_above;
  logic [31:0] address_left;
  logic [6:0] columns;
  logic accept;
  logic issuing;

  assign columns = 7'((frame.width + 13'd63) >> 6);
  assign request_ready = !busy;
  assign accept = request_valid && !busy;
  assign issuing = busy && step == 3'd4;

  // Sequence a request
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
      need_previous <= 1'b0;
      need_above <= 1'b0;
      need_left <= 1'b0;
    end else begin
      done <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
        step <= 3'd1;
        need_previous <= frame.use_prev_mvs;
        need_above <= request_row != 6'd0;
        need_left <= request_row != 6'd0 && request_column > request_column_start;
      end else begin
        if (busy && step != 3'd4) begin
          step <= step + 1'b1;
        end
        if (burst_take) begin
          if (need_previous) begin
            need_previous <= 1'b0;
          end else if (need_above) begin
            need_above <= 1'b0;
          end else begin
            need_left <= 1'b0;
          end
        end
        if (step == 3'd3 && !need_previous && !need_above) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (written) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Superblock addresses over three cycles
  always_ff @(posedge clk) begin
    if (accept) begin
      row <= request_row;
      column <= request_column;
      sel <= request_sel;
    end
    if (step == 3'd1) begin
      product <= 13'(row * columns);
    end
    if (step == 3'd2) begin
      index_previous <= product + {7'd0, column};
      index_above <= product - {6'd0, columns} + {7'd0, column};
    end
    if (step == 3'd3) begin
      address_previous <= {frame.prev_mv_base[31:9] + {10'd0, index_previous}, 9'h000};
      address_above <= {frame.mv_base[31:9] + {10'd0, index_above}, 9'h140};
      address_left <= {frame.mv_base[31:9] + {10'd0, index_above} - 23'd1, 9'h160};
    end
  end

  // Previous frame first, then rows 5 and 6 above once earlier write-backs are answered
  always_comb begin
    burst_sel = sel;
    if (need_previous) begin
      burst_valid = issuing;
      burst_address = address_previous;
      burst_length = 8'd31;
      burst_kind = KIND_PREVIOUS;
      burst_word = 6'd0;
      burst_final = !need_above;
    end else if (need_above) begin
      burst_valid = issuing && !writeback_busy;
      burst_address = address_above;
      burst_length = 8'd7;
      burst_kind = KIND_ABOVE;
      burst_word = 6'd40;
      burst_final = !need_left;
    end else begin
      burst_valid = issuing && !writeback_busy && need_left;
      burst_address = address_left;
      burst_length = 8'd5;
      burst_kind = KIND_ABOVE_LEFT;
      burst_word = 6'd44;
      burst_final = 1'b1;
    end
  end

  assign active = busy || done;

endmodule
