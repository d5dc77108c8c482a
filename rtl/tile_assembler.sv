// Tile assembler

module tile_assembler
  import mctnr_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,

  input  logic [3:0]           word_valid,
  input  logic [3:0][9:0]      word_data,
  input  logic [3:0]           word_flag,
  input  logic [3:0]           word_first,
  output logic [3:0]           word_ready,

  input  logic                 config_enable,
  input  logic                 running,
  input  logic                 restart,
  input  logic [9:0]           core_row,
  output logic                 waiting,
  output logic                 empty,
  output logic                 frame_accepted,

  output logic                 queue_valid,
  output header_t              queue_header,
  output logic [TILE_BITS-1:0] queue_pixels,
  input  logic                 queue_pop,

  output logic                 overflow_event,
  output logic                 framing_error_event,
  output logic                 alignment_loss_event
);

  // take every word, so the lane FIFOs never fill
  assign word_ready = '1;

  // register the FIFO heads
  logic [3:0]      in_valid;
  logic [3:0][9:0] in_data;
  logic [3:0]      in_flag;
  logic [3:0]      in_first;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= word_valid;
    end
  end

  always_ff @(posedge clock) begin
    in_data  <= word_data;
    in_flag  <= word_flag;
    in_first <= word_first;
  end

  // queue
  logic [3:0]      write_enable;
  logic [3:0][1:0] write_slot;
  logic [3:0][4:0] write_word;
  logic [1:0]      tail_slot;
  logic            tail_free;
  logic            allocate;
  logic            header_room;
  logic            header_push;
  logic            room_empty;
  position_t       room_position;
  header_t         pending_header;

  tile_queue u_queue (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (scan_enable),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_data    (in_data),
    .tail_slot     (tail_slot),
    .tail_free     (tail_free),
    .allocate      (allocate),
    .header_room   (header_room),
    .room_empty    (room_empty),
    .room_position (room_position),
    .header_push   (header_push),
    .header_in     (pending_header),
    .tail_close    (waiting),
    .core_row_zero (core_row == 10'd0),
    .queue_valid   (queue_valid),
    .queue_header  (queue_header),
    .queue_pixels  (queue_pixels),
    .queue_pop     (queue_pop)
  );

  // lane state
  logic [3:0][4:0]  word_count;
  logic [3:0]       known;
  logic [3:0]       store;
  logic [3:0][1:0]  slot;
  position_t [3:0]  position;
  logic [3:0]       start;
  logic [3:0]       last_word;
  logic [3:0]       lone;
  logic             decide;
  logic [3:0]       discard_q;

  // A lane tile writes its words into the slot that was the tail at its
  // first word, and only if that slot was free then.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start[lane]        = in_valid[lane] && in_first[lane];
      write_word[lane]   = in_first[lane] ? 5'd0 : word_count[lane];
      write_slot[lane]   = in_first[lane] ? tail_slot : slot[lane];
      write_enable[lane] = in_valid[lane] && (in_first[lane] ? tail_free : store[lane]);
      last_word[lane]    = in_valid[lane] && write_word[lane] == 5'd31;
    end
  end

  // The lanes of one tile start within two lane clocks, so a joined tile is
  // decided at word 21 of its last lane, ten words before any lane can start
  // its next lane tile. A lane that starts a new lane tile while the previous
  // one still waits therefore carried a tile that no other lane carried, and
  // that tile is behind and is discarded.
  assign lone = start & known;

  // count words and mark the position complete at word 21
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_count <= '0;
      known      <= '0;
      store      <= '0;
      slot       <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_valid[lane]) begin
          word_count[lane] <= write_word[lane] + 5'd1;
        end
        if (start[lane]) begin
          known[lane] <= 1'b0;
          store[lane] <= tail_free;
          slot[lane]  <= tail_slot;
        end else if (in_valid[lane] && word_count[lane] == 5'd21) begin
          known[lane] <= 1'b1;
        end else if (decide && discard_q[lane]) begin
          known[lane] <= 1'b0;
        end
      end
    end
  end

  // collect header bits 21:1 from the flags of words 1 to 21
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane] && !in_first[lane] && !known[lane]) begin
        position[lane] <= {in_flag[lane], position[lane][20:1]};
      end
    end
  end

  // expected next position
  logic [7:0] expected_column;
  logic [9:0] expected_row;
  logic [9:0] expected_next_row;
  logic       expected_parity;
  logic       row_end;

  // Lane tile a is behind lane tile b when their parities are equal and a
  // lies earlier in the frame, or when the parities differ and a lies later.
  function automatic logic is_behind(input logic a_parity, input logic [17:0] a_place,
                                     input logic b_parity, input logic [17:0] b_place);
    return (a_parity == b_parity) ? a_place < b_place : a_place > b_place;
  endfunction

  // compare the lanes
  logic [3:0] behind;
  logic       all_known_q;
  logic       match_q;
  logic       successor_q;
  logic       next_row_q;
  logic       frame_start_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      all_known_q <= 1'b0;
    end else begin
      all_known_q <= &known;
    end
  end

  // Discard the lanes that are behind. When no lane is behind, as after a
  // match or when only the marks or the parity differ, discard every lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      behind[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && is_behind(position[lane].parity, {position[lane].row, position[lane].column},
                                       position[other].parity, {position[other].row, position[other].column})) begin
          behind[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    match_q       <= position[0] == position[1] && position[0] == position[2] && position[0] == position[3];
    discard_q     <= (|behind) ? behind : '1;
    successor_q   <= position[0].row == expected_row
                     && position[0].column == expected_column
                     && position[0].parity == expected_parity;
    next_row_q    <= row_end
                     && position[0].row == expected_next_row
                     && position[0].column == 8'd0
                     && position[0].row_start
                     && position[0].parity == expected_parity;
    frame_start_q <= position[0].frame_start
                     && position[0].row == 10'd0
                     && position[0].column == 8'd0;
  end

  // decide one joined tile
  logic       joined;
  logic       starts_frame;
  logic       in_order;
  logic       take;
  logic       accept;
  logic       lost;
  logic       stored;
  logic       dropping;
  logic       silent;
  logic       pending_valid;
  logic [3:0] filling;

  // A lane whose next lane tile starts in this cycle is left to the lone rule,
  // so no first word is written into a slot that is being allocated.
  assign decide = all_known_q && (&known) && !(|start);
  assign joined = match_q;

  // The frame height is not known here, so a frame start is taken after the
  // last column of any block row as well as while waiting for a frame.
  assign starts_frame = frame_start_q && (waiting || row_end);
  assign in_order     = starts_frame || (!waiting && (successor_q || next_row_q));

  // While the enable is clear, no frame start is taken, and the frame in
  // progress is the last one.
  assign take = decide && joined && running && in_order && !(starts_frame && !config_enable);

  // A tile that started arriving while every slot was taken passes as an empty
  // tile. The header ring fills only when cut frames keep adding entries while
  // a backlog waits. A tile that then finds it full is lost with the rest of
  // its frame, and each counts as an overflow.
  assign accept   = take && header_room;
  assign lost     = take && !header_room;
  assign stored   = &store;

  // ask the queue for room for the tile being decided
  assign room_empty    = !stored;
  assign room_position = position[0];
  assign allocate = accept && stored;

  assign frame_accepted = accept && starts_frame;

  // note the next position in raster order
  always_ff @(posedge clock) begin
    if (accept) begin
      expected_column   <= position[0].column + 8'd1;
      expected_row      <= position[0].row;
      expected_next_row <= position[0].row + 10'd1;
      expected_parity   <= position[0].parity;
      row_end           <= position[0].column == 8'd239;
    end
  end

  // wait for a frame start after a restart, a tile out of order or a lost tile
  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      waiting  <= 1'b1;
      dropping <= 1'b0;
    end else if (accept) begin
      waiting  <= 1'b0;
      dropping <= 1'b0;
    end else if (decide && joined && running) begin
      waiting  <= 1'b1;
      dropping <= dropping || lost;
    end
  end

  // Tiles that wait behind a lost tile are dropped, and with the enable clear
  // they are discarded. Neither is a framing error.
  assign silent = waiting && (dropping || !config_enable);

  // queue the header once every lane has written its last word
  assign header_push = pending_valid && filling == '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      filling       <= '0;
    end else begin
      if (accept) begin
        pending_valid <= 1'b1;
      end else if (header_push) begin
        pending_valid <= 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept) begin
          filling[lane] <= word_count[lane] != 5'd0 && !last_word[lane];
        end else if (last_word[lane] || start[lane]) begin
          filling[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      pending_header.position <= position[0];
      pending_header.empty    <= !stored;
    end
  end

  // nothing is held for the core
  assign empty = !pending_valid && !queue_valid;

  // status events
  logic framing_error;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overflow_event      <= 1'b0;
      framing_error_event <= 1'b0;
    end else begin
      overflow_event      <= (accept && !stored) || lost
                             || (decide && joined && running && waiting && dropping && config_enable && !accept);
      framing_error_event <= framing_error;
    end
  end

  // Hold alignment from an accepted tile to the next framing error, so that
  // one slip counts once. The restart cycle still sees the flag of the
  // previous run and counts nothing.
  logic aligned;

  assign framing_error = running && !silent && ((decide && !(joined && in_order)) || |lone);

  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      aligned <= 1'b0;
    end else if (accept) begin
      aligned <= 1'b1;
    end else if (framing_error) begin
      aligned <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      alignment_loss_event <= 1'b0;
    end else begin
      alignment_loss_event <= framing_error && aligned && !restart;
    end
  end

  // a new tile is decided only after the previous one is queued
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(decide && pending_valid));

  // the core has begun the next block row when the queue head leaves the last column
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(queue_pop && running && queue_header.position.column == 8'(TILE_COLUMNS - 1))
    || core_row == 10'd0 || core_row == queue_header.position.row + 10'd1);

endmodule
