// Candidate cost and winner compare

module cost_compare
  import mctnr_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,

  input  logic [7:0]                    penalty_zero,
  input  logic [7:0]                    penalty_spatial,
  input  logic [7:0]                    penalty_temporal,
  input  logic [7:0]                    penalty_update,

  input  logic [2:0]                    next_sum_candidate,
  input  logic                          sum_valid,
  input  logic                          sum_first,
  input  logic                          sum_last,
  input  logic [2:0]                    sum_candidate,
  input  logic [13:0]                   sum_save,
  input  logic [13:0]                   sum_carry,

  input  vector_t [CANDIDATES-1:0]      candidate_vector,
  input  logic [CANDIDATES-1:0][4:0]    candidate_top_line,
  input  logic [CANDIDATES-1:0][3:0]    candidate_word,
  input  logic [CANDIDATES-1:0][3:0]    candidate_offset,

  output logic                          cost_valid,
  output logic [2:0]                    cost_candidate,
  output logic [2:0]                    best_candidate,
  output vector_t                       best_vector,
  output logic [15:0]                   best_sad,
  output logic                          better,
  output logic [4:0]                    best_top_line,
  output logic [3:0]                    best_word,
  output logic [3:0]                    best_offset
);

  localparam int WIDTH = 17;

  // scale the class penalty by four
  function automatic logic [9:0] penalty(input logic [2:0] candidate, input logic [7:0] zero,
                                         input logic [7:0] spatial, input logic [7:0] temporal,
                                         input logic [7:0] updated);
    case (candidate)
      3'd0:         penalty = {zero, 2'b00};
      3'd3, 3'd4:   penalty = {temporal, 2'b00};
      3'd5, 3'd7:   penalty = {updated, 2'b00};
      default:      penalty = {spatial, 2'b00};
    endcase
  endfunction

  // look up the penalty a stage ahead
  logic [9:0] next_penalty;
  logic [9:0] cost_penalty;

  always_ff @(posedge clock) begin
    next_penalty <= penalty(next_sum_candidate, penalty_zero, penalty_spatial, penalty_temporal,
                            penalty_update);
  end

  // accumulate the cost from the penalty
  logic [WIDTH-1:0] cost;
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] partial_save;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] addend_save;
  logic [WIDTH-1:0] addend_carry;

  assign base = sum_first ? WIDTH'(next_penalty) : cost;
  assign addend_save = WIDTH'(sum_save);
  assign addend_carry = WIDTH'(sum_carry);
  assign partial_save = base ^ addend_save ^ addend_carry;
  assign partial_carry = WIDTH'({(base & addend_save) | (base & addend_carry)
                                 | (addend_save & addend_carry), 1'b0});

  always_ff @(posedge clock) begin
    if (sum_valid) begin
      cost <= partial_save + partial_carry;
      cost_candidate <= sum_candidate;
      if (sum_first) begin
        cost_penalty <= next_penalty;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_valid && sum_last;
    end
  end

  // keep the smallest cost, the earlier candidate on ties
  logic [WIDTH-1:0] best_cost;
  logic [9:0]       best_penalty;

  assign better = cost_valid && (cost_candidate == 3'd0 || cost < best_cost);

  always_ff @(posedge clock) begin
    if (better) begin
      best_cost <= cost;
      best_penalty <= cost_penalty;
      best_candidate <= cost_candidate;
      best_vector <= candidate_vector[cost_candidate];
      best_top_line <= candidate_top_line[cost_candidate];
      best_word <= candidate_word[cost_candidate];
      best_offset <= candidate_offset[cost_candidate];
    end
  end

  assign best_sad = 16'(best_cost - WIDTH'(best_penalty));

endmodule
