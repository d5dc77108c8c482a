// Motion search

module motion_search
  import mctnr_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,
  // Only the penalties are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  parameters_t   parameters,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          history_valid,

  input  logic          queue_valid,
  input  header_t       queue_header,
  input  logic [639:0]  queue_luma,
  output logic          queue_pop,

  input  logic          row_begin,
  input  logic [9:0]    row_begin_row,
  output logic          row_done,
  output logic [9:0]    row_done_row,
  output logic          row_cut,
  output logic          frame_started,
  output logic          window_idle,

  output logic [6:0]    writable_group,
  input  logic          refill_valid,
  output logic          refill_ready,
  input  logic [4:0]    refill_line,
  input  logic          refill_component,
  input  logic [6:0]    refill_group,
  input  logic [239:0]  refill_samples,

  input  logic          vector_valid,
  input  vector_t       vector_below,
  input  vector_t       vector_below_right,
  output logic          vector_advance,

  output logic          history_write,
  output logic [3:0]    history_row,
  output logic [159:0]  history_samples,
  output logic          result_valid,
  output result_t       result,
  input  logic          blend_ready
);

  logic [6:0]         slot_cycle;
  logic               tile_reads;
  logic               tile_history_valid;
  logic [3:0]         tile_ring_word;
  logic [3:0]         tile_ring_offset;
  logic [4:0]         read_top_line;
  logic [3:0]         read_word;
  logic [3:0]         read_offset;
  logic               read_change;
  logic [4:0]         change_top_line;
  logic [3:0]         change_word;
  logic               window_valid;
  logic               window_history;
  logic               window_chroma;
  logic               window_lower;
  logic               window_second;
  logic [2:0]         window_candidate;
  logic [1:0]         window_rotation;
  logic [3:0]         window_offset;
  logic [3:0][119:0]  window_words;

  window_controller u_window (
    .clock              (clock),
    .reset_n            (reset_n),
    .history_valid      (history_valid),
    .queue_valid        (queue_valid),
    .queue_header       (queue_header),
    .queue_pop          (queue_pop),
    .vector_valid       (vector_valid),
    .vector_advance     (vector_advance),
    .blend_ready        (blend_ready),
    .row_begin          (row_begin),
    .row_begin_row      (row_begin_row),
    .row_done           (row_done),
    .row_done_row       (row_done_row),
    .row_cut            (row_cut),
    .frame_started      (frame_started),
    .window_idle        (window_idle),
    .writable_group     (writable_group),
    .refill_valid       (refill_valid),
    .refill_ready       (refill_ready),
    .refill_line        (refill_line),
    .refill_component   (refill_component),
    .refill_group       (refill_group),
    .refill_samples     (refill_samples),
    .slot_cycle         (slot_cycle),
    .tile_reads         (tile_reads),
    .tile_history_valid (tile_history_valid),
    .tile_ring_word     (tile_ring_word),
    .tile_ring_offset   (tile_ring_offset),
    .read_top_line      (read_top_line),
    .read_word          (read_word),
    .read_offset        (read_offset),
    .read_change        (read_change),
    .change_top_line    (change_top_line),
    .change_word        (change_word),
    .window_valid       (window_valid),
    .window_history     (window_history),
    .window_chroma      (window_chroma),
    .window_lower       (window_lower),
    .window_second      (window_second),
    .window_candidate   (window_candidate),
    .window_rotation    (window_rotation),
    .window_offset      (window_offset),
    .window_words       (window_words)
  );

  matcher u_match (
    .clock              (clock),
    .reset_n            (reset_n),
    .penalty_zero       (parameters.penalty_zero),
    .penalty_spatial    (parameters.penalty_spatial),
    .penalty_temporal   (parameters.penalty_temporal),
    .penalty_update     (parameters.penalty_update),
    .queue_header       (queue_header),
    .queue_luma         (queue_luma),
    .queue_pop          (queue_pop),
    .vector_below       (vector_below),
    .vector_below_right (vector_below_right),
    .slot_cycle         (slot_cycle),
    .tile_reads         (tile_reads),
    .tile_history_valid (tile_history_valid),
    .tile_ring_word     (tile_ring_word),
    .tile_ring_offset   (tile_ring_offset),
    .read_top_line      (read_top_line),
    .read_word          (read_word),
    .read_offset        (read_offset),
    .read_change        (read_change),
    .change_top_line    (change_top_line),
    .change_word        (change_word),
    .window_valid       (window_valid),
    .window_history     (window_history),
    .window_chroma      (window_chroma),
    .window_lower       (window_lower),
    .window_second      (window_second),
    .window_candidate   (window_candidate),
    .window_rotation    (window_rotation),
    .window_offset      (window_offset),
    .window_words       (window_words),
    .history_write      (history_write),
    .history_row        (history_row),
    .history_samples    (history_samples),
    .result_valid       (result_valid),
    .result             (result)
  );

endmodule
