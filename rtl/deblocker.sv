// Deblocker

module deblocker
  import mctnr_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,
  // the bundle holds every unit's parameters, this unit reads the deblock fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  parameters_t          parameters,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 frame_boundary,
  input  logic                 in_valid,
  input  result_t              in_result,
  input  logic [TILE_BITS-1:0] in_pixels,
  output logic                 in_ready,
  output logic                 out_valid,
  output result_t              out_result,
  output logic [TILE_BITS-1:0] out_pixels,
  input  logic                 out_ready,
  output logic [2:0]           phase_h,
  output logic [2:0]           phase_v
);

  typedef logic [7:0][7:0][SAMPLE_BITS-1:0]  plane_t;
  typedef logic [3:0][7:0][SAMPLE_BITS-1:0]  above_t;
  typedef logic [11:0][SAMPLE_BITS-1:0]      word_t;

  // A tile takes LAST_STEP + 1 cycles. Steps 2 to 17 read the lines above,
  // luma line 8r-1 first because the detector needs it with row 0. The filter
  // takes rows from step 4 and columns from step 13, and steps 25 to 56 read
  // and write back the bottom lines, chroma first.
  localparam int VERTICAL_FIRST = 4;
  localparam int CHROMA_FIRST = 13;
  localparam int LUMA_FIRST = 21;
  localparam int EARLY_FIRST = 2;
  localparam int EARLY_LAST = 17;
  localparam int WRITE_FIRST = 25;
  localparam int LAST_STEP = 56;

  localparam logic [1:0] KIND_VERTICAL = 2'd0;
  localparam logic [1:0] KIND_CHROMA = 2'd1;
  localparam logic [1:0] KIND_LUMA = 2'd2;

  // tile in hand, also the output register
  logic                          busy;
  logic [5:0]                    step;
  logic                          out_full;
  plane_t                        tile_luma;
  plane_t                        tile_chroma;
  result_t                       tile_result;
  logic [7:0]                    tile_column;
  logic [4:0]                    tile_bank_select;
  logic [4:0]                    tile_word;
  logic [1:0]                    tile_class;
  logic                          tile_left_use;
  logic                          tile_above_use;
  logic                          tile_last;

  // frame parameters, taken with the first tile of a frame
  logic                          frame_enable;
  logic [SAMPLE_BITS-1:0]        frame_beta;
  logic [SAMPLE_BITS-1:0]        frame_gamma;
  logic [9:0]                    frame_last_row;

  // emitted neighbours
  logic [7:0][3:0][SAMPLE_BITS-1:0] left_luma;
  logic                          left_valid;
  logic [TILE_COLUMNS-1:0]       line_valid;
  above_t                        above_luma;
  above_t                        above_chroma;

  // frame boundary
  logic                          boundary_pending;
  logic                          boundary_seen;
  logic                          detector_update;
  logic                          detector_busy;
  logic                          detector_restart;

  // line bank port
  logic [4:0]                    bank_enable;
  logic                          bank_write;
  logic [7:0]                    bank_address;
  logic [127:0]                  bank_write_data;
  word_t                         write_word;
  logic [4:0][127:0]             bank_read_data;
  logic                          port_early;
  logic                          port_merge;
  logic                          port_chroma;
  logic [1:0]                    port_line;
  logic                          port_word;
  logic                          data_early;
  logic                          data_merge;
  logic                          data_chroma;
  logic [1:0]                    data_line;
  logic                          data_word;
  logic [5:0]                    next_step;
  logic [5:0]                    early_index;
  logic [4:0]                    write_index;
  logic                          next_go;
  logic                          next_early;
  logic                          next_merge;
  logic                          next_write;
  logic                          next_chroma;
  logic [1:0]                    next_line;
  logic                          next_word;
  word_t                         read_word;
  word_t                         merged_word;
  logic [7:0][SAMPLE_BITS-1:0]   bottom_line;
  logic [7:0][SAMPLE_BITS-1:0]   extracted;
  logic [7:0]                    extract_take;

  // edge filter unit
  logic                          select_vertical;
  logic                          select_chroma;
  logic                          select_luma;
  logic [2:0]                    select_index;
  logic [11:0][SAMPLE_BITS-1:0]  selected_line;
  logic [11:0][SAMPLE_BITS-1:0]  unit_line;
  logic [2:0]                    unit_phase;
  logic                          unit_allow;
  logic [3:0]                    tag_valid;
  logic [3:0][1:0]               tag_kind;
  logic [3:0][2:0]               tag_index;
  logic [7:0][SAMPLE_BITS-1:0]   edge_result;
  logic [7:0]                    edge_modified;

  // arriving tile
  logic                          accept;
  logic                          accept_tile;
  logic                          output_taken;
  logic [7:0]                    in_column;
  logic                          in_last;
  logic [6:0]                    in_triple;
  logic [1:0]                    in_class;

  assign output_taken = out_full && out_ready;
  assign in_ready = !busy && !boundary_pending && !detector_busy && (!out_full || out_ready || (in_valid && in_result.header.empty));
  assign accept = in_valid && in_ready;
  assign accept_tile = accept && !in_result.header.empty;
  assign in_column = in_result.header.position.column;
  assign in_last = in_column == 8'(TILE_COLUMNS - 1) && in_result.header.position.row == frame_last_row;

  // Three tiles fill two words of a line bank, so the column gives the word
  // and the sample offset in it (0, 8 or 4 for column mod 3 = 0, 1 or 2).
  assign in_triple = 7'(in_column / 8'd3);
  assign in_class = 2'(in_column % 8'd3);

  assign out_valid = out_full;
  assign out_result = tile_result;
  assign out_pixels = {tile_chroma, tile_luma};

  // take tiles and track neighbours
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= '0;
      out_full <= 1'b0;
      left_valid <= 1'b0;
      line_valid <= '0;
      boundary_pending <= 1'b0;
      boundary_seen <= 1'b0;
      frame_enable <= 1'b0;
      frame_last_row <= '1;
    end else begin
      if (busy) begin
        step <= step + 6'd1;
      end
      if (output_taken) begin
        out_full <= 1'b0;
      end
      if (busy && step == 6'(LAST_STEP)) begin
        busy <= 1'b0;
        out_full <= 1'b1;
        left_valid <= 1'b1;
        line_valid[tile_column] <= 1'b1;
        boundary_pending <= tile_last;
      end
      if (detector_update) begin
        boundary_pending <= 1'b0;
        boundary_seen <= 1'b0;
      end
      if (frame_boundary) begin
        boundary_seen <= 1'b1;
      end
      if (accept && in_result.header.position.frame_start) begin
        frame_enable <= parameters.deblock_enable;
        frame_last_row <= parameters.frame_rows - 10'd1;
      end
      if (accept && in_result.header.empty) begin
        left_valid <= 1'b0;
        line_valid[in_column] <= 1'b0;
        boundary_pending <= in_last;
      end
      if (accept_tile) begin
        busy <= 1'b1;
        step <= 6'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept && in_result.header.position.frame_start) begin
      frame_beta <= parameters.beta;
      frame_gamma <= parameters.gamma;
    end
  end

  // gate the tile header and the left columns
  logic header_clock;
  logic left_clock;

  clock_gate u_gate_header (
    .clock       (clock),
    .enable      (accept_tile),
    .test_enable (scan_enable),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    tile_result <= in_result;
    tile_column <= in_column;
    tile_bank_select <= 5'(5'b1 << in_triple[6:4]);
    tile_word <= {in_triple[3:0], in_class == 2'd2};
    tile_class <= in_class;
    tile_left_use <= left_valid && in_column != 8'd0;
    tile_above_use <= line_valid[in_column] && in_result.header.position.row != 10'd0;
    tile_last <= in_last;
  end

  clock_gate u_gate_left (
    .clock       (clock),
    .enable      (busy && step == 6'(LAST_STEP)),
    .test_enable (scan_enable),
    .gated_clock (left_clock)
  );

  always_ff @(posedge left_clock) begin
    for (int y = 0; y < 8; y++) begin
      left_luma[y] <= tile_luma[y][7:4];
    end
  end

  // Filtering from the blended tile is done in place: rows for the vertical
  // edge, then chroma and luma columns for the horizontal edge. The gate
  // opens for a new tile and for every filter result, and the samples that a
  // result leaves alone keep their select.
  logic   tile_clock;
  plane_t filtered_luma;
  plane_t filtered_chroma;

  always_comb begin
    filtered_luma = tile_luma;
    filtered_chroma = tile_chroma;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        if (tag_kind[3] == KIND_VERTICAL && tag_index[3] == 3'(y) && edge_modified[x]) begin
          filtered_luma[y][x] = edge_result[x];
        end
        if (tag_kind[3] == KIND_LUMA && tag_index[3] == 3'(x) && edge_modified[y]) begin
          filtered_luma[y][x] = edge_result[y];
        end
        if (tag_kind[3] == KIND_CHROMA && tag_index[3] == 3'(x) && edge_modified[y]) begin
          filtered_chroma[y][x] = edge_result[y];
        end
      end
    end
  end

  clock_gate u_gate_tile (
    .clock       (clock),
    .enable      (accept_tile || tag_valid[3]),
    .test_enable (scan_enable),
    .gated_clock (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_luma <= accept_tile ? in_pixels[TILE_BITS/2-1:0] : filtered_luma;
    tile_chroma <= accept_tile ? in_pixels[TILE_BITS-1:TILE_BITS/2] : filtered_chroma;
  end

  // choose the line for the filter
  assign select_vertical = busy && step >= 6'(VERTICAL_FIRST) && step < 6'(VERTICAL_FIRST + 8);
  assign select_chroma = busy && step >= 6'(CHROMA_FIRST) && step < 6'(CHROMA_FIRST + 8);
  assign select_luma = busy && step >= 6'(LUMA_FIRST) && step < 6'(LUMA_FIRST + 8);

  always_comb begin
    if (select_vertical) begin
      select_index = 3'(step - 6'(VERTICAL_FIRST));
      selected_line = {tile_luma[select_index], left_luma[select_index]};
    end else if (select_chroma) begin
      select_index = 3'(step - 6'(CHROMA_FIRST));
      for (int y = 0; y < 8; y++) begin
        selected_line[4 + y] = tile_chroma[y][select_index];
      end
      for (int l = 0; l < 4; l++) begin
        selected_line[l] = above_chroma[l][select_index];
      end
    end else begin
      select_index = 3'(step - 6'(LUMA_FIRST));
      for (int y = 0; y < 8; y++) begin
        selected_line[4 + y] = tile_luma[y][select_index];
      end
      for (int l = 0; l < 4; l++) begin
        selected_line[l] = above_luma[l][select_index];
      end
    end
  end

  // register the filter input and its tag
  always_ff @(posedge clock) begin
    unit_line <= selected_line;
    unit_phase <= select_vertical ? phase_h : phase_v;
    if (select_vertical) begin
      unit_allow <= frame_enable && (phase_h[2] || tile_left_use);
    end else begin
      unit_allow <= frame_enable && (phase_v[2] || tile_above_use);
    end
    tag_kind[0] <= select_vertical ? KIND_VERTICAL : (select_chroma ? KIND_CHROMA : KIND_LUMA);
    tag_index[0] <= select_index;
    tag_kind[3:1] <= tag_kind[2:0];
    tag_index[3:1] <= tag_index[2:0];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], select_vertical || select_chroma || select_luma};
    end
  end

  edge_filter u_edge_filter (
    .clock    (clock),
    .beta     (frame_beta),
    .gamma    (frame_gamma),
    .phase    (unit_phase),
    .allow    (unit_allow),
    .line     (unit_line),
    .result   (edge_result),
    .modified (edge_modified)
  );

  // The frame boundary comes before the frame's last tile reaches this unit,
  // so the phases change once that tile is done and the boundary was seen.
  // A frame start without history follows a reset or an enable, where the
  // phases return to 0.
  assign detector_restart = accept && in_result.header.position.frame_start && !in_result.history_valid;
  assign detector_update = boundary_pending && boundary_seen && !detector_busy;

  // sum the grid steps of the blended rows as they pass the filter

  grid_detector u_detector (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .row_valid   (tag_valid[0] && tag_kind[0] == KIND_VERTICAL),
    .row_index   (tag_index[0]),
    .row         (unit_line[11:4]),
    .left_use    (tile_left_use),
    .above_row   (above_luma[3]),
    .above_use   (tile_above_use),
    .restart     (detector_restart),
    .update      (detector_update),
    .busy        (detector_busy),
    .phase_h     (phase_h),
    .phase_v     (phase_v)
  );

  // sequence the line bank port one step ahead
  assign next_step = step + 6'd1;
  assign early_index = next_step - 6'(EARLY_FIRST);
  assign write_index = 5'(next_step - 6'(WRITE_FIRST));

  always_comb begin
    next_early = 1'b0;
    next_merge = 1'b0;
    next_write = 1'b0;
    next_chroma = 1'b0;
    next_line = 2'd3;
    next_word = early_index[0];
    if (busy && next_step >= 6'(EARLY_FIRST) && next_step <= 6'(EARLY_LAST)) begin
      next_early = 1'b1;
      if (early_index >= 6'd10) begin
        next_line = 2'((early_index - 6'd10) >> 1);
      end else if (early_index >= 6'd2) begin
        next_chroma = 1'b1;
        next_line = 2'((early_index - 6'd2) >> 1);
      end
    end else if (busy && next_step >= 6'(WRITE_FIRST) && next_step <= 6'(LAST_STEP)) begin
      next_chroma = !write_index[4];
      next_line = write_index[3:2];
      next_write = write_index[1];
      next_merge = !write_index[1];
      next_word = write_index[0];
    end
    next_go = (next_early || next_merge || next_write) && (!next_word || tile_class == 2'd1);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      port_early <= 1'b0;
      port_merge <= 1'b0;
      data_early <= 1'b0;
      data_merge <= 1'b0;
    end else begin
      bank_enable <= next_go ? tile_bank_select : 5'b0;
      bank_write <= next_go && next_write;
      port_early <= next_go && next_early;
      port_merge <= next_go && next_merge;
      data_early <= port_early;
      data_merge <= port_merge;
    end
  end

  always_ff @(posedge clock) begin
    bank_address <= {next_line, next_chroma, tile_word + 5'(next_word)};
    port_chroma <= next_chroma;
    port_line <= next_line;
    port_word <= next_word;
    data_chroma <= port_chroma;
    data_line <= port_line;
    data_word <= port_word;
  end

  ram_line u_line_bank_0 (
    .clock        (clock),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  ram_line u_line_bank_1 (
    .clock        (clock),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  ram_line u_line_bank_2 (
    .clock        (clock),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  ram_line u_line_bank_3 (
    .clock        (clock),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  ram_line u_line_bank_4 (
    .clock        (clock),
    .chip_enable  (bank_enable[4]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[4])
  );

  // split the word read back into the tile's own samples and its neighbours'
  always_comb begin
    read_word = '0;
    for (int m = 0; m < 5; m++) begin
      read_word |= tile_bank_select[m] ? bank_read_data[m][119:0] : '0;
    end
  end

  assign bank_write_data = {8'd0, write_word};
  assign bottom_line = data_chroma ? tile_chroma[4 + data_line] : tile_luma[4 + data_line];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (tile_class)
        2'd0: begin
          extract_take[i] = !data_word;
          extracted[i] = read_word[i];
        end
        2'd1: begin
          extract_take[i] = data_word ? i >= 4 : i < 4;
          extracted[i] = read_word[(i + 8) % 12];
        end
        default: begin
          extract_take[i] = !data_word;
          extracted[i] = read_word[i + 4];
        end
      endcase
    end
    for (int q = 0; q < 12; q++) begin
      case (tile_class)
        2'd0: begin
          merged_word[q] = (!data_word && q < 8) ? bottom_line[q % 8] : read_word[q];
        end
        2'd1: begin
          if (data_word) begin
            merged_word[q] = (q < 4) ? bottom_line[(q + 4) % 8] : read_word[q];
          end else begin
            merged_word[q] = (q >= 8) ? bottom_line[q % 8] : read_word[q];
          end
        end
        default: begin
          merged_word[q] = (!data_word && q >= 4) ? bottom_line[(q + 4) % 8] : read_word[q];
        end
      endcase
    end
  end

  logic merge_clock;

  clock_gate u_gate_merge (
    .clock       (clock),
    .enable      (data_merge),
    .test_enable (scan_enable),
    .gated_clock (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    write_word <= merged_word;
  end

  always_ff @(posedge clock) begin
    if (data_early) begin
      for (int i = 0; i < 8; i++) begin
        if (extract_take[i] && data_chroma) begin
          above_chroma[data_line][i] <= extracted[i];
        end
        if (extract_take[i] && !data_chroma) begin
          above_luma[data_line][i] <= extracted[i];
        end
      end
    end
  end

  // no tile is taken while the port still works on the last one
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !accept_tile || (bank_enable == '0 && !data_early && !data_merge));

  // the filter pipeline is empty when a tile completes
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !busy || step != 6'(LAST_STEP) || tag_valid == '0);

endmodule
