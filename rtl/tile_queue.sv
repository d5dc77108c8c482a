// Input tile queue

module tile_queue
  import mctnr_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,

  input  logic [3:0]           write_enable,
  input  logic [3:0][1:0]      write_slot,
  input  logic [3:0][9:0]      write_data,

  output logic [1:0]           tail_slot,
  output logic                 tail_free,
  input  logic                 allocate,

  output logic                 header_room,
  input  logic                 room_empty,
  input  position_t            room_position,
  input  logic                 header_push,
  input  header_t              header_in,
  input  logic                 tail_close,

  input  logic                 core_row_zero,

  output logic                 queue_valid,
  output header_t              queue_header,
  output logic [TILE_BITS-1:0] queue_pixels,
  input  logic                 queue_pop
);

  // A run of dropped tiles takes a single entry, so sixteen entries hold the
  // backlog of any read stall.
  localparam int HEADERS      = 16;
  localparam int POINTER_BITS = 4;

  // pixel slots
  logic [2:0][TILE_BITS-1:0] slots;

  // A lane writes its 32 words in order, from word 0 at its first word, so
  // each slot keeps one shift chain a lane behind its own clock gate. Word k
  // of lane N is sample 16N+k for k < 16 and sample 64+16N+k-16 for k >= 16,
  // so each lane owns one run of 16 luma and one of 16 chroma samples.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                                  write_clock;
      logic [LANE_WORDS-1:0][SAMPLE_BITS-1:0] words;

      clock_gate u_gate_slot (
        .clock       (clock),
        .enable      (write_enable[lane] && write_slot[lane] == 2'(slot)),
        .test_enable (scan_enable),
        .gated_clock (write_clock)
      );

      always_ff @(posedge write_clock) begin
        words <= {write_data[lane], words[LANE_WORDS-1:1]};
      end

      for (genvar word = 0; word < LANE_WORDS; word++) begin : g_word
        assign slots[slot][SAMPLE_BITS * ((word / 16) * 64 + 16 * lane + word % 16) +: SAMPLE_BITS] = words[word];
      end
    end
  end

  // slot ring
  logic [1:0] pixel_head;
  logic [1:0] pixel_count;
  logic       release_slot;

  assign release_slot = queue_pop && !queue_header.empty;
  assign tail_free    = pixel_count != 2'd3;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pixel_head  <= '0;
      tail_slot   <= '0;
      pixel_count <= '0;
    end else begin
      if (release_slot) begin
        pixel_head <= (pixel_head == 2'd2) ? 2'd0 : pixel_head + 2'd1;
      end
      if (allocate) begin
        tail_slot <= (tail_slot == 2'd2) ? 2'd0 : tail_slot + 2'd1;
      end
      if (allocate && !release_slot) begin
        pixel_count <= pixel_count + 2'd1;
      end else if (release_slot && !allocate) begin
        pixel_count <= pixel_count - 2'd1;
      end
    end
  end

  always_comb begin
    case (pixel_head)
      2'd1:    queue_pixels = slots[1];
      2'd2:    queue_pixels = slots[2];
      default: queue_pixels = slots[0];
    endcase
  end

  // header ring, each entry with the index of its run's last tile
  header_t [HEADERS-1:0]            headers;
  logic [HEADERS-1:0][RUN_BITS-1:0] lasts;
  logic [POINTER_BITS-1:0]          header_read;
  logic [POINTER_BITS-1:0]          header_write;
  logic [POINTER_BITS-1:0]          header_tail;
  logic [POINTER_BITS-1:0]          push_entry;
  logic [POINTER_BITS:0]            header_count;
  logic                             head_done;
  logic                             join_run;
  logic                             new_entry;
  position_t                        next_position;

  // the head run's tiles taken so far, and the position of its next tile
  logic [RUN_BITS-1:0] head_taken;
  position_t           head_position;

  // open run at the tail, with the two positions that may continue it
  logic                tail_open;
  logic                tail_full;
  logic [RUN_BITS-1:0] tail_last;
  position_t           tail_next;
  logic                tail_frame_ok;
  position_t           tail_frame_start;
  logic [RUN_BITS-1:0] next_tail_last;
  logic                next_last_column;

  assign header_tail = header_write - 1'b1;
  assign queue_valid = header_count != '0;

  always_comb begin
    queue_header = headers[header_read];
    if (head_taken != '0) begin
      queue_header.position = head_position;
    end
  end

  // A dropped tile joins the run at the tail when it is the run's next tile
  // in raster order, across row ends and frame boundaries of any height. A
  // cut closes the run, so a frame start joins only a frame that ended whole.
  // The tail must not be the head, whose last tile may leave in the same
  // cycle.
  logic tail_joinable;
  logic push_next;
  logic push_frame;
  logic room_next;
  logic room_frame;

  always_comb begin
    tail_joinable = tail_open && !tail_full && header_count > (POINTER_BITS + 1)'(1);
    push_next     = header_in.position == tail_next;
    push_frame    = tail_frame_ok && header_in.position == tail_frame_start;
    room_next     = room_position == tail_next;
    room_frame    = tail_frame_ok && room_position == tail_frame_start;
  end

  assign join_run  = header_push && header_in.empty && tail_joinable && (push_next || push_frame);
  assign new_entry = header_push && !join_run;

  // A tile that will join the tail run needs no entry of its own.
  assign header_room = header_count != (POINTER_BITS + 1)'(HEADERS)
                       || (room_empty && tail_joinable && (room_next || room_frame));

  // pop one tile of the head run, and the whole entry with its last tile
  assign head_done = queue_pop && head_taken == lasts[header_read];

  // Step the head run to its next position. A run keeps no frame height, so
  // after a block row the head follows the core, which begins the next row
  // three cycles before it takes the row's last tile and begins row 0 only
  // at a frame boundary.
  always_comb begin
    if (queue_header.position.column != 8'(TILE_COLUMNS - 1)) begin
      next_position = column_after(queue_header.position);
    end else if (core_row_zero) begin
      next_position = frame_start_after(queue_header.position);
    end else begin
      next_position = row_start_after(queue_header.position);
    end
  end

  always_ff @(posedge clock) begin
    if (queue_pop) begin
      head_position <= next_position;
    end
  end

  // write the pushed tile's entry, new or joined
  assign push_entry = join_run ? header_tail : header_write;

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < HEADERS; entry++) begin
      if (new_entry && header_write == POINTER_BITS'(entry)) begin
        headers[entry] <= header_in;
      end
      if (header_push && push_entry == POINTER_BITS'(entry)) begin
        lasts[entry] <= next_tail_last;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_read  <= '0;
      header_write <= '0;
      header_count <= '0;
      head_taken   <= '0;
      tail_open    <= 1'b0;
    end else begin
      if (new_entry) begin
        header_write <= header_write + 1'b1;
      end
      if (head_done) begin
        header_read <= header_read + 1'b1;
        head_taken  <= '0;
      end else if (queue_pop) begin
        head_taken <= head_taken + 1'b1;
      end
      if (new_entry && !head_done) begin
        header_count <= header_count + 1'b1;
      end else if (head_done && !new_entry) begin
        header_count <= header_count - 1'b1;
      end
      if (header_push) begin
        tail_open <= header_in.empty;
      end else if (tail_close) begin
        tail_open <= 1'b0;
      end
    end
  end

  // note where the tail run continues
  assign next_tail_last   = join_run ? tail_last + 1'b1 : '0;
  assign next_last_column = header_in.position.column == 8'(TILE_COLUMNS - 1);

  always_ff @(posedge clock) begin
    if (header_push) begin
      tail_last        <= next_tail_last;
      tail_full        <= next_tail_last == '1;
      tail_next        <= next_last_column ? row_start_after(header_in.position)
                                           : column_after(header_in.position);
      tail_frame_ok    <= next_last_column;
      tail_frame_start <= frame_start_after(header_in.position);
    end
  end

  // check the handshakes
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !queue_pop || queue_valid);
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !allocate || tail_free);

  // the ring never overflows, and a run never wraps its count
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !new_entry || header_count != (POINTER_BITS + 1)'(HEADERS));
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !join_run || tail_last != '1);

endmodule
