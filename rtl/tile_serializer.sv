// Output tile serializer

module tile_serializer
  import mctnr_pkg::*;
(
  input  logic                 core_clock,
  input  logic                 core_reset_n,
  input  logic                 tx_clock,
  input  logic                 tx_reset_n,

  input  logic                 in_valid,
  input  result_t              in_result,
  input  logic [TILE_BITS-1:0] in_pixels,
  output logic                 in_ready,

  output logic [3:0][9:0]      lane_data,
  output logic [3:0]           lane_flag
);

  localparam int LANE_BITS = LANE_WORDS * SAMPLE_BITS;

  // Find the core_clock edges at which tx_clock rises. A core register
  // samples a toggle of the tx domain, and at an edge that both clocks share
  // it takes the old value in silicon and in any zero-delay simulation alike,
  // because tx_clock rises only after the divider's flop has switched. The
  // sample therefore changes only at the other edges, and the next edge is a
  // tx edge while it differs from its previous value.
  logic tx_toggle;
  logic toggle_seen;
  logic toggle_seen_before;
  logic tx_edge_next;

  always_ff @(posedge tx_clock) begin
    if (!tx_reset_n) begin
      tx_toggle <= 1'b0;
    end else begin
      tx_toggle <= !tx_toggle;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      toggle_seen        <= 1'b0;
      toggle_seen_before <= 1'b0;
    end else begin
      toggle_seen        <= tx_toggle;
      toggle_seen_before <= toggle_seen;
    end
  end

  assign tx_edge_next = toggle_seen != toggle_seen_before;

  // Offer the tile from a register that changes only at core edges without a
  // tx edge, so that every tx register decides on settled values. The tile
  // itself is held from before the offer until in_ready.
  logic offer;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      offer <= 1'b0;
    end else if (!tx_edge_next) begin
      offer <= in_valid && !in_ready;
    end
  end

  logic       sending;
  logic [4:0] word;
  logic       load;
  logic       loaded;

  assign load = offer && (!sending || word == 5'd31);

  always_ff @(posedge tx_clock) begin
    if (!tx_reset_n) begin
      sending <= 1'b0;
      word    <= '0;
      loaded  <= 1'b0;
    end else begin
      loaded <= load;
      if (load) begin
        sending <= 1'b1;
        word    <= '0;
      end else if (sending) begin
        sending <= word != 5'd31;
        word    <= word + 5'd1;
      end
    end
  end

  // output tile register, one shift chain a lane in word order
  logic [3:0][LANE_BITS-1:0] chain;

  always_ff @(posedge tx_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load) begin
        for (int index = 0; index < LANE_WORDS; index++) begin
          chain[lane][SAMPLE_BITS * index +: SAMPLE_BITS]
            <= in_pixels[SAMPLE_BITS * ((index / 16) * 64 + 16 * lane + index % 16) +: SAMPLE_BITS];
        end
      end else begin
        chain[lane] <= {SAMPLE_BITS'(0), chain[lane][LANE_BITS-1:SAMPLE_BITS]};
      end
    end
  end

  // keep the marks, column and block row, and the payload bits that are not 0
  logic [19:0] position;
  logic [32:0] payload;

  always_ff @(posedge tx_clock) begin
    if (load) begin
      position <= in_result.header.position[19:0];
      payload  <= {in_result.history_valid, in_result.winner, in_result.sad, in_result.vector.dy, in_result.vector.dx};
    end
  end

  // Lane N sends the start mark in header bit 0, the marks, column and block
  // row in bits 20:1, and payload bits 11N+10:11N in bits 31:21. Idle words
  // are 0.
  logic [43:0]      payload_bits;
  logic [3:0][31:0] header;

  assign payload_bits = {11'd0, payload};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      header[lane]    = {payload_bits[11 * lane +: 11], position, 1'b1};
      lane_data[lane] = sending ? chain[lane][SAMPLE_BITS-1:0] : '0;
      lane_flag[lane] = sending && header[lane][word];
    end
  end

  // acknowledge a load with one core cycle of in_ready, one cycle after the
  // tx edge that took the tile
  logic loaded_seen;
  logic loaded_seen_again;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      loaded_seen       <= 1'b0;
      loaded_seen_again <= 1'b0;
    end else begin
      loaded_seen       <= loaded;
      loaded_seen_again <= loaded_seen;
    end
  end

  assign in_ready = loaded_seen && !loaded_seen_again;

endmodule
