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
  int      row_runs;
  int      frame_runs;
  logic    last_empty;
  int      seed;
  int      tiles;

  // source state
  int        directed_rows[4] = '{2, 2, 1, 3};
  position_t position;
  int        frame_rows;
  logic      stalled;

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

  // pop the head when the core is not stalled
  always @(negedge clock) begin
    queue_pop <= 1'b0;
    if (reset_n && queue_valid && !stalled && $urandom_range(3) == 0) begin
      queue_pop <= 1'b1;
    end
  end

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

  // offer one tile, as the assembler does at its decision
  task automatic offer(input position_t tile);
    logic empty_tile;

    @(negedge clock);
    empty_tile    = !tail_free;
    room_empty    = empty_tile;
    room_position = tile;
    #0.1;
    if (!header_room) begin
      lost++;
      return;
    end
    allocate = !empty_tile;
    @(negedge clock);
    allocate    = 1'b0;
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

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 30000;
    void'($urandom(seed));
    header_push   = 1'b0;
    allocate      = 1'b0;
    room_empty    = 1'b0;
    room_position = '0;
    header_in     = '0;
    stalled       = 1'b0;
    last_empty    = 1'b0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;

    // send frames of random height, with stalls of the core and cuts
    frame_rows = 2;
    position   = '{parity: 1'b0, row: 10'd0, column: 8'd0, row_start: 1'b1, frame_start: 1'b1};
    for (int tile = 0; tile < tiles; tile++) begin
      if ($urandom_range(999) == 0) begin
        stalled = !stalled;
      end
      offer(position);
      if (position.frame_start && $urandom_range(7) == 0) begin
        frame_rows = $urandom_range(3, 1);
      end
      if (!position.frame_start && $urandom_range(2999) == 0) begin
        // cut the frame: the rest is discarded up to the next frame start
        cuts++;
        position = frame_start_after(position);
      end else begin
        position = next_position(position, frame_rows);
      end
    end

    // hold the core over whole frames of 2, 2, 1 and 3 block rows, so that one run crosses frame
    // boundaries after row 1 and then a frame of another height starts an entry of its own
    while (!position.frame_start) begin
      offer(position);
      position = next_position(position, frame_rows);
    end
    stalled = 1'b1;
    foreach (directed_rows[frame]) begin
      frame_rows = directed_rows[frame];
      repeat (frame_rows * TILE_COLUMNS) begin
        offer(position);
        position = next_position(position, frame_rows);
      end
    end

    // hold the core over twenty frames of one block row, which one run must take without filling the ring
    frame_rows = 1;
    stalled    = 1'b0;
    while (!position.frame_start) begin
      offer(position);
      position = next_position(position, frame_rows);
    end
    stalled = 1'b1;
    repeat (20 * TILE_COLUMNS) begin
      offer(position);
      position = next_position(position, frame_rows);
    end

    // drain
    stalled = 1'b0;
    repeat (1000000) begin
      @(negedge clock);
      if (expected.size() == 0 && !queue_valid) break;
    end
    if (expected.size() != 0 || queue_valid) begin
      $display("ERROR: %0d headers expected after the drain, queue valid %b", expected.size(), queue_valid);
      errors++;
    end
    if (lost != 0) begin
      $display("ERROR: %0d tiles found the ring full", lost);
      errors++;
    end
    $display("tile_queue_tb: seed %0d, %0d headers pushed, %0d popped, %0d frames cut", seed, pushed, popped, cuts);
    $display("tile_queue_tb: dropped tiles followed by a dropped row start %0d times, by a dropped frame start %0d times",
             row_runs, frame_runs);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
