// Input tile queue

module tile_queue
  import mctnr_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic [3:0]           write_enable,
  input  logic [3:0][1:0]      write_slot,
  input  logic [3:0][4:0]      write_word,
  input  logic [3:0][9:0]      write_data,

  output logic [1:0]           tail_slot,
  output logic                 tail_free,
  input  logic                 allocate,

  output logic                 header_room,
  input  logic                 header_push,
  input  header_t              header_in,

  output logic                 queue_valid,
  output header_t              queue_header,
  output logic [TILE_BITS-1:0] queue_pixels,
  input  logic                 queue_pop
);

  // Sixteen headers hold the backlog of a block row that arrives without its
  // gap (about 11 tiles behind the window load), so its tiles pass as empty
  // tiles and none is lost.
  localparam int HEADERS      = 16;
  localparam int POINTER_BITS = 4;

  // pixel slots
  logic [2:0][TILE_BITS-1:0] slots;

  // Word k of lane N is sample 16N+k for k < 16 and sample 64+16N+k-16 for
  // k >= 16, so each lane owns one run of 16 luma and one of 16 chroma samples.
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < LANE_WORDS; word++) begin
          if (write_enable[lane] && write_slot[lane] == 2'(slot) && write_word[lane] == 5'(word)) begin
            slots[slot][SAMPLE_BITS * ((word / 16) * 64 + 16 * lane + word % 16) +: SAMPLE_BITS] <= write_data[lane];
          end
        end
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

  // header ring
  header_t [HEADERS-1:0]   headers;
  logic [POINTER_BITS-1:0] header_read;
  logic [POINTER_BITS-1:0] header_write;
  logic [POINTER_BITS:0]   header_count;

  assign header_room  = header_count != (POINTER_BITS + 1)'(HEADERS);
  assign queue_valid  = header_count != '0;
  assign queue_header = headers[header_read];

  always_ff @(posedge clock) begin
    if (header_push) begin
      headers[header_write] <= header_in;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_read  <= '0;
      header_write <= '0;
      header_count <= '0;
    end else begin
      if (header_push) begin
        header_write <= header_write + 1'b1;
      end
      if (queue_pop) begin
        header_read <= header_read + 1'b1;
      end
      if (header_push && !queue_pop) begin
        header_count <= header_count + 1'b1;
      end else if (queue_pop && !header_push) begin
        header_count <= header_count - 1'b1;
      end
    end
  end

  // check the handshakes
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !queue_pop || queue_valid);
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !allocate || tail_free);
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !header_push || header_room);

endmodule
