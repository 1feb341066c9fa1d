// Reference window geometry

module ipe_fetch_geometry
  import ipe_pkg::*;
(
  input  logic                clk,
  input  logic                load_select,
  input  logic                load_clamp,
  input  logic                load_span,
  input  logic                load_address,
  input  src_t                source,
  input  logic [1:0]          plane,
  input  ref_regs_t           refs [1:3],

  output logic [31:0]         row_address,
  output logic [15:0]         stride,
  output logic signed [15:0]  top,
  output logic [12:0]         last_row,
  output logic [6:0]          rows,
  output logic [3:0]          pitch,
  output logic [2:0]          skew,
  output logic [10:0]         size,
  output logic [2:0]          beats,
  output logic signed [4:0]   first_word,
  output logic [3:0]          left_words,
  output logic signed [5:0]   edge_word,
  output logic [3:0]          edge_column,
  output logic                odd_start
);

  ref_regs_t selected;
  logic [31:0] plane_base;
  logic [15:0] plane_stride;
  logic [12:0] plane_last_column;
  logic [12:0] plane_last_row;

  // Select the reference plane
  always_comb begin
    case (source.ref_frame)
      REF_GOLDEN: selected = refs[2];
      REF_ALTREF: selected = refs[3];
      default: selected = refs[1];
    endcase
    case (plane)
      2'd1: plane_base = selected.u_base;
      2'd2: plane_base = selected.v_base;
      default: plane_base = selected.y_base;
    endcase
    if (plane == 2'd0) begin
      plane_stride = selected.y_stride;
      plane_last_column = selected.width - 1'b1;
      plane_last_row = selected.height - 1'b1;
    end else begin
      plane_stride = selected.uv_stride;
      plane_last_column = (selected.width - 1'b1) >> 1;
      plane_last_row = (selected.height - 1'b1) >> 1;
    end
  end

  logic [31:0] select_base;
  logic [15:0] select_stride;
  logic [12:0] select_last_column;
  logic [12:0] select_last_row;
  logic signed [15:0] select_left;
  logic signed [15:0] select_top;
  logic [6:0] select_rows;
  logic [3:0] select_pitch;
  logic [2:0] select_skew;

  // Stage 1: plane and word grid
  always_ff @(posedge clk) begin
    if (load_select) begin
      select_base <= plane_base;
      select_stride <= plane_stride;
      select_last_column <= plane_last_column;
      select_last_row <= plane_last_row;
      select_left <= {source.x0[PIX_BITS+1], source.x0[PIX_BITS+1:3], 3'd0};
      select_top <= 16'(source.y0);
      select_rows <= source.rows;
      select_pitch <= 4'((8'(source.x0[2:0]) + 8'(source.cols) + 8'd7) >> 3);
      select_skew <= source.x0[2:0];
    end
  end

  logic signed [15:0] right;
  logic signed [15:0] last_column_signed;
  logic signed [15:0] last_row_signed;
  logic signed [15:0] left_distance;
  logic signed [15:0] edge_distance;
  logic [12:0] clamp_low_next;
  logic [12:0] clamp_high_next;
  logic [12:0] first_row_next;

  // Clamp the window to the plane
  always_comb begin
    last_column_signed = $signed({3'd0, select_last_column});
    last_row_signed = $signed({3'd0, select_last_row});
    right = select_left + $signed({9'd0, select_pitch, 3'd0}) - 16'sd1;
    if (select_left < 0) begin
      clamp_low_next = '0;
    end else if (select_left > last_column_signed) begin
      clamp_low_next = select_last_column;
    end else begin
      clamp_low_next = select_left[12:0];
    end
    if (right < 0) begin
      clamp_high_next = '0;
    end else if (right > last_column_signed) begin
      clamp_high_next = select_last_column;
    end else begin
      clamp_high_next = right[12:0];
    end
    if (select_top < 0) begin
      first_row_next = '0;
    end else if (select_top > last_row_signed) begin
      first_row_next = select_last_row;
    end else begin
      first_row_next = select_top[12:0];
    end
    left_distance = (-select_left) >>> 3;
    edge_distance = (last_column_signed - select_left) >>> 3;
  end

  logic [31:0] clamp_base;
  logic [8:0] clamp_low;
  logic [8:0] clamp_high;
  logic [12:0] clamp_first_row;
  logic signed [15:0] clamp_left;

  // Stage 2: clamped span in beats, size and edge words
  always_ff @(posedge clk) begin
    if (load_clamp) begin
      clamp_base <= select_base;
      clamp_low <= clamp_low_next[12:4];
      clamp_high <= clamp_high_next[12:4];
      clamp_first_row <= first_row_next;
      clamp_left <= select_left;
      stride <= select_stride;
      top <= select_top;
      last_row <= select_last_row;
      rows <= select_rows;
      pitch <= select_pitch;
      skew <= select_skew;
      size <= 11'(select_rows * select_pitch);
      if (select_left >= 0) begin
        left_words <= '0;
      end else if (left_distance > 16'sd15) begin
        left_words <= 4'd15;
      end else begin
        left_words <= left_distance[3:0];
      end
      if (edge_distance < 0) begin
        edge_word <= -6'sd1;
      end else if (edge_distance > 16'sd15) begin
        edge_word <= 6'sd15;
      end else begin
        edge_word <= edge_distance[5:0];
      end
      edge_column <= select_last_column[3:0];
      odd_start <= select_left[3];
    end
  end

  logic [31:0] span_base;
  logic [18:0] product_low;
  logic [18:0] product_high;
  logic signed [15:0] word_offset;

  assign word_offset = $signed({3'd0, clamp_low, 4'd0}) - clamp_left;

  // Stage 3: beats of a row and the first row's offset
  always_ff @(posedge clk) begin
    if (load_span) begin
      span_base <= clamp_base + {19'd0, clamp_low, 4'd0};
      beats <= 3'(clamp_high - clamp_low + 1'b1);
      first_word <= 5'(word_offset >>> 3);
      product_low <= clamp_first_row * stride[9:4];
      product_high <= clamp_first_row * stride[15:10];
    end
  end

  // Stage 4: first row address
  always_ff @(posedge clk) begin
    if (load_address) begin
      row_address <= span_base + {9'd0, product_low, 4'd0} + {3'd0, product_high, 10'd0};
    end
  end

endmodule
