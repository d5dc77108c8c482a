// Core enable, shadow and row sequencing

module core_control
  import mctnr_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        config_enable,
  input  parameters_t config_parameters,
  output parameters_t parameters,

  output logic        history_valid,
  output logic        running,
  output logic        restart,

  input  logic        row_done,
  input  logic [9:0]  row_done_row,
  input  logic        row_cut,
  input  logic        frame_accepted,
  input  logic        frame_started,
  input  logic        assembler_waiting,
  input  logic        assembler_empty,
  input  logic        window_idle,
  output logic        row_begin,
  output logic [9:0]  row_begin_row,
  output logic        frame_boundary,

  input  logic        overflow_event,
  input  logic        framing_error_event,
  input  logic        alignment_loss_event,
  input  logic        axi_error_event,
  input  logic        drop_count_clear,
  output logic [3:0]  status_events,
  output logic [15:0] frame_count,
  output logic [31:0] drop_count
);

  // Detect the enable edge. The edge register clears in reset, so a release
  // with the enable bit set starts the core like a fresh enable.
  logic enable_seen;
  logic start;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= config_enable;
    end
  end

  assign start = config_enable && !enable_seen;

  // register the row end from the search unit
  logic       row_ended;
  logic [9:0] ended_row;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_ended <= 1'b0;
    end else begin
      row_ended <= row_done;
    end
  end

  always_ff @(posedge clock) begin
    if (row_done) begin
      ended_row <= row_done_row;
    end
  end

  // find the frame boundary
  logic [9:0] final_row;
  logic [9:0] next_row;
  logic [9:0] expected_row;
  logic       in_order;
  logic       boundary;

  assign next_row = ended_row + 10'd1;
  assign in_order = ended_row == expected_row;
  assign boundary = row_ended && ended_row == final_row && !start;

  // Count frame start tiles that are queued but not yet begun. Inside a run
  // of dropped tiles the queue places each frame start by the frame height in
  // use, so a frame of another height in a backlog, which breaks the input
  // contract, can leave the count wrong. The count is zero whenever the
  // assembler waits with nothing queued, so it clears there and never stays
  // wrong past that point.
  logic [RUN_BITS-1:0] frames_queued;

  always_ff @(posedge clock) begin
    if (!reset_n || start) begin
      frames_queued <= '0;
    end else if (frame_accepted && !frame_started) begin
      frames_queued <= frames_queued + 1'b1;
    end else if (frame_started && !frame_accepted && frames_queued != '0) begin
      frames_queued <= frames_queued - 1'b1;
    end else if (assembler_waiting && assembler_empty) begin
      frames_queued <= '0;
    end
  end

  // A frame is in progress from its frame start tile until its boundary, or,
  // after the assembler cut it, until its queued tiles are done. Row 0 then
  // begins again, so that the window is loaded before the next frame start.
  // With the enable clear and nothing in progress, the core stops at once, so
  // the queue is empty whenever it is stopped.
  logic at_frame_start;
  logic cut_done;
  logic stop;

  assign cut_done = !at_frame_start && assembler_waiting && assembler_empty && window_idle;
  assign stop = running && !config_enable && frames_queued == '0 && (at_frame_start || cut_done);

  // sequence the rows
  logic frame_complete;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running        <= 1'b0;
      restart        <= 1'b0;
      history_valid  <= 1'b0;
      row_begin      <= 1'b0;
      row_begin_row  <= 10'd0;
      frame_boundary <= 1'b0;
      frame_count    <= 16'd0;
      expected_row   <= 10'd0;
      frame_complete <= 1'b0;
      at_frame_start <= 1'b0;
    end else begin
      restart        <= start;
      row_begin      <= 1'b0;
      frame_boundary <= 1'b0;
      if (start) begin
        running        <= 1'b1;
        history_valid  <= 1'b0;
        row_begin      <= 1'b1;
        row_begin_row  <= 10'd0;
        frame_count    <= 16'd0;
        expected_row   <= 10'd0;
        frame_complete <= 1'b1;
        at_frame_start <= 1'b1;
      end else if (boundary) begin
        frame_boundary <= 1'b1;
        frame_count    <= frame_count + 16'd1;
        expected_row   <= 10'd0;
        frame_complete <= 1'b1;
        at_frame_start <= 1'b1;
        if (frame_complete && in_order) begin
          history_valid <= 1'b1;
        end
        if (config_enable || frames_queued != '0) begin
          row_begin     <= 1'b1;
          row_begin_row <= 10'd0;
        end else begin
          running <= 1'b0;
        end
      end else if (row_ended) begin
        row_begin      <= 1'b1;
        row_begin_row  <= next_row;
        expected_row   <= next_row;
        frame_complete <= frame_complete && in_order;
      end else if (stop) begin
        running <= 1'b0;
      end else if (row_cut || (running && cut_done)) begin
        // Row 0 begins again without a boundary. A frame start tile that comes
        // before the cut frame's queued tiles are done is held at the queue
        // head until then (row_cut).
        row_begin      <= 1'b1;
        row_begin_row  <= 10'd0;
        expected_row   <= 10'd0;
        frame_complete <= 1'b1;
        at_frame_start <= 1'b1;
      end else if (frame_started) begin
        at_frame_start <= 1'b0;
      end
    end
  end

  // Count dropped tiles and losses of alignment. A start or a write to
  // DROP_COUNT clears both counters; the write alone leaves the frame running.
  logic counters_clear;

  assign counters_clear = start || drop_count_clear;

  event_counter u_drop_counter (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (counters_clear),
    .increment (overflow_event),
    .count     (drop_count[15:0])
  );

  event_counter u_loss_counter (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (counters_clear),
    .increment (alignment_loss_event),
    .count     (drop_count[31:16])
  );

  // Load the shadow during reset as well, so that it never holds unknown
  // values. The core is idle then, and a start loads it again.
  logic shadow_clock;

  clock_gate u_gate_shadow (
    .clock       (clock),
    .enable      (!reset_n || start || boundary),
    .test_enable (scan_enable),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    parameters <= config_parameters;
    final_row  <= config_parameters.frame_rows - 10'd1;
  end

  // stretch events to two cycles, so that a register clock edge sees each one
  logic [3:0] events;
  logic [3:0] events_first;
  logic [3:0] events_second;

  assign events = {frame_boundary, framing_error_event, axi_error_event, overflow_event};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      events_first  <= 4'h0;
      events_second <= 4'h0;
    end else begin
      events_first  <= events;
      events_second <= events_first;
    end
  end

  assign status_events = events_first | events_second;

  // Frame starts inside one run of the queue lie a block row apart at least,
  // so the count stays far below its wrap.
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(frame_accepted && frames_queued == '1));
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(frame_started && !frame_accepted && frames_queued == '0));

endmodule
