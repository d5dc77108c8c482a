// Candidate vector generator

module candidate_generator
  import mctnr_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset_n,

  input  logic [6:0]                      slot_cycle,
  input  logic [7:0]                      head_column,
  input  logic [9:0]                      head_row,
  input  logic                            tile_history_valid,
  input  logic [3:0]                      tile_ring_word,
  input  logic [3:0]                      tile_ring_offset,

  input  vector_t                         vector_below,
  input  vector_t                         vector_below_right,
  input  vector_t                         above_left,
  input  vector_t                         above_right,
  input  vector_t                         left,

  output vector_t [CANDIDATES-1:0]        candidate_vector,
  output logic [CANDIDATES-1:0][4:0]      candidate_top_line,
  output logic [CANDIDATES-1:0][3:0]      candidate_word,
  output logic [CANDIDATES-1:0][3:0]      candidate_offset
);

  localparam logic [6:0] CYCLE_TILE = 7'd124;
  localparam logic [15:0] SEED = 16'hACE1;

  // look up an update, as {dy, dx}
  function automatic logic [5:0] update(input logic [2:0] entry);
    case (entry)
      3'd0:    update = {3'sd0, 3'sd1};
      3'd1:    update = {3'sd0, -3'sd1};
      3'd2:    update = {3'sd1, 3'sd0};
      3'd3:    update = {-3'sd1, 3'sd0};
      3'd4:    update = {3'sd0, 3'sd2};
      3'd5:    update = {3'sd0, -3'sd2};
      3'd6:    update = {3'sd2, 3'sd0};
      default: update = {-3'sd2, 3'sd0};
    endcase
  endfunction

  // divide by 12 from the highest threshold reached
  function automatic logic [3:0] twelfths(input logic [7:0] y);
    logic [13:1] reached;
    twelfths = 4'd0;
    reached[13] = 1'b0;
    for (int step = 1; step <= 12; step++) begin
      reached[step] = y >= 8'(12 * step);
    end
    for (int step = 1; step <= 12; step++) begin
      if (reached[step] && !reached[step + 1]) begin
        twelfths = twelfths | 4'(step);
      end
    end
  endfunction

  // take the tile's values in the first lead-in cycle
  logic              tile_begin;
  logic              tile_first;
  logic              tile_last;
  logic              tile_top;
  logic signed [8:0] lower_bound;
  logic signed [8:0] upper_bound;
  logic [15:0]       lfsr;
  vector_t           below;
  vector_t           below_right;
  logic [7:0]        columns_right;

  assign tile_begin = slot_cycle == CYCLE_TILE;
  assign columns_right = 8'(TILE_COLUMNS - 1) - head_column;

  // seed the LFSR at column 0 and step it once a column
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lfsr <= SEED;
    end else if (tile_begin) begin
      if (head_column == 8'd0) begin
        lfsr <= SEED ^ {6'd0, head_row};
      end else begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  end

  // keep the sources and bound dx to max(-72, -8c) and min(72, 1912 - 8c)
  always_ff @(posedge clock) begin
    if (tile_begin) begin
      tile_first <= head_column == 8'd0;
      tile_last <= columns_right == 8'd0;
      tile_top <= head_row == 10'd0;
      below <= vector_below;
      below_right <= vector_below_right;
      lower_bound <= (head_column <= 8'(RANGE_X / 8))
                     ? -$signed({2'b00, head_column[3:0], 3'b000}) : -9'(RANGE_X);
      upper_bound <= (columns_right <= 8'(RANGE_X / 8))
                     ? $signed({2'b00, columns_right[3:0], 3'b000}) : 9'(RANGE_X);
    end
  end

  // launch candidates 1 to 7 in slot cycles -1 to 5, one a cycle
  logic [6:0] launch_cycle;
  logic       launch;
  logic [2:0] launch_index;
  vector_t    source;
  logic [5:0] source_update;

  assign launch_cycle = slot_cycle + 7'd2;
  assign launch = (launch_cycle[6:3] == 4'd0) && (launch_cycle[2:0] != 3'd0);
  assign launch_index = launch_cycle[2:0];

  // select sources, zero where missing
  vector_t above_left_source;
  vector_t above_right_source;
  vector_t left_source;

  assign above_left_source = (!tile_first && !tile_top) ? above_left : '0;
  assign above_right_source = (!tile_last && !tile_top) ? above_right : '0;
  assign left_source = tile_first ? '0 : left;

  always_comb begin
    source_update = '0;
    case (launch_index)
      3'd1: source = above_left_source;
      3'd2: source = above_right_source;
      3'd3: source = below;
      3'd4: source = below_right;
      3'd5: begin
        source = above_right_source;
        source_update = update(lfsr[5:3]);
      end
      3'd6: source = left_source;
      3'd7: begin
        source = left_source;
        source_update = update(lfsr[2:0]);
      end
      default: source = '0;
    endcase
  end

  // add the update, or zero without history
  logic              stage1_valid;
  logic [2:0]        stage1_index;
  logic signed [8:0] stage1_dx;
  logic signed [5:0] stage1_dy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= launch;
    end
  end

  always_ff @(posedge clock) begin
    if (launch) begin
      stage1_index <= launch_index;
      if (tile_history_valid) begin
        stage1_dx <= 9'(source.dx) + 9'($signed(source_update[2:0]));
        stage1_dy <= 6'(source.dy) + 6'($signed(source_update[5:3]));
      end else begin
        stage1_dx <= '0;
        stage1_dy <= '0;
      end
    end
  end

  // clamp
  logic              stage2_valid;
  logic [2:0]        stage2_index;
  logic signed [7:0] stage2_dx;
  logic signed [4:0] stage2_dy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (stage1_valid) begin
      stage2_index <= stage1_index;
      if (stage1_dx < lower_bound) begin
        stage2_dx <= 8'(lower_bound);
      end else if (stage1_dx > upper_bound) begin
        stage2_dx <= 8'(upper_bound);
      end else begin
        stage2_dx <= 8'(stage1_dx);
      end
      if (stage1_dy < -6'(RANGE_Y)) begin
        stage2_dy <= -5'(RANGE_Y);
      end else if (stage1_dy > 6'(RANGE_Y)) begin
        stage2_dy <= 5'(RANGE_Y);
      end else begin
        stage2_dy <= 5'(stage1_dy);
      end
    end
  end

  // find the ring sample from six words left of the tile
  logic              stage3_valid;
  logic [2:0]        stage3_index;
  vector_t           stage3_vector;
  logic [7:0]        stage3_sample;
  logic [4:0]        stage3_top_line;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (stage2_valid) begin
      stage3_index <= stage2_index;
      stage3_vector <= {stage2_dy, stage2_dx};
      stage3_sample <= 8'(stage2_dx) + {4'd0, tile_ring_offset} + 8'(RANGE_X);
      stage3_top_line <= 5'(stage2_dy) + 5'(RANGE_Y);
    end
  end

  // split into ring word and sample
  // The sample y - 12q equals y + 4q in four bits.
  logic [3:0] stage3_quotient;

  assign stage3_quotient = twelfths(stage3_sample);

  always_ff @(posedge clock) begin
    if (tile_begin) begin
      candidate_vector[0] <= '0;
      candidate_top_line[0] <= 5'(RANGE_Y);
      candidate_word[0] <= tile_ring_word;
      candidate_offset[0] <= tile_ring_offset;
    end else if (stage3_valid) begin
      candidate_vector[stage3_index] <= stage3_vector;
      candidate_top_line[stage3_index] <= stage3_top_line;
      candidate_word[stage3_index] <= tile_ring_word - 4'(RANGE_X / 12) + stage3_quotient;
      candidate_offset[stage3_index] <= {stage3_sample[3:2] + stage3_quotient[1:0], stage3_sample[1:0]};
    end
  end

endmodule
