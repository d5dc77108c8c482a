// Temporal vector queue

module fetch_vector_queue
  import mctnr_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          flush,
  input  logic          start,
  input  logic [9:0]    row,
  input  logic [9:0]    frame_rows,
  input  logic [31:5]   vector_base,
  input  logic          history_valid,

  output logic          request_valid,
  output logic          request_urgent,
  output logic [26:0]   request_address,
  output logic [2:0]    request_beats,
  input  logic          request_accept,

  input  logic          beat_valid,
  input  vector_t [7:0] beat_vectors,

  output logic          vector_valid,
  output vector_t       vector_below,
  output vector_t       vector_below_right,
  input  logic          vector_advance
);

  localparam int DEPTH = 8;
  localparam int BURST = 4;
  localparam logic [4:0] ROW_BEATS = 5'd30;
  localparam logic [7:0] LAST_COLUMN = 8'(TILE_COLUMNS - 1);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    ADDRESS,
    CARRY,
    FETCH
  } state_t;

  state_t      state;
  logic [9:0]  below_row;
  logic        last_row;
  logic [14:0] row_offset;
  logic [26:0] row_address;
  logic        address_carry;
  logic [4:0]  fetch_index;
  logic [4:0]  fetch_remaining;
  logic [3:0]  reserved;
  logic [2:0]  piece_beats;
  logic        stage;
  logic        advance;

  vector_t [DEPTH-1:0][7:0] queue;
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    count;
  logic [7:0]    column;
  logic          presented;
  vector_t       below;
  vector_t       below_right;

  // size bursts of four beats, shorter at a 4 KB boundary or at the row end
  logic [6:0] page_offset;
  logic       page_end;
  logic [2:0] page_room;
  logic [2:0] capped;

  assign page_offset = row_address[6:0] + {2'b00, fetch_index};
  assign page_end = &page_offset[6:2];
  assign page_room = 3'd4 - {1'b0, page_offset[1:0]};
  assign capped = (fetch_remaining < 5'(BURST)) ? fetch_remaining[2:0] : 3'(BURST);
  assign piece_beats = (page_end && page_room < capped) ? page_room : capped;
  assign stage = state == FETCH && !request_valid && fetch_remaining != 5'd0
                 && reserved <= 4'(DEPTH - BURST);

  // ask for priority when fewer than three beats are left
  // A triple needs at most the head beat and the next one. An urgent burst starts two beats later,
  // so when it waits behind the held beats of the early group it never holds up the triple that
  // releases them.
  assign request_urgent = count < 4'd3;

  // select the pair for the next column
  vector_t [7:0] head;
  vector_t       following;
  logic [2:0]    position;
  logic          beat_end;
  logic          row_end;
  logic          pair_ready;
  logic          taken;
  logic          pop;

  assign head = queue[read_pointer];
  assign following = queue[read_pointer + 3'd1][0];
  assign position = column[2:0];
  assign beat_end = position == 3'd7;
  assign row_end = column == LAST_COLUMN;
  assign pair_ready = !presented && column <= LAST_COLUMN && count != 4'd0
                      && (!beat_end || row_end || count >= 4'd2);
  assign taken = vector_advance && presented;
  assign pop = taken && beat_end;

  // present zero vectors below the last row or before a frame was processed
  logic zero_vectors;

  assign zero_vectors = !history_valid || last_row;
  assign vector_valid = zero_vectors || presented;
  assign vector_below = zero_vectors ? '0 : below;
  assign vector_below_right = zero_vectors ? '0 : below_right;

  // sequence the row
  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      state <= IDLE;
      last_row <= 1'b0;
      request_valid <= 1'b0;
      advance <= 1'b0;
      reserved <= '0;
      fetch_remaining <= '0;
    end else begin
      advance <= stage;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= ADDRESS;
          last_row <= below_row == frame_rows;
        end
        ADDRESS: begin
          state <= CARRY;
          fetch_remaining <= last_row ? 5'd0 : ROW_BEATS;
        end
        CARRY: begin
          state <= FETCH;
        end
        default: begin
          if (stage) begin
            fetch_remaining <= fetch_remaining - 5'(piece_beats);
          end
        end
      endcase

      if (request_accept) begin
        request_valid <= 1'b0;
      end
      if (stage) begin
        request_valid <= 1'b1;
      end
      reserved <= reserved + (stage ? 4'(piece_beats) : 4'd0) - {3'b000, pop};
    end
  end

  // address the vectors below, 30 beats a row
  always_ff @(posedge clock) begin
    if (start) begin
      below_row <= row + 10'd1;
    end
    if (state == SCALE) begin
      row_offset <= {below_row, 5'd0} - {4'd0, below_row, 1'b0};
    end
    // add the base in two steps to keep the carry chain short
    if (state == ADDRESS) begin
      {address_carry, row_address[14:0]} <= {1'b0, vector_base[19:5]} + {1'b0, row_offset};
      fetch_index <= '0;
    end
    if (state == CARRY) begin
      row_address[26:15] <= vector_base[31:20] + 12'(address_carry);
    end
    if (stage) begin
      request_address <= row_address + 27'(fetch_index);
      request_beats <= piece_beats;
    end
    if (advance) begin
      fetch_index <= fetch_index + 5'(request_beats);
    end
  end

  // move the queue pointers and the presented pair
  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      column <= '0;
      presented <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b000, beat_valid} - {3'b000, pop};
      if (taken) begin
        presented <= 1'b0;
        column <= column + 8'd1;
      end else if (pair_ready) begin
        presented <= 1'b1;
      end
    end
  end

  // store beats, each entry behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate_entry (
      .clock       (clock),
      .enable      (beat_valid && write_pointer == 3'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue[entry] <= beat_vectors;
    end
  end

  // load the output pair
  always_ff @(posedge clock) begin
    if (pair_ready) begin
      below <= head[position];
      if (!beat_end) begin
        below_right <= head[position + 3'd1];
      end else if (row_end) begin
        below_right <= '0;
      end else begin
        below_right <= following;
      end
    end
  end

  // check that no beat arrives without reserved space
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !beat_valid || count != 4'(DEPTH));

endmodule
