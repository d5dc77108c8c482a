// Duty monitors for the power report

// core_clk edges and the run's length
module workload_window (
  input logic core_clk,
  input logic core_rst_n
);

  longint unsigned edges = 0;
  realtime first_edge = 0;
  realtime last_edge = 0;
  realtime reset_high = 0;
  realtime reset_change = 0;

  always @(posedge core_clk) begin
    if (edges == 0) begin
      first_edge = $realtime;
    end
    last_edge = $realtime;
    edges++;
  end

  always @(core_rst_n) begin
    if (!core_rst_n) begin
      reset_high += $realtime - reset_change;
    end
    reset_change = $realtime;
  end

  final begin
    if (core_rst_n) begin
      reset_high += $realtime - reset_change;
    end
    $display("DUTY window %0d %.3f %.3f %.3f %.3f", edges, first_edge, last_edge, $realtime, reset_high);
  end

endmodule

// edges of a gate's clock and pulses of its gated clock
module gate_activity (
  input logic clock,
  input logic gated_clock
);

  longint unsigned edges = 0;
  longint unsigned pulses = 0;

  always @(posedge clock) begin
    edges++;
  end

  always @(posedge gated_clock) begin
    pulses++;
  end

  final $display("DUTY gate %m %0d %0d", edges, pulses);

endmodule

// accesses of one SRAM and the stretches of edges without one
module sram_activity (
  input logic clock,
  input logic chip_enable,
  input logic write_enable
);

  longint unsigned edges = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned idle = 0;
  longint unsigned stretches [longint unsigned];
  string here;

  initial here = $sformatf("%m");

  // Sample at the edge, before the wrapper's drivers update, as the macro does.
  always @(posedge clock) begin
    edges++;
    if (chip_enable) begin
      if (write_enable) begin
        writes++;
      end else begin
        reads++;
      end
      if (idle != 0) begin
        stretches[idle] = stretches.exists(idle) ? stretches[idle] + 1 : 1;
      end
      idle = 0;
    end else begin
      idle++;
    end
  end

  final begin
    if (idle != 0) begin
      stretches[idle] = stretches.exists(idle) ? stretches[idle] + 1 : 1;
    end
    $display("DUTY sram %s %0d %0d %0d", here, edges, reads, writes);
    foreach (stretches[length]) begin
      $display("DUTY idle %s %0d %0d", here, length, stretches[length]);
    end
  end

endmodule

// edges of a register group's clock and the edges after which it holds a new value
module register_activity #(
  parameter int    WIDTH = 1,
  parameter string GROUP = ""
) (
  input logic             clock,
  input logic [WIDTH-1:0] value
);

  longint unsigned edges = 0;
  longint unsigned changes = 0;
  logic [WIDTH-1:0] last;

  always @(posedge clock) begin
    if (edges != 0 && value != last) begin
      changes++;
    end
    last = value;
    edges++;
  end

  final $display("DUTY register %s %m %0d %0d %0d", GROUP, WIDTH, edges, changes);

endmodule

// window and gates
bind mctnr workload_window u_power_window (.core_clk(core_clk), .core_rst_n(core_rst_n));
bind clock_gate gate_activity u_power_gate (.clock(clock), .gated_clock(gated_clock));

// SRAMs
bind ram_window sram_activity u_power_sram (.clock(clock), .chip_enable(chip_enable), .write_enable(write_enable));
bind ram_line sram_activity u_power_sram (.clock(clock), .chip_enable(chip_enable), .write_enable(write_enable));
bind ram_vector sram_activity u_power_sram (.clock(clock), .chip_enable(chip_enable), .write_enable(write_enable));

// matcher window path
bind window_controller register_activity #(.WIDTH(480), .GROUP("window_words")) u_power_read_words
  (.clock(clock), .value(window_words));
bind row_aligner register_activity #(.WIDTH(480), .GROUP("first_words")) u_power_first_words
  (.clock(clock), .value(first_words));
bind row_aligner register_activity #(.WIDTH(320), .GROUP("group_rows")) u_power_group_rows
  (.clock(clock), .value(group_rows));
bind sad_array register_activity #(.WIDTH(160), .GROUP("current_rows")) u_power_current_rows
  (.clock(clock), .value(current_rows));
bind sad_array register_activity #(.WIDTH($bits(difference)), .GROUP("difference")) u_power_difference
  (.clock(clock), .value(difference));
bind sad_array register_activity #(.WIDTH($bits(reduced)), .GROUP("reduced")) u_power_reduced
  (.clock(clock), .value(reduced));

// free-running pipelines
bind blender register_activity
  #(.WIDTH($bits({stage1_value, stage1_difference, stage1_magnitude, stage2_value, stage2_difference, stage2_weight})),
    .GROUP("blend_pipeline")) u_power_pipeline
  (.clock(clock), .value({stage1_value, stage1_difference, stage1_magnitude, stage2_value, stage2_difference, stage2_weight}));
bind edge_filter register_activity
  #(.WIDTH($bits({stage1_tile, stage1_step, stage1_p_span, stage1_q_span, stage2_tile, stage2_delta})),
    .GROUP("filter_pipeline")) u_power_pipeline
  (.clock(clock), .value({stage1_tile, stage1_step, stage1_p_span, stage1_q_span, stage2_tile, stage2_delta}));
bind lane_receiver register_activity #(.WIDTH(11), .GROUP("capture")) u_power_capture
  (.clock(rx_clock), .value({capture_flag, capture_data}));
bind lane_transmitter register_activity #(.WIDTH(11), .GROUP("launch")) u_power_launch
  (.clock(tx_clock), .value({launch_flag_n, launch_data_n}));

// groups with separate enables and the output tile register
bind tile_queue register_activity #(.WIDTH($bits({headers, runs})), .GROUP("header_ring")) u_power_headers
  (.clock(clock), .value({headers, runs}));
bind deblocker register_activity #(.WIDTH($bits({above_luma, above_chroma})), .GROUP("lines_above")) u_power_above
  (.clock(clock), .value({above_luma, above_chroma}));
bind deblocker register_activity #(.WIDTH($bits(line_valid)), .GROUP("line_valid")) u_power_line_valid
  (.clock(clock), .value(line_valid));
bind candidate_generator register_activity #(.WIDTH($bits(candidate_vector)), .GROUP("candidate_vector"))
  u_power_candidates (.clock(clock), .value(candidate_vector));
bind lane_fifo register_activity #(.WIDTH(8 * WIDTH), .GROUP("fifo_entries")) u_power_entries
  (.clock(write_clock), .value({storage[7], storage[6], storage[5], storage[4], storage[3], storage[2], storage[1], storage[0]}));
bind register_file register_activity
  #(.WIDTH($bits({control, irq_enable, frame_rows, reference_base, vector_base, penalty, diff_shift, confidence_low, confidence_high})),
    .GROUP("register_fields")) u_power_fields
  (.clock(clock), .value({control, irq_enable, frame_rows, reference_base, vector_base, penalty, diff_shift, confidence_low, confidence_high}));
bind tile_serializer register_activity #(.WIDTH($bits({position, payload})), .GROUP("output_header")) u_power_header
  (.clock(tx_clock), .value({position, payload}));
bind tile_serializer register_activity #(.WIDTH($bits(chain)), .GROUP("output_tile")) u_power_chain
  (.clock(tx_clock), .value(chain));
