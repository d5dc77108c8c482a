// Coding grid phase detector

module grid_detector
  import mctnr_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  logic                        row_valid,
  input  logic [2:0]                  row_index,
  input  logic [7:0][SAMPLE_BITS-1:0] row,
  input  logic                        left_use,
  input  logic [7:0][SAMPLE_BITS-1:0] above_row,
  input  logic                        above_use,
  input  logic                        restart,
  input  logic                        update,
  output logic                        busy,
  output logic [2:0]                  phase_h,
  output logic [2:0]                  phase_v
);

  // Each 32-bit sum is kept as two halves. The carry out of the low half is
  // added to the high half one cycle later, so no adder is wider than 16 bits.
  logic [7:0][15:0]             h_low;
  logic [7:0][15:0]             h_high;
  logic [7:0]                   h_carry;
  logic [7:0][15:0]             v_low;
  logic [7:0][15:0]             v_high;
  logic                         v_carry;
  logic [2:0]                   v_carry_index;

  // blended column 8c-1 and the row above the current one
  logic [7:0][SAMPLE_BITS-1:0]  left_column;
  logic [7:0][SAMPLE_BITS-1:0]  previous_row;

  // absolute steps of one row
  logic                         step_valid;
  logic [2:0]                   step_index;
  logic [7:0][SAMPLE_BITS-1:0]  h_step;
  logic [7:0][SAMPLE_BITS-1:0]  v_step;

  // vertical step adder tree
  logic                         tree1_valid;
  logic [2:0]                   tree1_index;
  logic [3:0][SAMPLE_BITS:0]    tree1_sum;
  logic                         tree2_valid;
  logic [2:0]                   tree2_index;
  logic [1:0][SAMPLE_BITS+1:0]  tree2_sum;
  logic                         tree3_valid;
  logic [2:0]                   tree3_index;
  logic [SAMPLE_BITS+2:0]       tree3_sum;

  // largest sum search
  logic [2:0]                   search_index;
  logic                         search_second;
  logic [31:0]                  h_selected;
  logic [31:0]                  v_selected;
  logic [31:0]                  h_best;
  logic [31:0]                  v_best;
  logic [2:0]                   h_best_index;
  logic [2:0]                   v_best_index;
  logic                         h_high_greater;
  logic                         h_high_equal;
  logic                         h_low_greater;
  logic                         v_high_greater;
  logic                         v_high_equal;
  logic                         v_low_greater;
  logic                         h_greater;
  logic                         v_greater;
  logic [2:0]                   h_next_index;
  logic [2:0]                   v_next_index;

  // take the steps of a row
  logic row_clock;

  clock_gate u_gate_row (
    .clock       (clock),
    .enable      (row_valid),
    .test_enable (scan_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    left_column <= {row[7], left_column[7:1]};
    previous_row <= row;
    for (int p = 1; p < 8; p++) begin
      h_step[p] <= absolute_difference(row[p], row[p - 1]);
    end
    h_step[0] <= left_use ? absolute_difference(row[0], left_column[0]) : '0;
    for (int i = 0; i < 8; i++) begin
      if (row_index != 3'd0) begin
        v_step[i] <= absolute_difference(row[i], previous_row[i]);
      end else if (above_use) begin
        v_step[i] <= absolute_difference(row[i], above_row[i]);
      end else begin
        v_step[i] <= '0;
      end
    end
  end

  // add the vertical steps of a row
  always_ff @(posedge clock) begin
    step_index <= row_index;
    tree1_index <= step_index;
    tree2_index <= tree1_index;
    tree3_index <= tree2_index;
    for (int k = 0; k < 4; k++) begin
      tree1_sum[k] <= {1'b0, v_step[2 * k]} + {1'b0, v_step[2 * k + 1]};
    end
    for (int k = 0; k < 2; k++) begin
      tree2_sum[k] <= {1'b0, tree1_sum[2 * k]} + {1'b0, tree1_sum[2 * k + 1]};
    end
    tree3_sum <= {1'b0, tree2_sum[0]} + {1'b0, tree2_sum[1]};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
      tree1_valid <= 1'b0;
      tree2_valid <= 1'b0;
      tree3_valid <= 1'b0;
    end else begin
      step_valid <= row_valid;
      tree1_valid <= step_valid;
      tree2_valid <= tree1_valid;
      tree3_valid <= tree2_valid;
    end
  end

  // select the sums under comparison
  assign h_selected = {h_high[search_index], h_low[search_index]};
  assign v_selected = {v_high[search_index], v_low[search_index]};
  assign h_greater = h_high_greater || (h_high_equal && h_low_greater);
  assign v_greater = v_high_greater || (v_high_equal && v_low_greater);
  assign h_next_index = h_greater ? search_index : h_best_index;
  assign v_next_index = v_greater ? search_index : v_best_index;

  // accumulate and search the sums
  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      h_low <= '0;
      h_high <= '0;
      h_carry <= '0;
      v_low <= '0;
      v_high <= '0;
      v_carry <= 1'b0;
      v_carry_index <= '0;
      phase_h <= '0;
      phase_v <= '0;
      busy <= 1'b0;
      search_index <= '0;
      search_second <= 1'b0;
    end else if (busy) begin
      if (!search_second) begin
        search_second <= 1'b1;
      end else begin
        search_second <= 1'b0;
        search_index <= search_index + 3'd1;
        if (search_index == 3'd7) begin
          busy <= 1'b0;
          phase_h <= h_next_index;
          phase_v <= v_next_index;
          h_low <= '0;
          h_high <= '0;
          v_low <= '0;
          v_high <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        {h_carry[p], h_low[p]} <= {1'b0, h_low[p]} + (step_valid ? 17'(h_step[p]) : 17'd0);
        h_high[p] <= h_high[p] + 16'(h_carry[p]);
      end
      v_carry <= 1'b0;
      if (tree3_valid) begin
        {v_carry, v_low[tree3_index]} <= {1'b0, v_low[tree3_index]} + 17'(tree3_sum);
      end
      v_carry_index <= tree3_index;
      v_high[v_carry_index] <= v_high[v_carry_index] + 16'(v_carry);
      if (update) begin
        busy <= 1'b1;
        search_index <= '0;
        search_second <= 1'b0;
      end
    end
  end

  // compare the halves, then keep the larger sum (the smaller phase on a tie)
  always_ff @(posedge clock) begin
    if (busy && !search_second) begin
      h_high_greater <= h_selected[31:16] > h_best[31:16];
      h_high_equal <= h_selected[31:16] == h_best[31:16];
      h_low_greater <= h_selected[15:0] > h_best[15:0];
      v_high_greater <= v_selected[31:16] > v_best[31:16];
      v_high_equal <= v_selected[31:16] == v_best[31:16];
      v_low_greater <= v_selected[15:0] > v_best[15:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!busy) begin
      h_best <= '0;
      v_best <= '0;
      h_best_index <= '0;
      v_best_index <= '0;
    end else if (search_second) begin
      if (h_greater) begin
        h_best <= h_selected;
      end
      if (v_greater) begin
        v_best <= v_selected;
      end
      h_best_index <= h_next_index;
      v_best_index <= v_next_index;
    end
  end

  function automatic logic [SAMPLE_BITS-1:0] absolute_difference(input logic [SAMPLE_BITS-1:0] a, input logic [SAMPLE_BITS-1:0] b);
    logic [SAMPLE_BITS:0] forward;
    forward = {1'b0, a} - {1'b0, b};
    return forward[SAMPLE_BITS] ? b - a : forward[SAMPLE_BITS-1:0];
  endfunction

  // a search starts only after the last row has been summed
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !update || (!busy && !row_valid && !step_valid && !tree1_valid && !tree2_valid && !tree3_valid && h_carry == '0 && !v_carry));

endmodule
