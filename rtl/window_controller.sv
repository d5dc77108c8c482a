// Search window controller

module window_controller
  import mctnr_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,

  input  logic                history_valid,
  input  logic                queue_valid,
  input  header_t             queue_header,
  input  logic                queue_pop,
  input  logic                vector_valid,
  output logic                vector_advance,
  input  logic                blend_ready,

  input  logic                row_begin,
  input  logic [9:0]          row_begin_row,
  output logic                row_done,
  output logic [9:0]          row_done_row,
  output logic                row_cut,
  output logic                frame_started,
  output logic                window_idle,

  output logic [6:0]          writable_group,
  input  logic                refill_valid,
  output logic                refill_ready,
  input  logic [4:0]          refill_line,
  input  logic                refill_component,
  input  logic [6:0]          refill_group,
  input  logic [239:0]        refill_samples,

  output logic [6:0]          slot_cycle,
  output logic                tile_reads,
  output logic                tile_history_valid,
  output logic [3:0]          tile_ring_word,
  output logic [3:0]          tile_ring_offset,

  input  logic [4:0]          read_top_line,
  input  logic [3:0]          read_word,
  input  logic [3:0]          read_offset,
  input  logic                read_change,
  input  logic [4:0]          change_top_line,
  input  logic [3:0]          change_word,

  output logic                window_valid,
  output logic                window_history,
  output logic                window_chroma,
  output logic                window_lower,
  output logic                window_second,
  output logic [2:0]          window_candidate,
  output logic [1:0]          window_rotation,
  output logic [3:0]          window_offset,
  output logic [3:0][119:0]   window_words
);

  // The slot counter wraps, so the four lead-in cycles before cycle 0 count 124 to 127.
  localparam logic [6:0] CYCLE_IDLE = 7'd64;
  localparam logic [6:0] CYCLE_LEAD = 7'd124;
  localparam logic [6:0] CYCLE_NEXT_DECISION = 7'd59;
  localparam logic [6:0] CYCLE_HISTORY_LAST = 7'd47;
  localparam logic [6:0] LAST_GROUP_COUNT = 7'd80;

  logic       head_seen;
  logic       head_empty;
  logic       head_frame_start;
  logic       head_last;
  logic [6:0] head_triple;
  logic [1:0] head_phase;
  logic [6:0] head_required;
  logic       head_first;
  logic [6:0] next_triple;
  logic [1:0] next_phase;
  logic [6:0] next_required;

  logic [6:0] tile_triple;
  logic [1:0] tile_phase;
  logic       tile_last;

  logic       row_open;
  logic       row_fresh;
  logic [9:0] open_row;
  logic [5:0] beat_count;
  logic [6:0] complete_groups;

  logic sequencer_free;
  logic head_reads;
  logic window_ready;
  logic cut;
  logic start;

  // locate the queue head in its triple
  assign head_first = queue_header.position.column == 8'd0;

  always_comb begin
    if (head_first) begin
      next_triple = 7'd0;
      next_phase = 2'd0;
    end else if (tile_phase == 2'd2) begin
      next_triple = tile_triple + 7'd1;
      next_phase = 2'd0;
    end else begin
      next_triple = tile_triple;
      next_phase = tile_phase + 2'd1;
    end
  end

  // need groups up to t+3, at most 80
  assign next_required = (next_triple > 7'd76) ? LAST_GROUP_COUNT : next_triple + 7'd4;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_seen <= 1'b0;
    end else begin
      head_seen <= queue_valid && !queue_pop;
    end
  end

  always_ff @(posedge clock) begin
    head_empty <= queue_header.empty;
    head_frame_start <= queue_header.position.frame_start;
    head_last <= queue_header.position.column == 8'(TILE_COLUMNS - 1);
    head_triple <= next_triple;
    head_phase <= next_phase;
    head_required <= next_required;
  end

  // decide the next slot
  assign sequencer_free = (slot_cycle >= CYCLE_NEXT_DECISION) && (slot_cycle <= CYCLE_IDLE);
  assign head_reads = !head_empty && history_valid;
  assign window_ready = complete_groups >= head_required;

  // A frame start tile that meets a row already under way ends the cut frame:
  // the row closes and core control begins row 0 again.
  assign cut = sequencer_free && head_seen && row_open && head_frame_start && !(row_fresh && open_row == 10'd0);
  assign start = sequencer_free && head_seen && row_open && vector_valid && blend_ready
                 && (!head_reads || window_ready) && !cut;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_cycle <= CYCLE_IDLE;
    end else if (start) begin
      slot_cycle <= CYCLE_LEAD;
    end else if (slot_cycle != CYCLE_IDLE) begin
      slot_cycle <= slot_cycle + 7'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      vector_advance <= 1'b0;
      frame_started <= 1'b0;
      tile_reads <= 1'b0;
      tile_history_valid <= 1'b0;
      tile_triple <= 7'd0;
      tile_phase <= 2'd0;
      tile_last <= 1'b0;
    end else begin
      vector_advance <= start;
      frame_started <= start && head_frame_start;
      if (start) begin
        tile_reads <= head_reads;
        tile_history_valid <= history_valid;
        tile_triple <= head_triple;
        tile_phase <= head_phase;
        tile_last <= head_last;
      end
    end
  end

  // place column 8c in the ring, at word 2(t mod 8) + (k == 2)
  always_ff @(posedge clock) begin
    if (start) begin
      tile_ring_word <= {head_triple[2:0], head_phase == 2'd2};
      case (head_phase)
        2'd1:    tile_ring_offset <= 4'd8;
        2'd2:    tile_ring_offset <= 4'd4;
        default: tile_ring_offset <= 4'd0;
      endcase
    end
  end

  // track rows and freed ring places
  logic history_end;

  assign history_end = slot_cycle == CYCLE_HISTORY_LAST;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_open <= 1'b0;
      row_fresh <= 1'b0;
      row_done <= 1'b0;
      row_cut <= 1'b0;
      writable_group <= 7'd4;
    end else begin
      row_done <= history_end && tile_last;
      row_cut <= cut;
      if (row_begin) begin
        row_open <= 1'b1;
        row_fresh <= 1'b1;
        writable_group <= 7'd4;
      end else begin
        if ((history_end && tile_last) || cut) begin
          row_open <= 1'b0;
        end
        if (start) begin
          row_fresh <= 1'b0;
        end
        if (history_end && tile_phase == 2'd2) begin
          writable_group <= writable_group + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (row_begin) begin
      open_row <= row_begin_row;
    end
  end

  assign row_done_row = open_row;

  // the last slot has finished its window reads
  assign window_idle = slot_cycle > CYCLE_HISTORY_LAST && slot_cycle <= CYCLE_IDLE;

  // decode the read schedule a cycle ahead
  // A slot start never lies within two cycles of a read, so the early decode needs no correction.
  logic [6:0] lookahead_cycle;
  logic       read_next;
  logic       next_history;
  logic       next_chroma;
  logic       next_lower;
  logic       next_second;
  logic [2:0] next_candidate;

  assign lookahead_cycle = slot_cycle + 7'd2;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_next <= 1'b0;
    end else begin
      read_next <= tile_reads && (lookahead_cycle[6:5] == 2'b00 || lookahead_cycle[6:3] == 4'b0101);
    end
  end

  always_ff @(posedge clock) begin
    next_history <= lookahead_cycle[6:3] == 4'b0101;
    next_chroma <= lookahead_cycle[6:3] == 4'b0101 && lookahead_cycle[2];
    next_lower <= lookahead_cycle[1];
    next_second <= lookahead_cycle[0];
    next_candidate <= lookahead_cycle[4:2];
  end

  // address bank b, which holds row (b - top) mod 4 of each group
  function automatic logic [7:0] window_address(input logic [1:0] bank, input logic [4:0] top_line,
                                              input logic [3:0] word, input logic lower,
                                              input logic second, input logic chroma);
    logic [2:0] line;
    line = top_line[4:2] + {2'b00, lower} + {2'b00, bank < top_line[1:0]};
    return {line, chroma, word + {3'b000, second}};
  endfunction

  // The last compare can replace the best so far right before the first history read. That read
  // fetches first words, whose tag the aligner ignores, so only the address switches.
  logic            take_change;
  logic [3:0][7:0] read_address_next;

  assign take_change = next_history && read_change;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (take_change) begin
        read_address_next[bank] = window_address(2'(bank), change_top_line, change_word, next_lower,
                                                 next_second, next_chroma);
      end else begin
        read_address_next[bank] = window_address(2'(bank), read_top_line, read_word, next_lower,
                                                 next_second, next_chroma);
      end
    end
  end

  // pipeline the read tag beside the data
  logic            read_enable;
  logic [3:0][7:0] read_address;
  logic            read_history;
  logic            read_chroma_tag;
  logic            read_lower;
  logic            read_second;
  logic [2:0]      read_candidate;
  logic [1:0]      read_rotation;
  logic [3:0]      read_offset_tag;

  logic            macro_valid;
  logic            macro_history;
  logic            macro_chroma;
  logic            macro_lower;
  logic            macro_second;
  logic [2:0]      macro_candidate;
  logic [1:0]      macro_rotation;
  logic [3:0]      macro_offset;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      macro_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      read_enable <= read_next;
      macro_valid <= read_enable;
      window_valid <= macro_valid;
    end
  end

  // round the chroma offset down to even
  always_ff @(posedge clock) begin
    if (read_next) begin
      read_address <= read_address_next;
      read_history <= next_history;
      read_chroma_tag <= next_chroma;
      read_lower <= next_lower;
      read_second <= next_second;
      read_candidate <= next_candidate;
      read_rotation <= read_top_line[1:0];
      read_offset_tag <= {read_offset[3:1], read_offset[0] && !next_chroma};
    end
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      macro_history <= read_history;
      macro_chroma <= read_chroma_tag;
      macro_lower <= read_lower;
      macro_second <= read_second;
      macro_candidate <= read_candidate;
      macro_rotation <= read_rotation;
      macro_offset <= read_offset_tag;
    end
  end

  // write word A at once and hold word B
  logic         hold_valid;
  logic [1:0]   hold_bank;
  logic [7:0]   hold_address;
  logic [119:0] hold_data;
  logic         hold_write;
  logic [1:0]   refill_bank;
  logic [7:0]   refill_address;
  logic         refill_accept;

  assign refill_bank = refill_line[1:0];
  assign refill_address = {refill_line[4:2], refill_component, refill_group[2:0], 1'b0};
  assign hold_write = hold_valid && !read_enable;
  assign refill_ready = !read_enable && !(hold_valid && hold_bank == refill_bank);
  assign refill_accept = refill_valid && refill_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (refill_accept) begin
      hold_valid <= 1'b1;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  // The hold loads whenever its word is not waiting, so the accept drives only the bank enables.
  always_ff @(posedge clock) begin
    if (!hold_valid || !read_enable) begin
      hold_bank <= refill_bank;
      hold_address <= {refill_address[7:1], 1'b1};
      hold_data <= refill_samples[239:120];
    end
  end

  // count beats, 64 to a group, as their second word lands
  always_ff @(posedge clock) begin
    if (!reset_n || row_begin) begin
      beat_count <= 6'd0;
      complete_groups <= 7'd0;
    end else if (hold_write) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'd63) begin
        complete_groups <= complete_groups + 7'd1;
      end
    end
  end

  // drive the bank ports
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_read_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic hold_here;
      hold_here = hold_valid && hold_bank == 2'(bank);
      bank_write[bank] = !read_enable && (hold_here || (refill_accept && refill_bank == 2'(bank)));
      bank_enable[bank] = read_enable || bank_write[bank];
      if (read_enable) begin
        bank_address[bank] = read_address[bank];
      end else if (hold_here) begin
        bank_address[bank] = hold_address;
      end else begin
        bank_address[bank] = refill_address;
      end
      bank_write_data[bank] = {8'h00, hold_here ? hold_data : refill_samples[119:0]};
    end
  end

  ram_window u_bank_0 (
    .clock        (clock),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  ram_window u_bank_1 (
    .clock        (clock),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  ram_window u_bank_2 (
    .clock        (clock),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  ram_window u_bank_3 (
    .clock        (clock),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  // register the read words, whose bits 127:120 are zero
  always_ff @(posedge clock) begin
    if (macro_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        window_words[bank] <= bank_read_data[bank][119:0];
      end
      window_history <= macro_history;
      window_chroma <= macro_chroma;
      window_lower <= macro_lower;
      window_second <= macro_second;
      window_candidate <= macro_candidate;
      window_rotation <= macro_rotation;
      window_offset <= macro_offset;
    end
  end

  // check the read schedule and the refill rule
  logic read_cycle;

  assign read_cycle = tile_reads && (slot_cycle[6:5] == 2'b00 || slot_cycle[6:3] == 4'b0101);

  reads_in_schedule: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    read_enable == read_cycle);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    refill_in_read_cycle: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
      !(bank_enable[bank] && bank_write[bank] && read_cycle));
  end

  // check that beats come only for writable ring places
  refill_writable: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !refill_valid || refill_group <= writable_group);

  // check the tile's row and triple
  tile_in_open_row: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !start || queue_header.position.row == open_row);

  tile_in_triple: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !start || 9'(queue_header.position.column) == 9'(3 * head_triple + 7'(head_phase)));

endmodule
