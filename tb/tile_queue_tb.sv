// Input queue header ring testbench

module tile_queue_tb;
  import mctnr_pkg::*;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clock = !clock;

  // queue under test
  logic [1:0]           tail_slot;
  logic                 tail_free;
  logic                 allocate;
  logic                 header_room;
  logic                 room_empty;
  position_t            room_position;
  logic                 header_push;
  header_t              header_in;
  logic                 tail_close;
  logic                 core_row_zero;
  logic                 queue_valid;
  header_t              queue_header;
  logic [TILE_BITS-1:0] queue_pixels;
  logic                 queue_pop;

  tile_queue u_queue (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (1'b0),
    .write_enable  ('0),
    .write_slot    ('0),
    .write_data    ('0),
    .tail_slot     (tail_slot),
    .tail_free     (tail_free),
    .allocate      (allocate),
    .header_room   (header_room),
    .room_empty    (room_empty),
    .room_position (room_position),
    .header_push   (header_push),
    .header_in     (header_in),
    .tail_close    (tail_close),
    .core_row_zero (core_row_zero),
    .queue_valid   (queue_valid),
    .queue_header  (queue_header),
    .queue_pixels  (queue_pixels),
    .queue_pop     (queue_pop)
  );

  // expected headers in order
  header_t expected[$];
  int      errors;
  int      pushed;
  int      popped;
  int      lost;
  int      cuts;
  int      frames;
  int      row_runs;
  int      frame_runs;
  logic    last_empty;
  int      seed;
  int      tiles;

  // source state
  position_t position;
  int        frame_rows;
  int        next_rows;
  int        planned[$];
  logic      random_heights;
  logic      stalled;

  // heights of two to one block rows in turn, with some of three and more
  int changing_rows[36] = '{2, 2, 1, 3, 2, 1, 2, 1, 2, 1, 3, 1, 2, 1, 2, 3, 3, 1,
                            1, 2, 1, 2, 4, 1, 2, 1, 5, 2, 1, 2, 1, 3, 1, 2, 7, 1};

  // core state: frame heights that the shadow will take, in order
  int   heights[$];
  int   core_rows;
  int   core_row;
  logic core_at_start;

  // progress of each part
  string part;
  int    part_tiles;
  int    part_frames;
  int    part_cuts;
  int    part_lost;

  function automatic string describe(input header_t header);
    return $sformatf("(%0d, %0d) parity %0d row start %0d frame start %0d empty %0d", header.position.column,
                     header.position.row, header.position.parity, header.position.row_start,
                     header.position.frame_start, header.empty);
  endfunction

  function automatic position_t next_position(input position_t current, input int rows);
    if (current.column != 8'(TILE_COLUMNS - 1)) begin
      return column_after(current);
    end else if (int'(current.row) == rows - 1) begin
      return frame_start_after(current);
    end else begin
      return row_start_after(current);
    end
  endfunction

  // pick the height of the frame after the next one
  function automatic int pick_height();
    if (planned.size() != 0) begin
      return planned.pop_front();
    end
    if (random_heights && $urandom_range(1) == 0) begin
      return $urandom_range(4, 1);
    end
    return next_rows;
  endfunction

  // Model the core. It begins each block row a few cycles before it pops the
  // last column of the row before, so core_row_zero is set ahead of that pop.
  initial begin
    queue_pop     = 1'b0;
    core_row_zero = 1'b1;
    @(posedge reset_n);
    core_rows     = heights.pop_front();
    core_row      = 0;
    core_at_start = 1'b1;
    forever begin
      @(negedge clock);
      queue_pop = 1'b0;
      if (!queue_valid || stalled || $urandom_range(3) != 0) begin
        continue;
      end

      // restart row 0 when a frame start ends a cut frame, with the same height
      if (queue_header.position.frame_start && !core_at_start) begin
        core_row      = 0;
        core_row_zero = 1'b1;
        core_at_start = 1'b1;
      end

      // begin the next row, at a boundary with the next height
      if (queue_header.position.column == 8'(TILE_COLUMNS - 1)) begin
        if (int'(queue_header.position.row) != core_row) begin
          if (errors < 10) begin
            $display("ERROR %0t: core in block row %0d, head %s", $time, core_row, describe(queue_header));
          end
          errors++;
        end
        if (core_row == core_rows - 1) begin
          if (heights.size() == 0) begin
            $display("ERROR %0t: boundary with no frame height sent", $time);
            errors++;
          end else begin
            core_rows = heights.pop_front();
          end
          core_row = 0;
        end else begin
          core_row++;
        end
        core_row_zero = core_row == 0;
        repeat ($urandom_range(5, 1)) @(negedge clock);
        core_at_start = core_row == 0;
      end else begin
        core_at_start = 1'b0;
      end
      queue_pop = 1'b1;
    end
  end

  // compare every popped header with the one pushed
  always @(posedge clock) begin
    if (reset_n && queue_pop) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: popped %s with nothing expected", $time, describe(queue_header));
        errors++;
      end else begin
        if (queue_header !== expected[0]) begin
          if (errors < 10) begin
            $display("ERROR %0t: popped %s, expected %s", $time, describe(queue_header), describe(expected[0]));
          end
          errors++;
        end
        void'(expected.pop_front());
      end
      popped++;
    end
  end

  // Offer one tile, as the assembler does at its decision. The waiting state
  // of a cut ends with the decision, one cycle before the tile's header push
  // can happen.
  task automatic offer(input position_t tile, output logic tile_lost);
    logic empty_tile;

    tile_lost = 1'b0;
    @(negedge clock);
    empty_tile    = !tail_free;
    room_empty    = empty_tile;
    room_position = tile;
    #0.1;
    if (!header_room) begin
      if (lost < 10) begin
        $display("ERROR %0t: no room for (%0d, %0d) of a frame of %0d rows", $time, tile.column, tile.row, frame_rows);
      end
      lost++;
      part_lost++;
      tile_lost = 1'b1;
      return;
    end
    allocate = !empty_tile;
    @(negedge clock);
    allocate   = 1'b0;
    tail_close = 1'b0;
    repeat ($urandom_range(8, 2)) @(negedge clock);
    header_in.position = tile;
    header_in.empty    = empty_tile;
    header_push        = 1'b1;
    expected.push_back(header_in);
    pushed++;
    if (empty_tile && last_empty && tile.frame_start) frame_runs++;
    else if (empty_tile && last_empty && tile.row_start) row_runs++;
    last_empty = empty_tile;
    @(negedge clock);
    header_push = 1'b0;
  endtask

  // Cut the frame. The assembler waits from here, and the rest of the frame
  // is discarded up to the next frame start, which has the cut frame's height
  // because the core takes no shadow at a cut.
  task automatic cut_frame();
    cuts++;
    part_cuts++;
    @(negedge clock);
    tail_close = 1'b1;
    repeat ($urandom_range(20, 1)) @(negedge clock);
    position = frame_start_after(position);
  endtask

  // send the tile at the source position and move on in raster order
  task automatic send_tile();
    logic tile_lost;

    offer(position, tile_lost);
    part_tiles++;
    if (tile_lost) begin
      cut_frame();
      if (lost >= 1000) begin
        // stop here, because a held core with a full ring loses every frame start
        $display("ERROR: %0d tiles found the ring full, stimulus stopped in %s", lost, part);
        $display("BENCH FAIL");
        $finish;
      end
      return;
    end
    position = next_position(position, frame_rows);
    if (position.frame_start) begin
      frames++;
      part_frames++;
      frame_rows = next_rows;
      next_rows  = pick_height();
      heights.push_back(next_rows);
    end
  endtask

  task automatic send_frames(input int count);
    repeat (count) begin
      send_tile();
      while (!position.frame_start) send_tile();
    end
  endtask

  // let the core work off the queue with no tile arriving
  task automatic drain();
    stalled = 1'b0;
    repeat (1000000) begin
      @(negedge clock);
      if (expected.size() == 0 && !queue_valid) break;
    end
    if (expected.size() != 0 || queue_valid) begin
      $display("ERROR %0t: %0d headers expected after the drain, queue valid %b", $time, expected.size(), queue_valid);
      errors++;
    end
  endtask

  // release the core while a frame arrives, then drain the rest
  task automatic release_core();
    stalled = 1'b0;
    send_frames(1);
    drain();
  endtask

  task automatic begin_part(input string name);
    part         = name;
    part_tiles   = 0;
    part_frames  = 0;
    part_cuts    = 0;
    part_lost    = 0;
    $display("tile_queue_tb: %s", part);
  endtask

  task automatic end_part();
    $display("tile_queue_tb: %0d tiles, %0d frame boundaries, %0d cuts, %0d lost",
             part_tiles, part_frames, part_cuts, part_lost);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 30000;
    void'($urandom(seed));
    header_push    = 1'b0;
    allocate       = 1'b0;
    room_empty     = 1'b0;
    room_position  = '0;
    header_in      = '0;
    tail_close     = 1'b1;
    stalled        = 1'b0;
    last_empty     = 1'b0;
    random_heights = 1'b1;

    // load the first two frame heights, as software does before the enable
    frame_rows = 2;
    next_rows  = frame_rows;
    next_rows  = pick_height();
    heights.push_back(frame_rows);
    heights.push_back(next_rows);
    position = '{parity: 1'b0, row: 10'd0, column: 8'd0, row_start: 1'b1, frame_start: 1'b1};
    repeat (4) @(negedge clock);
    reset_n = 1'b1;

    // send frames of random height, with stalls of the core and cuts
    begin_part("random heights, stalls and cuts");
    for (int tile = 0; tile < tiles; tile++) begin
      if ($urandom_range(999) == 0) begin
        stalled = !stalled;
      end
      send_tile();
      if (!position.frame_start && $urandom_range(2999) == 0) begin
        cut_frame();
      end
    end
    end_part();

    // hold the core over frames whose height changes at almost every boundary
    begin_part("held core over frames of changing height");
    random_heights = 1'b0;
    stalled        = 1'b0;
    while (!position.frame_start) send_tile();
    foreach (changing_rows[frame]) planned.push_back(changing_rows[frame]);
    stalled = 1'b1;
    while (planned.size() != 0) send_frames(1);
    release_core();
    end_part();

    // hold the core over twenty frames of one block row
    begin_part("held core over twenty frames of one block row");
    planned.push_back(1);
    while (frame_rows != 1 || next_rows != 1) send_frames(1);
    stalled = 1'b1;
    send_frames(20);
    release_core();
    end_part();

    // Cut frames while the core is held, one after a whole block row so that
    // its frame start could continue the run, and one in the middle of a row.
    begin_part("held core over cut frames");
    planned.push_back(3);
    while (frame_rows != 3) send_frames(1);
    stalled = 1'b1;
    repeat (TILE_COLUMNS) send_tile();
    cut_frame();
    repeat (TILE_COLUMNS + 100) send_tile();
    cut_frame();
    planned.push_back(2);
    planned.push_back(1);
    send_frames(4);
    release_core();
    end_part();

    // check that nothing is left and nothing was lost
    if (lost != 0) begin
      $display("ERROR: %0d tiles found the ring full", lost);
      errors++;
    end
    $display("tile_queue_tb: seed %0d, %0d headers pushed, %0d popped, %0d frames, %0d cut", seed, pushed, popped,
             frames, cuts);
    $display("tile_queue_tb: dropped tiles followed by a dropped row start %0d times, by a dropped frame start %0d times",
             row_runs, frame_runs);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
