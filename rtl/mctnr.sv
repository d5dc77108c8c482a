// MCTNR top level

module mctnr
  import mctnr_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         rx_clk_0,
  input  logic [9:0]   rx_data_0,
  input  logic         rx_flag_0,
  input  logic         rx_clk_1,
  input  logic [9:0]   rx_data_1,
  input  logic         rx_flag_1,
  input  logic         rx_clk_2,
  input  logic [9:0]   rx_data_2,
  input  logic         rx_flag_2,
  input  logic         rx_clk_3,
  input  logic [9:0]   rx_data_3,
  input  logic         rx_flag_3,

  output logic         tx_clk_0,
  output logic [9:0]   tx_data_0,
  output logic         tx_flag_0,
  output logic         tx_clk_1,
  output logic [9:0]   tx_data_1,
  output logic         tx_flag_1,
  output logic         tx_clk_2,
  output logic [9:0]   tx_data_2,
  output logic         tx_flag_2,
  output logic         tx_clk_3,
  output logic [9:0]   tx_data_3,
  output logic         tx_flag_3,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         cfg_irq,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots
  logic       core_clock;
  logic       cfg_clock;
  logic       tx_clock;
  logic [3:0] rx_clock;

  clock_mux u_core_clock_mux (
    .clock_func (core_clk),
    .clock_scan (scan_clk),
    .select     (scan_mode),
    .clock_out  (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clock_func (cfg_clk),
    .clock_scan (scan_clk),
    .select     (scan_mode),
    .clock_out  (cfg_clock)
  );

  clock_mux u_rx_clock_mux_0 (
    .clock_func (rx_clk_0),
    .clock_scan (scan_clk),
    .select     (scan_mode),
    .clock_out  (rx_clock[0])
  );

  clock_mux u_rx_clock_mux_1 (
    .clock_func (rx_clk_1),
    .clock_scan (scan_clk),
    .select     (scan_mode),
    .clock_out  (rx_clock[1])
  );

  clock_mux u_rx_clock_mux_2 (
    .clock_func (rx_clk_2),
    .clock_scan (scan_clk),
    .select     (scan_mode),
    .clock_out  (rx_clock[2])
  );

  clock_mux u_rx_clock_mux_3 (
    .clock_func (rx_clk_3),
    .clock_scan (scan_clk),
    .select     (scan_mode),
    .clock_out  (rx_clock[3])
  );

  // release the divider on the core_clk branch that clocks it
  logic divider_reset_n;

  reset_release_synchronizer u_divider_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (divider_reset_n)
  );

  clock_divider u_tx_divider (
    .clock_in   (core_clk),
    .reset_n    (divider_reset_n),
    .clock_scan (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (tx_clock)
  );

  // resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic tx_reset_n;
  logic rx_async_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clock       (cfg_clock),
    .reset_in_n  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (cfg_reset_n)
  );

  // tx_clock stops while core_rst_n is low, so this one asserts at once
  reset_release_synchronizer u_tx_reset_sync (
    .clock       (tx_clock),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (tx_reset_n)
  );

  assign rx_async_reset_n = core_rst_n | scan_mode;

  // register file and core control
  parameters_t config_parameters;
  parameters_t parameters;
  logic        config_enable;
  logic [3:0]  status_events;
  logic        fetch_idle;
  logic        history_valid;
  logic        running;
  logic        restart;
  logic [2:0]  phase_h;
  logic [2:0]  phase_v;
  logic [15:0] frame_count;
  logic [31:0] drop_count;
  logic        drop_count_clear;
  logic        overflow_event;
  logic        framing_error_event;
  logic        alignment_loss_event;
  logic        axi_error_event;
  logic        row_done;
  logic [9:0]  row_done_row;
  logic        row_cut;
  logic        frame_accepted;
  logic        frame_started;
  logic        assembler_waiting;
  logic        assembler_empty;
  logic        window_idle;
  logic        row_begin;
  logic [9:0]  row_begin_row;
  logic        frame_boundary;

  register_file u_registers (
    .clock                (cfg_clock),
    .reset_n              (cfg_reset_n),
    .port_reset_n         (cfg_rst_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (cfg_irq),
    .config_enable        (config_enable),
    .config_parameters    (config_parameters),
    .status_events        (status_events),
    .status_fetch_idle    (fetch_idle),
    .status_history_valid (history_valid),
    .status_running       (running),
    .grid_phase_h         (phase_h),
    .grid_phase_v         (phase_v),
    .frame_count          (frame_count),
    .drop_count           (drop_count),
    .drop_count_clear     (drop_count_clear)
  );

  core_control u_control (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_en),
    .config_enable        (config_enable),
    .config_parameters    (config_parameters),
    .parameters           (parameters),
    .history_valid        (history_valid),
    .running              (running),
    .restart              (restart),
    .row_done             (row_done),
    .row_done_row         (row_done_row),
    .row_cut              (row_cut),
    .frame_accepted       (frame_accepted),
    .frame_started        (frame_started),
    .assembler_waiting    (assembler_waiting),
    .assembler_empty      (assembler_empty),
    .window_idle          (window_idle),
    .row_begin            (row_begin),
    .row_begin_row        (row_begin_row),
    .frame_boundary       (frame_boundary),
    .overflow_event       (overflow_event),
    .framing_error_event  (framing_error_event),
    .alignment_loss_event (alignment_loss_event),
    .axi_error_event      (axi_error_event),
    .drop_count_clear     (drop_count_clear),
    .status_events        (status_events),
    .frame_count          (frame_count),
    .drop_count           (drop_count)
  );

  // input lanes
  logic [3:0]       lane_word_valid;
  logic [3:0][9:0]  lane_word_data;
  logic [3:0]       lane_word_flag;
  logic [3:0]       lane_word_first;
  logic [3:0]       lane_word_ready;

  lane_receiver u_rx_lane_0 (
    .rx_clock       (rx_clock[0]),
    .async_reset_n  (rx_async_reset_n),
    .rx_data        (rx_data_0),
    .rx_flag        (rx_flag_0),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_valid     (lane_word_valid[0]),
    .word_data      (lane_word_data[0]),
    .word_flag      (lane_word_flag[0]),
    .word_first     (lane_word_first[0]),
    .word_ready     (lane_word_ready[0])
  );

  lane_receiver u_rx_lane_1 (
    .rx_clock       (rx_clock[1]),
    .async_reset_n  (rx_async_reset_n),
    .rx_data        (rx_data_1),
    .rx_flag        (rx_flag_1),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_valid     (lane_word_valid[1]),
    .word_data      (lane_word_data[1]),
    .word_flag      (lane_word_flag[1]),
    .word_first     (lane_word_first[1]),
    .word_ready     (lane_word_ready[1])
  );

  lane_receiver u_rx_lane_2 (
    .rx_clock       (rx_clock[2]),
    .async_reset_n  (rx_async_reset_n),
    .rx_data        (rx_data_2),
    .rx_flag        (rx_flag_2),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_valid     (lane_word_valid[2]),
    .word_data      (lane_word_data[2]),
    .word_flag      (lane_word_flag[2]),
    .word_first     (lane_word_first[2]),
    .word_ready     (lane_word_ready[2])
  );

  lane_receiver u_rx_lane_3 (
    .rx_clock       (rx_clock[3]),
    .async_reset_n  (rx_async_reset_n),
    .rx_data        (rx_data_3),
    .rx_flag        (rx_flag_3),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_valid     (lane_word_valid[3]),
    .word_data      (lane_word_data[3]),
    .word_flag      (lane_word_flag[3]),
    .word_first     (lane_word_first[3]),
    .word_ready     (lane_word_ready[3])
  );

  // tile assembly and input queue
  logic                 queue_valid;
  header_t              queue_header;
  logic [TILE_BITS-1:0] queue_pixels;
  logic                 queue_pop;

  tile_assembler u_assembler (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_en),
    .word_valid           (lane_word_valid),
    .word_data            (lane_word_data),
    .word_flag            (lane_word_flag),
    .word_first           (lane_word_first),
    .word_ready           (lane_word_ready),
    .config_enable        (config_enable),
    .running              (running),
    .restart              (restart),
    .core_row             (row_begin_row),
    .waiting              (assembler_waiting),
    .empty                (assembler_empty),
    .frame_accepted       (frame_accepted),
    .queue_valid          (queue_valid),
    .queue_header         (queue_header),
    .queue_pixels         (queue_pixels),
    .queue_pop            (queue_pop),
    .overflow_event       (overflow_event),
    .framing_error_event  (framing_error_event),
    .alignment_loss_event (alignment_loss_event)
  );

  // reference fetcher
  logic [6:0]   writable_group;
  logic         refill_valid;
  logic         refill_ready;
  logic [4:0]   refill_line;
  logic         refill_component;
  logic [6:0]   refill_group;
  logic [239:0] refill_samples;
  logic         vector_valid;
  vector_t      vector_below;
  vector_t      vector_below_right;
  logic         vector_advance;

  reference_fetcher u_fetch (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .port_reset_n       (core_rst_n),
    .scan_enable        (scan_en),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .parameters         (parameters),
    .history_valid      (history_valid),
    .row_begin          (row_begin),
    .row_begin_row      (row_begin_row),
    .writable_group     (writable_group),
    .refill_valid       (refill_valid),
    .refill_ready       (refill_ready),
    .refill_line        (refill_line),
    .refill_component   (refill_component),
    .refill_group       (refill_group),
    .refill_samples     (refill_samples),
    .vector_valid       (vector_valid),
    .vector_below       (vector_below),
    .vector_below_right (vector_below_right),
    .vector_advance     (vector_advance),
    .fetch_idle         (fetch_idle),
    .axi_error_event    (axi_error_event)
  );

  // window and matcher
  logic         history_write;
  logic [3:0]   history_row;
  logic [159:0] history_samples;
  logic         result_valid;
  result_t      result;
  logic         blend_ready;

  motion_search u_search (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .parameters         (parameters),
    .history_valid      (history_valid),
    .queue_valid        (queue_valid),
    .queue_header       (queue_header),
    .queue_luma         (queue_pixels[639:0]),
    .queue_pop          (queue_pop),
    .row_begin          (row_begin),
    .row_begin_row      (row_begin_row),
    .row_done           (row_done),
    .row_done_row       (row_done_row),
    .row_cut            (row_cut),
    .frame_started      (frame_started),
    .window_idle        (window_idle),
    .writable_group     (writable_group),
    .refill_valid       (refill_valid),
    .refill_ready       (refill_ready),
    .refill_line        (refill_line),
    .refill_component   (refill_component),
    .refill_group       (refill_group),
    .refill_samples     (refill_samples),
    .vector_valid       (vector_valid),
    .vector_below       (vector_below),
    .vector_below_right (vector_below_right),
    .vector_advance     (vector_advance),
    .history_write      (history_write),
    .history_row        (history_row),
    .history_samples    (history_samples),
    .result_valid       (result_valid),
    .result             (result),
    .blend_ready        (blend_ready)
  );

  // blend
  logic                 blended_valid;
  result_t              blended_result;
  logic [TILE_BITS-1:0] blended_pixels;
  logic                 blended_ready;

  blender u_blend (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .parameters      (parameters),
    .history_write   (history_write),
    .history_row     (history_row),
    .history_samples (history_samples),
    .result_valid    (result_valid),
    .result          (result),
    .current_pixels  (queue_pixels),
    .ready           (blend_ready),
    .out_valid       (blended_valid),
    .out_result      (blended_result),
    .out_pixels      (blended_pixels),
    .out_ready       (blended_ready)
  );

  // deblock
  logic                 cleaned_valid;
  result_t              cleaned_result;
  logic [TILE_BITS-1:0] cleaned_pixels;
  logic                 cleaned_ready;

  deblocker u_deblock (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .parameters     (parameters),
    .frame_boundary (frame_boundary),
    .in_valid       (blended_valid),
    .in_result      (blended_result),
    .in_pixels      (blended_pixels),
    .in_ready       (blended_ready),
    .out_valid      (cleaned_valid),
    .out_result     (cleaned_result),
    .out_pixels     (cleaned_pixels),
    .out_ready      (cleaned_ready),
    .phase_h        (phase_h),
    .phase_v        (phase_v)
  );

  // output lanes
  logic [3:0][9:0] lane_out_data;
  logic [3:0]      lane_out_flag;

  tile_serializer u_serializer (
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .tx_clock     (tx_clock),
    .tx_reset_n   (tx_reset_n),
    .in_valid     (cleaned_valid),
    .in_result    (cleaned_result),
    .in_pixels    (cleaned_pixels),
    .in_ready     (cleaned_ready),
    .lane_data    (lane_out_data),
    .lane_flag    (lane_out_flag)
  );

  lane_transmitter u_tx_lane_0 (
    .tx_clock   (tx_clock),
    .tx_reset_n (tx_reset_n),
    .data_in    (lane_out_data[0]),
    .flag_in    (lane_out_flag[0]),
    .tx_clk     (tx_clk_0),
    .tx_data    (tx_data_0),
    .tx_flag    (tx_flag_0)
  );

  lane_transmitter u_tx_lane_1 (
    .tx_clock   (tx_clock),
    .tx_reset_n (tx_reset_n),
    .data_in    (lane_out_data[1]),
    .flag_in    (lane_out_flag[1]),
    .tx_clk     (tx_clk_1),
    .tx_data    (tx_data_1),
    .tx_flag    (tx_flag_1)
  );

  lane_transmitter u_tx_lane_2 (
    .tx_clock   (tx_clock),
    .tx_reset_n (tx_reset_n),
    .data_in    (lane_out_data[2]),
    .flag_in    (lane_out_flag[2]),
    .tx_clk     (tx_clk_2),
    .tx_data    (tx_data_2),
    .tx_flag    (tx_flag_2)
  );

  lane_transmitter u_tx_lane_3 (
    .tx_clock   (tx_clock),
    .tx_reset_n (tx_reset_n),
    .data_in    (lane_out_data[3]),
    .flag_in    (lane_out_flag[3]),
    .tx_clk     (tx_clk_3),
    .tx_data    (tx_data_3),
    .tx_flag    (tx_flag_3)
  );

  // scan outputs are driven by the stitched chains after placement
  assign scan_out = '0;

endmodule
