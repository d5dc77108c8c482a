// Window row aligner

module row_aligner (
  input  logic               clock,
  input  logic               reset_n,

  input  logic               window_valid,
  input  logic               window_history,
  input  logic               window_chroma,
  input  logic               window_lower,
  input  logic               window_second,
  input  logic [2:0]         window_candidate,
  input  logic [1:0]         window_rotation,
  input  logic [3:0]         window_offset,
  input  logic [3:0][119:0]  window_words,

  output logic               upcoming_valid,
  output logic               upcoming_history,
  output logic               upcoming_lower,
  output logic               upcoming_second,

  output logic               pair_valid,
  output logic               pair_history,
  output logic               pair_chroma,
  output logic               pair_lower,
  output logic               pair_second,
  output logic [2:0]         pair_candidate,
  output logic [159:0]       pair_rows
);

  // keep the first words
  logic [3:0][119:0] first_words;

  always_ff @(posedge clock) begin
    if (window_valid && !window_second) begin
      first_words <= window_words;
    end
  end

  // shift each bank's 24 samples down by the offset, 8, 4, 2 then 1 samples
  logic             align;
  logic [3:0][79:0] bank_rows;
  logic [3:0][79:0] rows;

  assign align = window_valid && window_second;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [239:0] samples;
      samples = {window_words[bank], first_words[bank]};
      samples = window_offset[3] ? {80'd0, samples[239:80]} : samples;
      samples = window_offset[2] ? {40'd0, samples[239:40]} : samples;
      samples = window_offset[1] ? {20'd0, samples[239:20]} : samples;
      samples = window_offset[0] ? {10'd0, samples[239:10]} : samples;
      bank_rows[bank] = samples[79:0];
    end
  end

  // rotate, row s lying in bank (top + s) mod 4
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      rows[row] = bank_rows[2'(window_rotation + 2'(row))];
    end
  end

  // register the group of four rows, moving the second pair down after the first
  logic [3:0][79:0] group_rows;

  always_ff @(posedge clock) begin
    if (align) begin
      group_rows <= rows;
    end else if (pair_valid && !pair_second) begin
      group_rows[1:0] <= group_rows[3:2];
    end
  end

  always_ff @(posedge clock) begin
    if (align) begin
      pair_history <= window_history;
      pair_chroma <= window_chroma;
      pair_lower <= window_lower;
      pair_candidate <= window_candidate;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_second <= 1'b0;
    end else begin
      pair_valid <= align || (pair_valid && !pair_second);
      pair_second <= !align && pair_valid && !pair_second;
    end
  end

  assign pair_rows = {group_rows[1], group_rows[0]};

  // announce the next pair
  assign upcoming_valid = align || (pair_valid && !pair_second);
  assign upcoming_history = align ? window_history : pair_history;
  assign upcoming_lower = align ? window_lower : pair_lower;
  assign upcoming_second = !align;

endmodule
