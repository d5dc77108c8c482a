// Deblocking edge filter

module edge_filter
  import mctnr_pkg::*;
(
  input  logic                         clock,
  input  logic [SAMPLE_BITS-1:0]       beta,
  input  logic [SAMPLE_BITS-1:0]       gamma,
  input  logic [2:0]                   phase,
  input  logic                         allow,
  input  logic [11:0][SAMPLE_BITS-1:0] line,
  output logic [7:0][SAMPLE_BITS-1:0]  result,
  output logic [7:0]                   modified
);

  // line[0..3] are the four samples before the tile, line[4..11] the tile
  logic [SAMPLE_BITS-1:0]             p0;
  logic [SAMPLE_BITS-1:0]             q0;
  logic [SAMPLE_BITS-1:0]             p3;
  logic [SAMPLE_BITS-1:0]             q3;

  logic                               stage1_allow;
  logic [2:0]                         stage1_phase;
  logic [7:0][SAMPLE_BITS-1:0]        stage1_tile;
  logic signed [SAMPLE_BITS:0]        stage1_step;
  logic signed [SAMPLE_BITS:0]        stage1_step_negated;
  logic signed [SAMPLE_BITS:0]        stage1_p_span;
  logic signed [SAMPLE_BITS:0]        stage1_p_span_negated;
  logic signed [SAMPLE_BITS:0]        stage1_q_span;
  logic signed [SAMPLE_BITS:0]        stage1_q_span_negated;

  logic                               stage2_enable;
  logic [2:0]                         stage2_phase;
  logic [7:0][SAMPLE_BITS-1:0]        stage2_tile;
  logic [2:0][8:0]                    stage2_delta;

  logic signed [SAMPLE_BITS:0]        beta_limit;
  logic signed [SAMPLE_BITS:0]        gamma_limit;
  logic                               edge_open;
  logic signed [SAMPLE_BITS+3:0]      step_wide;
  logic [7:0][SAMPLE_BITS+1:0]        sum;
  logic [7:0]                         touched;

  // pick the edge samples, replicating the last tile sample past the end
  assign p0 = line[{1'b0, phase} + 4'd3];
  assign q0 = line[{1'b0, phase} + 4'd4];
  assign p3 = line[phase];
  assign q3 = phase[2] ? line[11] : line[{2'b00, phase[1:0]} + 4'd7];

  always_ff @(posedge clock) begin
    stage1_allow <= allow;
    stage1_phase <= phase;
    stage1_tile <= line[11:4];
    stage1_step <= $signed({1'b0, q0}) - $signed({1'b0, p0});
    stage1_step_negated <= $signed({1'b0, p0}) - $signed({1'b0, q0});
    stage1_p_span <= $signed({1'b0, p3}) - $signed({1'b0, p0});
    stage1_p_span_negated <= $signed({1'b0, p0}) - $signed({1'b0, p3});
    stage1_q_span <= $signed({1'b0, q3}) - $signed({1'b0, q0});
    stage1_q_span_negated <= $signed({1'b0, q0}) - $signed({1'b0, q3});
  end

  // test the edge against BETA and GAMMA
  assign beta_limit = $signed({1'b0, beta});
  assign gamma_limit = $signed({1'b0, gamma});
  assign edge_open = (stage1_step < beta_limit)
                     && (stage1_step_negated < beta_limit)
                     && (stage1_p_span < gamma_limit)
                     && (stage1_p_span_negated < gamma_limit)
                     && (stage1_q_span < gamma_limit)
                     && (stage1_q_span_negated < gamma_limit);

  // weigh the step by 3, 2 and 1 with rounding
  assign step_wide = (SAMPLE_BITS + 4)'(stage1_step);

  always_ff @(posedge clock) begin
    stage2_enable <= stage1_allow && edge_open;
    stage2_phase <= stage1_phase;
    stage2_tile <= stage1_tile;
    stage2_delta[2] <= 9'((step_wide + (step_wide <<< 1) + 14'sd8) >>> 4);
    stage2_delta[1] <= 9'(((step_wide <<< 1) + 14'sd8) >>> 4);
    stage2_delta[0] <= 9'((step_wide + 14'sd8) >>> 4);
  end

  // apply the deltas to p2..p0 and q0..q2 within the tile
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic signed [4:0] offset;
      logic [8:0]        delta;

      offset = 5'(x) - {2'b00, stage2_phase};
      touched[x] = (offset >= -5'sd3) && (offset <= 5'sd2);
      case (offset)
        -5'sd3, 5'sd2: delta = stage2_delta[0];
        -5'sd2, 5'sd1: delta = stage2_delta[1];
        default: delta = stage2_delta[2];
      endcase
      if (offset >= 0) begin
        sum[x] = {2'b00, stage2_tile[x]} - {{3{delta[8]}}, delta};
      end else begin
        sum[x] = {2'b00, stage2_tile[x]} + {{3{delta[8]}}, delta};
      end
    end
  end

  // clip to the sample range
  always_ff @(posedge clock) begin
    for (int x = 0; x < 8; x++) begin
      if (sum[x][SAMPLE_BITS+1]) begin
        result[x] <= '0;
      end else if (sum[x][SAMPLE_BITS]) begin
        result[x] <= '1;
      end else begin
        result[x] <= sum[x][SAMPLE_BITS-1:0];
      end
      modified[x] <= stage2_enable && touched[x];
    end
  end

endmodule
