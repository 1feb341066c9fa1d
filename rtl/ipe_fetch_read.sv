// Read port and beat steering

module ipe_fetch_read #(
  parameter int OUTSTANDING = 32,
  parameter int BEAT_DEPTH = 3
) (
  input  logic               clk,
  input  logic               rst,

  // Window row bursts
  input  logic               window_valid,
  output logic               window_take,
  input  logic [31:0]        window_address,
  input  logic [7:0]         window_length,
  input  logic               window_slot,
  input  logic [2:0]         window_index,
  input  logic [9:0]         window_word,
  input  logic               window_first,
  input  logic               window_last,
  input  logic signed [4:0]  window_first_word,
  input  logic               window_piece_last,

  // Vector context bursts
  input  logic               context_valid,
  output logic               context_take,
  input  logic [31:0]        context_address,
  input  logic [7:0]         context_length,
  input  logic               context_sel,
  input  logic [1:0]         context_kind,
  input  logic [5:0]         context_word,
  input  logic               context_final,

  // Piece geometry lookup
  output logic [2:0]         geometry_index,
  output logic               geometry_slot,
  input  logic [3:0]         geometry_pitch,
  input  logic               geometry_half,
  input  logic [3:0]         geometry_left_words,
  input  logic signed [5:0]  geometry_edge_word,
  input  logic [3:0]         geometry_edge_column,
  input  logic               geometry_odd_start,

  // AXI4 read channels
  output logic [31:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  input  logic [127:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,

  // Window writes
  output logic [1:0]         win_we,
  output logic               win_half,
  output logic [9:0]         win_addr,
  output logic [1:0]         win_mask,
  output logic [127:0]       win_data,

  // Previous-frame memory writes
  output logic               prev_wr_valid,
  input  logic               prev_wr_ready,
  output logic               prev_wr_sel,
  output logic [6:0]         prev_wr_addr,
  output logic [63:0]        prev_wr_data,

  output logic               piece_written,
  output logic               context_written,
  output logic               read_error,
  output logic               active
);

  localparam int DESCRIPTOR_DEPTH = OUTSTANDING + BEAT_DEPTH + 1;
  localparam int DESCRIPTOR_COUNT_BITS = $clog2(DESCRIPTOR_DEPTH + 1);
  localparam int OUTSTANDING_BITS = $clog2(OUTSTANDING + 1);
  localparam int BEAT_COUNT_BITS = $clog2(BEAT_DEPTH + 1);

  localparam logic [1:0] KIND_PREVIOUS = 2'd0;
  localparam logic [1:0] KIND_ABOVE_LEFT = 2'd2;

  // Where the beats of one burst go, with context bursts reusing the window fields
  typedef struct packed {
    logic              vectors;
    logic              slot;
    logic [2:0]        index;
    logic [9:0]        word;
    logic              first;
    logic              last;
    logic signed [4:0] first_word;
    logic              final_burst;
  } descriptor_t;

  descriptor_t push_descriptor;
  descriptor_t head_descriptor;
  logic [DESCRIPTOR_COUNT_BITS-1:0] descriptor_count;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic returned;
  logic push;
  logic [31:0] push_address;
  logic [7:0] push_length;

  logic [1:0] request_valid;
  logic [31:0] request_address [2];
  logic [7:0] request_length [2];
  logic request_fill;
  logic request_send;
  logic request_taken;

  // Choose the next burst, context first
  always_comb begin
    push = !request_valid[request_fill]
        && outstanding < OUTSTANDING_BITS'(OUTSTANDING)
        && descriptor_count < DESCRIPTOR_COUNT_BITS'(DESCRIPTOR_DEPTH)
        && (context_valid || window_valid);
    context_take = push && context_valid;
    window_take = push && !context_valid;
    if (context_valid) begin
      push_address = context_address;
      push_length = context_length;
      push_descriptor = '{
        vectors: 1'b1,
        slot: context_sel,
        index: {1'b0, context_kind},
        word: {4'd0, context_word},
        first: 1'b0,
        last: 1'b0,
        first_word: '0,
        final_burst: context_final
      };
    end else begin
      push_address = window_address;
      push_length = window_length;
      push_descriptor = '{
        vectors: 1'b0,
        slot: window_slot,
        index: window_index,
        word: window_word,
        first: window_first,
        last: window_last,
        first_word: window_first_word,
        final_burst: window_piece_last
      };
    end
  end

  // Queue two requests, so that m_axi_arready only moves the send pointer and clears a slot
  assign request_taken = m_axi_arvalid && m_axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      request_fill <= 1'b0;
      request_send <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (push && request_fill == 1'(slot)) begin
          request_valid[slot] <= 1'b1;
        end else if (request_taken && request_send == 1'(slot)) begin
          request_valid[slot] <= 1'b0;
        end
      end
      request_fill <= request_fill ^ push;
      request_send <= request_send ^ request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      request_address[request_fill] <= push_address;
      request_length[request_fill] <= push_length;
    end
  end

  assign m_axi_araddr = request_address[request_send];
  assign m_axi_arlen = request_length[request_send];
  assign m_axi_arvalid = request_valid[request_send] && !rst;

  // Count bursts from request to last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(push) - OUTSTANDING_BITS'(returned);
    end
  end

  logic current_valid;
  logic load_current;
  logic burst_done;

  ipe_fetch_fifo #(
    .WIDTH($bits(descriptor_t)),
    .DEPTH(DESCRIPTOR_DEPTH)
  ) u_descriptors (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_data(push_descriptor),
    .pop(load_current),
    .head(head_descriptor),
    .count(descriptor_count)
  );

  logic ready;
  logic capture;
  logic beat_pop;
  logic [128:0] beat_entry;
  logic [BEAT_COUNT_BITS-1:0] beat_count;
  logic [127:0] beat;
  logic beat_last;
  logic [BEAT_COUNT_BITS:0] beat_room;

  // Read data lands straight in the beat buffer, whose free entry loads every cycle, so that
  // m_axi_rvalid only moves its write pointer and count
  assign capture = m_axi_rvalid && ready;

  ipe_fetch_fifo #(
    .WIDTH(129),
    .DEPTH(BEAT_DEPTH)
  ) u_beats (
    .clk(clk),
    .rst(rst),
    .push(capture),
    .push_data({m_axi_rlast, m_axi_rdata}),
    .pop(beat_pop),
    .head(beat_entry),
    .count(beat_count)
  );

  assign beat = beat_entry[127:0];
  assign beat_last = beat_entry[128];

  // Keep rready high while a beat could still be stored next cycle
  assign beat_room = {1'b0, beat_count} - (BEAT_COUNT_BITS + 1)'(beat_pop) + (BEAT_COUNT_BITS + 1)'(ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      returned <= 1'b0;
      read_error <= 1'b0;
    end else begin
      ready <= beat_room < (BEAT_COUNT_BITS + 1)'(BEAT_DEPTH);
      returned <= capture && m_axi_rlast;
      read_error <= capture && m_axi_rresp != 2'b00;
    end
  end

  assign m_axi_rready = ready && !rst;

  descriptor_t current;
  logic [3:0] pitch;
  logic half;
  logic [3:0] left_words;
  logic signed [5:0] edge_word;
  logic [3:0] edge_column;
  logic odd_start;
  logic signed [5:0] word;
  logic signed [5:0] beat_word;
  logic [5:0] vector_word;
  logic second_vector;

  assign geometry_index = head_descriptor.index;
  assign geometry_slot = head_descriptor.slot;

  logic signed [5:0] high;
  logic pair;
  logic window_beat_done;
  logic keep_low;
  logic keep_high;
  logic [5:0] write_vector;
  logic vector_write;
  logic context_beat_done;
  logic prev_free;
  logic advance;
  logic window_advance;
  logic beat_done;
  logic [6:0] prev_address;
  logic [63:0] low_word;
  logic [63:0] high_word;

  // Words of the current window beat
  always_comb begin
    if (beat_last && current.last) begin
      high = $signed({2'd0, pitch}) - 6'sd1;
    end else begin
      high = beat_word + 6'sd1;
    end
    pair = word + 6'sd1 <= high;
    window_beat_done = word + 6'sd1 >= high;
  end

  // Vector words of the current context beat
  function automatic logic keep_vector(input logic [1:0] kind, input logic [5:0] vector);
    keep_vector = kind != KIND_ABOVE_LEFT || vector[2:0] >= 3'd5;
  endfunction

  always_comb begin
    keep_low = !second_vector && keep_vector(current.index[1:0], vector_word);
    keep_high = keep_vector(current.index[1:0], vector_word + 6'd1);
    vector_write = keep_low || keep_high;
    write_vector = keep_low ? vector_word : vector_word + 6'd1;
    context_beat_done = !(keep_low && keep_high);
    if (current.index[1:0] == KIND_PREVIOUS) begin
      prev_address = {1'b0, write_vector};
    end else begin
      prev_address = 7'd67 + (write_vector[3] ? 7'd0 : 7'd16) + {4'd0, write_vector[2:0]}
                   - (current.index[1:0] == KIND_ABOVE_LEFT ? 7'd8 : 7'd0);
    end
  end

  // Step through beats in order
  assign prev_free = !prev_wr_valid || prev_wr_ready;

  always_comb begin
    advance = current_valid && beat_count != '0 && (!current.vectors || !vector_write || prev_free);
    window_advance = current_valid && beat_count != '0 && !current.vectors;
    beat_done = advance && (current.vectors ? context_beat_done : window_beat_done);
    burst_done = beat_done && beat_last;
    beat_pop = beat_done;
    load_current = (!current_valid || burst_done) && descriptor_count != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (load_current) begin
      current_valid <= 1'b1;
    end else if (burst_done) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current <= head_descriptor;
      pitch <= geometry_pitch;
      half <= geometry_half;
      left_words <= geometry_left_words;
      edge_word <= geometry_edge_word;
      edge_column <= geometry_edge_column;
      odd_start <= geometry_odd_start;
      word <= head_descriptor.first ? 6'sd0 : 6'(head_descriptor.first_word);
      beat_word <= 6'(head_descriptor.first_word);
      vector_word <= head_descriptor.word[5:0];
      second_vector <= 1'b0;
    end else if (window_advance) begin
      if (window_beat_done) begin
        word <= high + 6'sd1;
        beat_word <= beat_word + 6'sd2;
      end else begin
        word <= word + 6'sd2;
      end
    end else if (advance) begin
      if (context_beat_done) begin
        vector_word <= vector_word + 6'd2;
        second_vector <= 1'b0;
      end else begin
        second_vector <= 1'b1;
      end
    end
  end

  // Build a window word with edge replication
  function automatic logic [63:0] replicate_edges(input logic [127:0] data, input logic signed [5:0] index,
                                              input logic [3:0] left_count, input logic signed [5:0] edge_index,
                                              input logic [3:0] edge_byte, input logic odd);
    logic [63:0] aligned;
    logic [7:0] edge_pixel;
    aligned = (odd ^ index[0]) ? data[127:64] : data[63:0];
    edge_pixel = data[{edge_byte, 3'd0} +: 8];
    for (int i = 0; i < 8; i++) begin
      if (index < $signed({2'd0, left_count})) begin
        replicate_edges[8*i +: 8] = data[7:0];
      end else if (index > edge_index || (index == edge_index && 3'(i) > edge_byte[2:0])) begin
        replicate_edges[8*i +: 8] = edge_pixel;
      end else begin
        replicate_edges[8*i +: 8] = aligned[8*i +: 8];
      end
    end
  endfunction

  assign low_word = replicate_edges(beat, word, left_words, edge_word, edge_column, odd_start);
  assign high_word = replicate_edges(beat, word + 6'sd1, left_words, edge_word, edge_column, odd_start);

  // Register window writes, one port for each reference
  always_ff @(posedge clk) begin
    if (rst) begin
      win_we <= '0;
      piece_written <= 1'b0;
    end else begin
      win_we <= window_advance ? (current.slot ? 2'b10 : 2'b01) : 2'b00;
      piece_written <= burst_done && !current.vectors && current.final_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (window_advance) begin
      win_half <= half;
      win_addr <= current.word + 10'(word);
      win_mask <= {pair, 1'b1};
      win_data <= {high_word, low_word};
    end
  end

  logic prev_final;

  // Register previous-frame memory writes
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_wr_valid <= 1'b0;
      context_written <= 1'b0;
    end else begin
      if (advance && current.vectors && vector_write) begin
        prev_wr_valid <= 1'b1;
      end else if (prev_wr_ready) begin
        prev_wr_valid <= 1'b0;
      end
      context_written <= prev_wr_valid && prev_wr_ready && prev_final;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && current.vectors && vector_write) begin
      prev_wr_sel <= current.slot;
      prev_wr_addr <= prev_address;
      prev_wr_data <= keep_low ? beat[63:0] : beat[127:64];
      prev_final <= current.final_burst && beat_last && !keep_low;
    end
  end

  assign active = request_valid != '0 || outstanding != '0 || returned || read_error
               || descriptor_count != '0 || current_valid || beat_count != '0 || !ready
               || win_we != '0 || piece_written || prev_wr_valid || context_written;

endmodule
