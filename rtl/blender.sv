// Temporal blender

module blender
  import mctnr_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,
  // the bundle holds every unit's parameters, this unit reads the blend fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  parameters_t          parameters,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 history_write,
  input  logic [3:0]           history_row,
  input  logic [159:0]         history_samples,
  input  logic                 result_valid,
  input  result_t              result,
  input  logic [TILE_BITS-1:0] current_pixels,
  output logic                 ready,
  output logic                 out_valid,
  output result_t              out_result,
  output logic [TILE_BITS-1:0] out_pixels,
  input  logic                 out_ready
);

  localparam int PAIRS = TILE_SAMPLES / 2;
  localparam int PAIR_BITS = 2 * SAMPLE_BITS;

  typedef logic [PAIRS-1:0][PAIR_BITS-1:0] tile_pairs_t;

  // Two entries alternate between tiles. An entry's store takes the history
  // rows and is then overwritten in place by the blended pairs, so the next
  // tile's history can arrive while this tile is still being blended.
  logic [1:0]        entry_used;
  logic [1:0]        entry_done;
  result_t [1:0]     entry_result;
  logic [1:0]        entry_use_history;
  logic [1:0][2:0]   entry_diff_shift;
  logic [1:0][63:0]  entry_table;
  tile_pairs_t [1:0] store;
  logic              input_select;
  logic              output_select;

  // frame parameters, taken with the first tile of a frame
  logic              frame_blend_enable;
  logic [2:0]        frame_diff_shift;
  logic [63:0]       frame_table;
  logic              tile_blend_enable;
  logic [2:0]        tile_diff_shift;
  logic [63:0]       tile_table;

  // current tile, shifted out one pair a cycle
  tile_pairs_t       current;
  logic              reading;
  logic [5:0]        read_count;
  logic              read_select;

  // blend pipeline
  logic                               stage1_valid;
  logic                               stage1_select;
  logic                               stage1_last;
  logic [1:0][SAMPLE_BITS-1:0]        stage1_value;
  logic [1:0][SAMPLE_BITS:0]          stage1_difference;
  logic [1:0][SAMPLE_BITS-1:0]        stage1_magnitude;
  logic                               stage2_valid;
  logic                               stage2_select;
  logic                               stage2_last;
  logic [1:0][SAMPLE_BITS-1:0]        stage2_value;
  logic [1:0][SAMPLE_BITS:0]          stage2_difference;
  logic [1:0][3:0]                    stage2_weight;

  logic                               accept_tile;
  logic                               output_taken;
  logic [PAIR_BITS-1:0]               current_head;
  logic [PAIR_BITS-1:0]               history_head;
  logic [1:0][3:0]                    weight;
  logic [PAIR_BITS-1:0]               blended_pair;
  logic [1:0]                         shift_store;
  tile_pairs_t [1:0]                  store_shifted;

  assign ready = !entry_used[input_select];
  assign out_valid = entry_used[output_select] && entry_done[output_select];
  assign out_result = entry_result[output_select];
  assign out_pixels = store[output_select];

  assign accept_tile = result_valid && !result.header.empty;
  assign output_taken = out_valid && out_ready;

  // choose parameters for an arriving tile
  assign tile_blend_enable = result.header.position.frame_start ? parameters.blend_enable : frame_blend_enable;
  assign tile_diff_shift = result.header.position.frame_start ? parameters.diff_shift : frame_diff_shift;
  assign tile_table = result.header.position.frame_start ? parameters.confidence_table : frame_table;

  logic frame_clock;

  clock_gate u_gate_frame (
    .clock       (clock),
    .enable      (result_valid && result.header.position.frame_start),
    .test_enable (scan_enable),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_blend_enable <= parameters.blend_enable;
    frame_diff_shift <= parameters.diff_shift;
    frame_table <= parameters.confidence_table;
  end

  // track the entries
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_used <= '0;
      entry_done <= '0;
      input_select <= 1'b0;
      output_select <= 1'b0;
    end else begin
      if (stage2_valid && stage2_last) begin
        entry_done[stage2_select] <= 1'b1;
      end
      if (output_taken) begin
        entry_used[output_select] <= 1'b0;
        entry_done[output_select] <= 1'b0;
        output_select <= !output_select;
      end
      if (result_valid) begin
        entry_used[input_select] <= 1'b1;
        entry_done[input_select] <= result.header.empty;
        input_select <= !input_select;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate_entry (
      .clock       (clock),
      .enable      (result_valid && input_select == 1'(k)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_result[k] <= result;
      entry_use_history[k] <= result.history_valid && tile_blend_enable;
      entry_diff_shift[k] <= tile_diff_shift;
      entry_table[k] <= tile_table;
    end
  end

  // read the current tile, a pair a cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_count <= '0;
      read_select <= 1'b0;
    end else begin
      if (reading) begin
        read_count <= read_count + 6'd1;
        if (read_count == 6'd63) begin
          reading <= 1'b0;
        end
      end
      if (accept_tile) begin
        reading <= 1'b1;
        read_count <= '0;
        read_select <= input_select;
      end
    end
  end

  logic current_clock;

  clock_gate u_gate_current (
    .clock       (clock),
    .enable      (accept_tile || reading),
    .test_enable (scan_enable),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= accept_tile ? current_pixels : {PAIR_BITS'(0), current[PAIRS-1:1]};
  end

  assign current_head = current[0];
  assign history_head = store[read_select][0];

  // fill the store with history rows, then with blended pairs
  assign blended_pair[SAMPLE_BITS-1:0] = blend_output(stage2_value[0], stage2_difference[0], stage2_weight[0]);
  assign blended_pair[PAIR_BITS-1:SAMPLE_BITS] = blend_output(stage2_value[1], stage2_difference[1], stage2_weight[1]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      shift_store[k] = (reading && read_select == 1'(k)) || (stage2_valid && stage2_select == 1'(k));
      store_shifted[k] = {blended_pair, store[k][PAIRS-1:1]};
    end
  end

  // Each store has a gate for every eight pairs, which two history rows fill.
  for (genvar k = 0; k < 2; k++) begin : g_store
    for (genvar chunk = 0; chunk < 8; chunk++) begin : g_chunk
      logic chunk_clock;
      logic chunk_write;

      assign chunk_write = history_write && input_select == 1'(k) && history_row[3:1] == 3'(chunk);

      clock_gate u_gate_store (
        .clock       (clock),
        .enable      (shift_store[k] || chunk_write),
        .test_enable (scan_enable),
        .gated_clock (chunk_clock)
      );

      always_ff @(posedge chunk_clock) begin
        store[k][8 * chunk +: 8] <= shift_store[k] ? store_shifted[k][8 * chunk +: 8] : history_samples;
      end
    end
  end

  // take the difference and its magnitude
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= reading;
    end
  end

  always_ff @(posedge clock) begin
    stage1_select <= read_select;
    stage1_last <= read_count == 6'd63;
    for (int lane = 0; lane < 2; lane++) begin
      stage1_value[lane] <= current_head[SAMPLE_BITS * lane +: SAMPLE_BITS];
      if (entry_use_history[read_select]) begin
        stage1_difference[lane] <= {1'b0, history_head[SAMPLE_BITS * lane +: SAMPLE_BITS]} - {1'b0, current_head[SAMPLE_BITS * lane +: SAMPLE_BITS]};
        stage1_magnitude[lane] <= absolute_difference(history_head[SAMPLE_BITS * lane +: SAMPLE_BITS], current_head[SAMPLE_BITS * lane +: SAMPLE_BITS]);
      end else begin
        stage1_difference[lane] <= '0;
        stage1_magnitude[lane] <= '0;
      end
    end
  end

  // A tile without history gets a zero difference, so its weight has no
  // effect and the output equals the current sample.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lookup
    confidence_lookup u_lookup (
      .magnitude  (stage1_magnitude[lane]),
      .diff_shift (entry_diff_shift[stage1_select]),
      .entries    (entry_table[stage1_select]),
      .weight     (weight[lane])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clock) begin
    stage2_select <= stage1_select;
    stage2_last <= stage1_last;
    stage2_value <= stage1_value;
    stage2_difference <= stage1_difference;
    stage2_weight <= weight;
  end

  // v x (16 - w) + h x w + 8 is 16 v + (h - v) x w + 8, never negative
  function automatic logic [SAMPLE_BITS-1:0] blend_output(input logic [SAMPLE_BITS-1:0] value, input logic [SAMPLE_BITS:0] difference, input logic [3:0] factor);
    return SAMPLE_BITS'(($signed({2'b00, value, 4'b1000}) + $signed(difference) * $signed({1'b0, factor})) >>> 4);
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] absolute_difference(input logic [SAMPLE_BITS-1:0] a, input logic [SAMPLE_BITS-1:0] b);
    logic [SAMPLE_BITS:0] forward;
    forward = {1'b0, a} - {1'b0, b};
    return forward[SAMPLE_BITS] ? b - a : forward[SAMPLE_BITS-1:0];
  endfunction

  // a new tile's current pixels must not arrive while the last one is still read
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !accept_tile || !reading || read_count == 6'd63);

  // a tile is only started while its entry is free
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !result_valid || !entry_used[input_select]);

  // history rows come in pairs
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !history_write || !history_row[0]);

  // history rows never land in the entry being blended
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !history_write || !shift_store[input_select]);

endmodule
