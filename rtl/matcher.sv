// Block matcher

module matcher
  import mctnr_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,

  input  logic [7:0]         penalty_zero,
  input  logic [7:0]         penalty_spatial,
  input  logic [7:0]         penalty_temporal,
  input  logic [7:0]         penalty_update,

  input  header_t            queue_header,
  input  logic [639:0]       queue_luma,
  output logic               queue_pop,
  input  vector_t            vector_below,
  input  vector_t            vector_below_right,

  input  logic [6:0]         slot_cycle,
  input  logic               tile_reads,
  input  logic               tile_history_valid,
  input  logic [3:0]         tile_ring_word,
  input  logic [3:0]         tile_ring_offset,

  output logic [4:0]         read_top_line,
  output logic [3:0]         read_word,
  output logic [3:0]         read_offset,
  output logic               read_change,
  output logic [4:0]         change_top_line,
  output logic [3:0]         change_word,

  input  logic               window_valid,
  input  logic               window_history,
  input  logic               window_chroma,
  input  logic               window_lower,
  input  logic               window_second,
  input  logic [2:0]         window_candidate,
  input  logic [1:0]         window_rotation,
  input  logic [3:0]         window_offset,
  input  logic [3:0][119:0]  window_words,

  output logic               history_write,
  output logic [3:0]         history_row,
  output logic [159:0]       history_samples,
  output logic               result_valid,
  output result_t            result
);

  localparam logic [6:0] CYCLE_TILE = 7'd124;
  localparam logic [6:0] CYCLE_ABOVE_RIGHT = 7'd125;
  localparam logic [6:0] CYCLE_STORE = 7'd126;
  localparam logic [6:0] CYCLE_ABOVE_RIGHT_DATA = 7'd127;
  localparam logic [6:0] CYCLE_LAST_COMPARE = 7'd39;
  localparam logic [6:0] CYCLE_WINNER = 7'd40;
  localparam logic [6:0] CYCLE_RESULT = 7'd52;

  // register the queue head, stable from the start decision to the pop
  header_t head_header;
  header_t tile_header;

  always_ff @(posedge clock) begin
    head_header <= queue_header;
    if (slot_cycle == CYCLE_TILE) begin
      tile_header <= head_header;
    end
  end

  // read entries c-1 and c+1, then store the previous tile's vector
  logic        vector_enable;
  logic        vector_write;
  logic [7:0]  vector_address;
  logic [31:0] vector_write_data;
  // Bits 31:13 of a vector word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] vector_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        held_pending;
  vector_t     held_vector;
  logic [7:0]  held_column;
  vector_t     above_left;
  vector_t     above_right;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      vector_enable <= 1'b0;
      vector_write <= 1'b0;
      held_pending <= 1'b0;
    end else begin
      vector_enable <= (slot_cycle == CYCLE_TILE) || (slot_cycle == CYCLE_ABOVE_RIGHT)
                       || (slot_cycle == CYCLE_STORE && held_pending);
      vector_write <= slot_cycle == CYCLE_STORE && held_pending;
      if (slot_cycle == CYCLE_STORE) begin
        held_pending <= 1'b0;
      end else if (slot_cycle == CYCLE_WINNER) begin
        held_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    case (slot_cycle)
      CYCLE_TILE: begin
        vector_address <= head_header.position.column - 8'd1;
      end
      CYCLE_ABOVE_RIGHT: begin
        vector_address <= tile_header.position.column + 8'd1;
      end
      CYCLE_STORE: begin
        vector_address <= held_column;
        vector_write_data <= {19'd0, held_vector};
      end
      default: begin
      end
    endcase
  end

  ram_vector u_vector_ram (
    .clock        (clock),
    .chip_enable  (vector_enable),
    .write_enable (vector_write),
    .address      (vector_address),
    .write_data   (vector_write_data),
    .read_data    (vector_read_data)
  );

  always_ff @(posedge clock) begin
    if (slot_cycle == CYCLE_STORE) begin
      above_left <= vector_read_data[12:0];
    end
    if (slot_cycle == CYCLE_ABOVE_RIGHT_DATA) begin
      above_right <= vector_read_data[12:0];
    end
  end

  // generate candidates
  vector_t [CANDIDATES-1:0]    candidate_vector;
  logic [CANDIDATES-1:0][4:0]  candidate_top_line;
  logic [CANDIDATES-1:0][3:0]  candidate_word;
  logic [CANDIDATES-1:0][3:0]  candidate_offset;

  candidate_generator u_candidates (
    .clock              (clock),
    .reset_n            (reset_n),
    .slot_cycle         (slot_cycle),
    .head_column        (head_header.position.column),
    .head_row           (head_header.position.row),
    .tile_history_valid (tile_history_valid),
    .tile_ring_word     (tile_ring_word),
    .tile_ring_offset   (tile_ring_offset),
    .vector_below       (vector_below),
    .vector_below_right (vector_below_right),
    .above_left         (above_left),
    .above_right        (above_right),
    .left               (held_vector),
    .candidate_vector   (candidate_vector),
    .candidate_top_line (candidate_top_line),
    .candidate_word     (candidate_word),
    .candidate_offset   (candidate_offset)
  );

  // align window rows
  logic         upcoming_valid;
  logic         upcoming_history;
  logic         upcoming_lower;
  logic         upcoming_second;
  logic         pair_valid;
  logic         pair_history;
  logic         pair_chroma;
  logic         pair_lower;
  logic         pair_second;
  logic [2:0]   pair_candidate;
  logic [159:0] pair_rows;

  row_aligner u_aligner (
    .clock            (clock),
    .reset_n          (reset_n),
    .window_valid     (window_valid),
    .window_history   (window_history),
    .window_chroma    (window_chroma),
    .window_lower     (window_lower),
    .window_second    (window_second),
    .window_candidate (window_candidate),
    .window_rotation  (window_rotation),
    .window_offset    (window_offset),
    .window_words     (window_words),
    .upcoming_valid   (upcoming_valid),
    .upcoming_history (upcoming_history),
    .upcoming_lower   (upcoming_lower),
    .upcoming_second  (upcoming_second),
    .pair_valid       (pair_valid),
    .pair_history     (pair_history),
    .pair_chroma      (pair_chroma),
    .pair_lower       (pair_lower),
    .pair_second      (pair_second),
    .pair_candidate   (pair_candidate),
    .pair_rows        (pair_rows)
  );

  // sum absolute differences
  logic [2:0]  next_sum_candidate;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_candidate;
  logic [13:0] sum_save;
  logic [13:0] sum_carry;

  sad_array u_sad (
    .clock            (clock),
    .reset_n          (reset_n),
    .queue_luma       (queue_luma),
    .upcoming_valid   (upcoming_valid),
    .upcoming_history (upcoming_history),
    .upcoming_lower   (upcoming_lower),
    .upcoming_second  (upcoming_second),
    .pair_valid       (pair_valid),
    .pair_history     (pair_history),
    .pair_lower       (pair_lower),
    .pair_second      (pair_second),
    .pair_candidate   (pair_candidate),
    .pair_rows        (pair_rows),
    .next_sum_candidate (next_sum_candidate),
    .sum_valid        (sum_valid),
    .sum_first        (sum_first),
    .sum_last         (sum_last),
    .sum_candidate    (sum_candidate),
    .sum_save         (sum_save),
    .sum_carry        (sum_carry)
  );

  // compare costs
  logic        cost_valid;
  logic [2:0]  cost_candidate;
  logic [2:0]  best_candidate;
  vector_t     best_vector;
  logic [15:0] best_sad;
  logic        better;
  logic [4:0]  best_top_line;
  logic [3:0]  best_word;
  logic [3:0]  best_offset;

  cost_compare u_compare (
    .clock              (clock),
    .reset_n            (reset_n),
    .penalty_zero       (penalty_zero),
    .penalty_spatial    (penalty_spatial),
    .penalty_temporal   (penalty_temporal),
    .penalty_update     (penalty_update),
    .next_sum_candidate (next_sum_candidate),
    .sum_valid          (sum_valid),
    .sum_first          (sum_first),
    .sum_last           (sum_last),
    .sum_candidate      (sum_candidate),
    .sum_save           (sum_save),
    .sum_carry          (sum_carry),
    .candidate_vector   (candidate_vector),
    .candidate_top_line (candidate_top_line),
    .candidate_word     (candidate_word),
    .candidate_offset   (candidate_offset),
    .cost_valid         (cost_valid),
    .cost_candidate     (cost_candidate),
    .best_candidate     (best_candidate),
    .best_vector        (best_vector),
    .best_sad           (best_sad),
    .better             (better),
    .best_top_line      (best_top_line),
    .best_word          (best_word),
    .best_offset        (best_offset)
  );

  // choose the next read's place, a candidate or the winner
  logic [4:0] lookahead_quarter;
  logic       read_from_table;
  logic [2:0] read_index;

  assign lookahead_quarter = 5'((slot_cycle + 7'd2) >> 2);

  always_ff @(posedge clock) begin
    read_from_table <= lookahead_quarter[4:3] == 2'b00;
    read_index <= lookahead_quarter[2:0];
  end

  always_comb begin
    if (read_from_table) begin
      read_top_line = candidate_top_line[read_index];
      read_word = candidate_word[read_index];
      read_offset = candidate_offset[read_index];
    end else begin
      read_top_line = best_top_line;
      read_word = best_word;
      read_offset = best_offset;
    end
  end

  // offer the compared candidate's place
  assign read_change = better;
  assign change_top_line = candidate_top_line[cost_candidate];
  assign change_word = candidate_word[cost_candidate];

  // send history rows
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      history_write <= 1'b0;
    end else begin
      history_write <= pair_valid && pair_history;
    end
  end

  always_ff @(posedge clock) begin
    if (pair_valid && pair_history) begin
      history_row <= {pair_chroma, pair_lower, pair_second, 1'b0};
      history_samples <= pair_rows;
    end
  end

  // take the winner, zero without reads
  logic [15:0] winner_sad;
  logic [2:0]  winner_candidate;

  always_ff @(posedge clock) begin
    if (slot_cycle == CYCLE_WINNER) begin
      held_column <= tile_header.position.column;
      if (tile_reads) begin
        held_vector <= best_vector;
        winner_sad <= best_sad;
        winner_candidate <= best_candidate;
      end else begin
        held_vector <= '0;
        winner_sad <= '0;
        winner_candidate <= '0;
      end
    end
  end

  // send the result after the last history row
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= slot_cycle == CYCLE_RESULT;
    end
  end

  assign queue_pop = result_valid;
  assign result.header = tile_header;
  assign result.vector = held_vector;
  assign result.sad = winner_sad;
  assign result.winner = winner_candidate;
  assign result.history_valid = tile_history_valid;

  // check the compare bound
  // The read tag reaches the aligner two cycles after the bank read, so six cycles here are eight
  // from the read.
  compare_after_last_read: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !$past(reset_n, 6) || !$past(window_valid && !window_history && window_lower && window_second, 6)
    || (cost_valid && cost_candidate == $past(window_candidate, 6)));

  // check the winner before the history read
  winner_by_history_read: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(slot_cycle == CYCLE_LAST_COMPARE && tile_reads) || (cost_valid && cost_candidate == 3'd7));

endmodule
