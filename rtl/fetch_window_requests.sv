// Search window burst requests

module fetch_window_requests (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        start,
  input  logic [9:0]  row,
  input  logic [9:0]  frame_rows,
  input  logic [31:5] reference_base,
  input  logic [6:0]  writable_group,
  input  logic        look_ahead,

  output logic        request_valid,
  output logic [26:0] request_address,
  output logic [5:0]  request_beats,
  output logic [4:0]  request_line,
  output logic        request_top,
  output logic        request_bottom,
  output logic [6:0]  request_group,
  output logic        request_component,
  input  logic        request_accept
);

  localparam logic [6:0] GROUPS = 7'd80;

  typedef enum logic [2:0] {
    IDLE,
    GEOMETRY,
    ADDRESS,
    CARRY,
    ORDER,
    GROUP_WAIT,
    FIRST_RUN,
    SECOND_RUN
  } state_t;

  state_t      state;
  logic [9:0]  row_number;
  logic [9:0]  rows;
  logic [12:0] first_frame_line;
  logic [4:0]  window_top;
  logic [4:0]  window_bottom;
  logic [5:0]  run_beats;
  logic [26:0] luma_address;
  logic        address_carry;
  logic [26:0] next_luma_address;
  logic [26:0] chroma_address;
  logic        chroma_first;
  logic        run_component;
  logic        upper_taken;
  logic [6:0]  group;
  logic [26:0] piece_address;
  logic [5:0]  piece_remaining;
  logic [4:0]  piece_line;
  logic        piece_top;
  logic        stage;
  logic        next_run;

  // size the frame and strip in beats
  logic [12:0] frame_height;
  logic [13:0] strip_beats;
  logic [12:0] scaled_row;
  logic [9:0]  rows_left;

  assign frame_height = {rows, 3'b000};
  assign strip_beats = {rows, 4'b0000};
  assign scaled_row = {row_number, 3'b000};
  assign rows_left = rows - row_number;

  // cut the piece at the next 4 KB boundary
  logic [7:0] boundary_room;
  logic       split;
  logic [5:0] upper_beats;
  logic       upper_first;
  logic       in_run;

  assign boundary_room = 8'd128 - {1'b0, piece_address[6:0]};
  assign split = {2'b00, piece_remaining} > boundary_room;
  assign upper_beats = piece_remaining - boundary_room[5:0];
  assign upper_first = split && upper_beats > boundary_room[5:0];

  assign in_run = state == FIRST_RUN || state == SECOND_RUN;
  assign stage = in_run && !request_valid && piece_remaining != 6'd0;
  assign next_run = in_run && !request_valid && piece_remaining == 6'd0;

  // find the runs of the next group that cross a 4 KB boundary
  logic [6:0] chroma_offset;
  logic       luma_crosses;
  logic       chroma_crosses;

  assign chroma_offset = luma_address[6:0] + frame_height[6:0];
  assign luma_crosses = {1'b0, luma_address[6:0]} + {2'b00, run_beats} > 8'd128;
  assign chroma_crosses = {1'b0, chroma_offset} + {2'b00, run_beats} > 8'd128;

  // Once a tile of the row has started, the group after the writable one is requested early, so
  // that the read latency passes while the window still reads that ring place. The refill buffer
  // and the read channel hold its beats back until the place is free.

  // sequence the row
  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      state <= IDLE;
      request_valid <= 1'b0;
    end else begin
      if (request_accept) begin
        request_valid <= 1'b0;
      end
      if (stage) begin
        request_valid <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= GEOMETRY;
          end
        end
        GEOMETRY: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          state <= CARRY;
        end
        CARRY: begin
          state <= ORDER;
        end
        ORDER: begin
          state <= GROUP_WAIT;
        end
        GROUP_WAIT: begin
          if (group == GROUPS) begin
            state <= IDLE;
          end else if ({1'b0, group} <= {1'b0, writable_group} + {7'd0, look_ahead}) begin
            state <= FIRST_RUN;
          end
        end
        FIRST_RUN: begin
          if (next_run) begin
            state <= SECOND_RUN;
          end
        end
        SECOND_RUN: begin
          if (next_run) begin
            state <= ORDER;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // find the run of window lines inside the frame
  always_ff @(posedge clock) begin
    if (start) begin
      row_number <= row;
      rows <= frame_rows;
    end

    if (state == GEOMETRY) begin
      first_frame_line <= (row_number >= 10'd2) ? scaled_row - 13'd12 : 13'd0;
      if (row_number == 10'd0) begin
        window_top <= 5'd12;
      end else if (row_number == 10'd1) begin
        window_top <= 5'd4;
      end else begin
        window_top <= 5'd0;
      end
      if (rows_left == 10'd1) begin
        window_bottom <= 5'd19;
      end else if (rows_left == 10'd2) begin
        window_bottom <= 5'd27;
      end else begin
        window_bottom <= 5'd31;
      end
    end

    // add the base in two steps to keep the carry chain short
    if (state == ADDRESS) begin
      {address_carry, luma_address[12:0]} <= {1'b0, reference_base[17:5]} + {1'b0, first_frame_line};
      run_beats <= 6'(window_bottom) - 6'(window_top) + 6'd1;
      group <= '0;
    end
    if (state == CARRY) begin
      luma_address[26:13] <= reference_base[31:18] + 14'(address_carry);
    end

    // Issue the run that stays in one page first and the shorter piece of a split run last. The
    // last burst of a group can wait for an entry until the beats of the writable group and a
    // vector burst behind them have drained, and only a short last burst still arrives in time.
    if (state == ORDER) begin
      chroma_address <= luma_address + 27'(frame_height);
      next_luma_address <= luma_address + 27'(strip_beats);
      chroma_first <= luma_crosses && !chroma_crosses;
    end

    // start the first run of a group
    if (state == GROUP_WAIT) begin
      piece_address <= chroma_first ? chroma_address : luma_address;
      run_component <= chroma_first;
      piece_remaining <= run_beats;
      piece_line <= window_top;
      piece_top <= window_top != 5'd0;
      upper_taken <= 1'b0;
    end

    // take the piece above the boundary first when it is the longer one
    if (stage && upper_first) begin
      request_address <= {piece_address[26:7] + 20'd1, 7'd0};
      request_beats <= upper_beats;
      request_line <= piece_line + boundary_room[4:0];
      request_top <= 1'b0;
      request_bottom <= window_bottom != 5'd31;
      request_group <= group;
      request_component <= run_component;
      piece_remaining <= boundary_room[5:0];
      upper_taken <= 1'b1;
    end

    // take one piece of the run from its start
    if (stage && !upper_first) begin
      request_address <= piece_address;
      request_beats <= split ? boundary_room[5:0] : piece_remaining;
      request_line <= piece_line;
      request_top <= piece_top;
      request_bottom <= window_bottom != 5'd31 && !split && !upper_taken;
      request_group <= group;
      request_component <= run_component;
      piece_address <= {piece_address[26:7] + 20'd1, 7'd0};
      piece_remaining <= split ? upper_beats : 6'd0;
      piece_line <= piece_line + boundary_room[4:0];
      piece_top <= 1'b0;
    end

    // follow one component with the other, then move to the next strip
    if (next_run && state == FIRST_RUN) begin
      piece_address <= run_component ? luma_address : chroma_address;
      run_component <= !run_component;
      piece_remaining <= run_beats;
      piece_line <= window_top;
      piece_top <= window_top != 5'd0;
      upper_taken <= 1'b0;
    end
    if (next_run && state == SECOND_RUN) begin
      group <= group + 7'd1;
      luma_address <= next_luma_address;
    end
  end

endmodule
