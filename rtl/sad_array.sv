// Sum of absolute differences array

module sad_array
  import mctnr_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,

  input  logic [639:0]       queue_luma,

  input  logic               upcoming_valid,
  input  logic               upcoming_history,
  input  logic               upcoming_lower,
  input  logic               upcoming_second,

  input  logic               pair_valid,
  input  logic               pair_history,
  input  logic               pair_lower,
  input  logic               pair_second,
  input  logic [2:0]         pair_candidate,
  input  logic [159:0]       pair_rows,

  output logic [2:0]         next_sum_candidate,
  output logic               sum_valid,
  output logic               sum_first,
  output logic               sum_last,
  output logic [2:0]         sum_candidate,
  output logic [13:0]        sum_save,
  output logic [13:0]        sum_carry
);

  localparam int WIDTH = 14;

  function automatic logic [WIDTH-1:0] save(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                            input logic [WIDTH-1:0] c);
    save = a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                             input logic [WIDTH-1:0] c);
    carry = WIDTH'({(a & b) | (a & c) | (b & c), 1'b0});
  endfunction

  // load the current rows of the next pair
  logic [159:0] current_rows;

  always_ff @(posedge clock) begin
    if (upcoming_valid && !upcoming_history) begin
      current_rows <= queue_luma[160 * {upcoming_lower, upcoming_second} +: 160];
    end
  end

  // take absolute differences
  logic                          difference_valid;
  logic                          difference_first;
  logic                          difference_last;
  logic [2:0]                    difference_candidate;
  logic [MATCH_LANES-1:0][9:0]   difference;
  logic                          compare_pair;

  assign compare_pair = pair_valid && !pair_history;

  always_ff @(posedge clock) begin
    if (compare_pair) begin
      for (int lane = 0; lane < MATCH_LANES; lane++) begin
        logic [9:0] reference;
        logic [9:0] current;
        reference = pair_rows[10 * lane +: 10];
        current = current_rows[10 * lane +: 10];
        difference[lane] <= (reference > current) ? reference - current : current - reference;
      end
      difference_first <= !pair_lower && !pair_second;
      difference_last <= pair_lower && pair_second;
      difference_candidate <= pair_candidate;
    end
  end

  // reduce 16 to 6 in carry-save form
  logic                          reduced_valid;
  logic                          reduced_first;
  logic                          reduced_last;
  logic [2:0]                    reduced_candidate;
  logic [5:0][WIDTH-1:0]         reduced;
  logic [15:0][WIDTH-1:0]        level0;
  logic [10:0][WIDTH-1:0]        level1;
  logic [7:0][WIDTH-1:0]         level2;
  logic [5:0][WIDTH-1:0]         level3;

  always_comb begin
    for (int lane = 0; lane < MATCH_LANES; lane++) begin
      level0[lane] = WIDTH'(difference[lane]);
    end
    for (int group = 0; group < 5; group++) begin
      level1[2 * group] = save(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
      level1[2 * group + 1] = carry(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
    end
    level1[10] = level0[15];
    for (int group = 0; group < 3; group++) begin
      level2[2 * group] = save(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int group = 0; group < 2; group++) begin
      level3[2 * group] = save(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  always_ff @(posedge clock) begin
    if (difference_valid) begin
      reduced <= level3;
      reduced_first <= difference_first;
      reduced_last <= difference_last;
      reduced_candidate <= difference_candidate;
    end
  end

  assign next_sum_candidate = reduced_candidate;

  // reduce 6 to 2
  logic [3:0][WIDTH-1:0] level4;
  logic [2:0][WIDTH-1:0] level5;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level4[2 * group] = save(reduced[3 * group], reduced[3 * group + 1], reduced[3 * group + 2]);
      level4[2 * group + 1] = carry(reduced[3 * group], reduced[3 * group + 1], reduced[3 * group + 2]);
    end
    level5[0] = save(level4[0], level4[1], level4[2]);
    level5[1] = carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clock) begin
    if (reduced_valid) begin
      sum_save <= save(level5[0], level5[1], level5[2]);
      sum_carry <= carry(level5[0], level5[1], level5[2]);
      sum_first <= reduced_first;
      sum_last <= reduced_last;
      sum_candidate <= reduced_candidate;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
      reduced_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      difference_valid <= compare_pair;
      reduced_valid <= difference_valid;
      sum_valid <= reduced_valid;
    end
  end

endmodule
