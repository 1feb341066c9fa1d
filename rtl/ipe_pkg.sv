// Firebrickle-IPE shared types

package ipe_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int MI_BITS = 9;
  localparam int PIX_BITS = 13;
  localparam int MV_BITS = 15;
  localparam int AXI_ADDR_BITS = 32;

  // Block sizes, in the format's order
  typedef enum logic [3:0] {
    BLOCK_4X4   = 4'd0,
    BLOCK_4X8   = 4'd1,
    BLOCK_8X4   = 4'd2,
    BLOCK_8X8   = 4'd3,
    BLOCK_8X16  = 4'd4,
    BLOCK_16X8  = 4'd5,
    BLOCK_16X16 = 4'd6,
    BLOCK_16X32 = 4'd7,
    BLOCK_32X16 = 4'd8,
    BLOCK_32X32 = 4'd9,
    BLOCK_32X64 = 4'd10,
    BLOCK_64X32 = 4'd11,
    BLOCK_64X64 = 4'd12
  } bsize_t;

  // Inter modes
  localparam logic [1:0] MODE_NEAREST = 2'd0;
  localparam logic [1:0] MODE_NEAR = 2'd1;
  localparam logic [1:0] MODE_ZERO = 2'd2;
  localparam logic [1:0] MODE_NEW = 2'd3;

  // Interpolation filters
  localparam logic [1:0] FILTER_REGULAR = 2'd0;
  localparam logic [1:0] FILTER_SMOOTH = 2'd1;
  localparam logic [1:0] FILTER_SHARP = 2'd2;
  localparam logic [1:0] FILTER_BILINEAR = 2'd3;

  // Reference frames; 0 marks intra or no second reference
  localparam logic [1:0] REF_NONE = 2'd0;
  localparam logic [1:0] REF_LAST = 2'd1;
  localparam logic [1:0] REF_GOLDEN = 2'd2;
  localparam logic [1:0] REF_ALTREF = 2'd3;

  // Motion vector in 1/8 luma pel
  typedef struct packed {
    logic signed [MV_BITS-1:0] col;
    logic signed [MV_BITS-1:0] row;
  } mv_t;

  // Stored vector word: motion rows, previous frame, write-back
  typedef struct packed {
    logic [1:0] ref1;
    logic [1:0] ref0;
    mv_t mv1;
    mv_t mv0;
  } mv_word_t;

  // Prediction job from the candidate builder to the scaling unit
  typedef struct packed {
    logic last_in_frame;
    logic [MI_BITS-1:0] mi_row;
    logic [MI_BITS-1:0] mi_col;
    bsize_t bsize;
    logic compound;
    logic [1:0] ref0;
    logic [1:0] ref1;
    logic [1:0] filter;
    mv_t [3:0] mv0;
    mv_t [3:0] mv1;
  } job_t;

  // One reference's source window for a piece
  typedef struct packed {
    logic [1:0] ref_frame;
    logic signed [PIX_BITS+1:0] x0;
    logic signed [PIX_BITS+1:0] y0;
    logic [6:0] cols;
    logic [6:0] rows;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic [5:0] step_x;
    logic [5:0] step_y;
  } src_t;

  // Piece from the scaling unit to the fetcher
  typedef struct packed {
    logic last_in_block;
    logic last_in_frame;
    logic compound;
    logic [1:0] plane;
    logic [1:0] filter;
    logic [6:0] width;
    logic [6:0] height;
    src_t src0;
    src_t src1;
  } piece_t;

  // Window geometry of one reference after allocation
  typedef struct packed {
    logic [9:0] base;
    logic [3:0] pitch;
    logic [2:0] skew;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic [5:0] step_x;
    logic [5:0] step_y;
  } win_geom_t;

  // Piece from the fetcher to the window buffer, sent once it is allocated
  typedef struct packed {
    logic last_in_block;
    logic last_in_frame;
    logic compound;
    logic [1:0] filter;
    logic [6:0] width;
    logic [6:0] height;
    logic half;
    win_geom_t geom0;
    win_geom_t geom1;
  } win_piece_t;

  // Frame registers as seen by the core
  typedef struct packed {
    logic [PIX_BITS-1:0] width;
    logic [PIX_BITS-1:0] height;
    logic allow_hp;
    logic use_prev_mvs;
    logic [3:1] sign_bias;
    logic [31:0] mv_base;
    logic [31:0] prev_mv_base;
  } frame_regs_t;

  typedef struct packed {
    logic [31:0] y_base;
    logic [31:0] u_base;
    logic [31:0] v_base;
    logic [15:0] y_stride;
    logic [15:0] uv_stride;
    logic [PIX_BITS-1:0] width;
    logic [PIX_BITS-1:0] height;
    logic [15:0] x_scale;
    logic [15:0] y_scale;
  } ref_regs_t;

endpackage
