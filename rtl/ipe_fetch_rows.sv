// Window row bursts

module ipe_fetch_rows (
  input  logic               clk,
  input  logic               rst,

  // Next reference window
  input  logic               window_valid,
  output logic               window_ready,
  input  logic [31:0]        window_address,
  input  logic [15:0]        window_stride,
  input  logic signed [15:0] window_top,
  input  logic [12:0]        window_last_row,
  input  logic [6:0]         window_rows,
  input  logic [3:0]         window_pitch,
  input  logic [2:0]         window_beats,
  input  logic signed [4:0]  window_first_word,
  input  logic [9:0]         window_base,
  input  logic [2:0]         window_index,
  input  logic               window_slot,
  input  logic               window_last_slot,

  // Bursts to the read port
  output logic               burst_valid,
  input  logic               burst_take,
  output logic [31:0]        burst_address,
  output logic [7:0]         burst_length,
  output logic               burst_slot,
  output logic [2:0]         burst_index,
  output logic [9:0]         burst_word,
  output logic               burst_first,
  output logic               burst_last,
  output logic signed [4:0]  burst_first_word,
  output logic               burst_piece_last,

  output logic               active
);

  logic [31:0] address;
  logic [15:0] stride;
  logic signed [15:0] row;
  logic [12:0] last_row;
  logic [6:0] rows_left;
  logic [3:0] pitch;
  logic [2:0] beats;
  logic signed [4:0] first_word;
  logic [9:0] word;
  logic [2:0] index;
  logic slot;
  logic last_slot;
  logic second;

  logic [8:0] page_room;
  logic split;
  logic final_row;
  logic row_done;
  logic window_done;
  logic step;

  // Split a row at a 4 KB boundary
  always_comb begin
    page_room = 9'd256 - {1'b0, address[11:4]};
    split = !second && ({6'd0, beats} > page_room);
    final_row = rows_left == 7'd1;
    step = row >= 0 && row < $signed({3'd0, last_row});
    row_done = burst_take && !split;
    window_done = row_done && final_row;
    window_ready = !active || window_done;
  end

  // Present the current burst
  always_comb begin
    burst_valid = active;
    burst_slot = slot;
    burst_index = index;
    burst_word = word;
    burst_first = !second;
    burst_last = !split;
    burst_piece_last = last_slot && final_row && !split;
    if (second) begin
      burst_address = {address[31:12] + 20'd1, 12'd0};
      burst_length = 8'({6'd0, beats} - page_room - 9'd1);
      burst_first_word = first_word + 5'(page_room << 1);
    end else begin
      burst_address = address;
      burst_length = split ? 8'(page_room - 9'd1) : 8'({5'd0, beats} - 8'd1);
      burst_first_word = first_word;
    end
  end

  // Walk the rows
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      second <= 1'b0;
    end else if (window_valid && window_ready) begin
      active <= 1'b1;
      second <= 1'b0;
    end else if (window_done) begin
      active <= 1'b0;
    end else if (burst_take) begin
      second <= split;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid && window_ready) begin
      address <= window_address;
      stride <= window_stride;
      row <= window_top;
      last_row <= window_last_row;
      rows_left <= window_rows;
      pitch <= window_pitch;
      beats <= window_beats;
      first_word <= window_first_word;
      word <= window_base;
      index <= window_index;
      slot <= window_slot;
      last_slot <= window_last_slot;
    end else if (row_done) begin
      rows_left <= rows_left - 1'b1;
      word <= word + 10'(pitch);
      row <= row + 1'b1;
      if (step) begin
        address <= address + {16'd0, stride};
      end
    end
  end

endmodule
