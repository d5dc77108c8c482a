{
  "top": "mctnr",
  "files": [
    "rtl/mctnr_pkg.sv",
    "rtl/blender.sv",
    "rtl/candidate_generator.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/confidence_lookup.sv",
    "rtl/core_control.sv",
    "rtl/cost_compare.sv",
    "rtl/deblocker.sv",
    "rtl/edge_filter.sv",
    "rtl/event_counter.sv",
    "rtl/fetch_refill_buffer.sv",
    "rtl/fetch_vector_queue.sv",
    "rtl/fetch_window_requests.sv",
    "rtl/grid_detector.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_transmitter.sv",
    "rtl/matcher.sv",
    "rtl/mctnr.sv",
    "rtl/motion_search.sv",
    "rtl/ram_line.sv",
    "rtl/ram_vector.sv",
    "rtl/ram_window.sv",
    "rtl/reference_fetcher.sv",
    "rtl/register_file.sv",
    "rtl/reset_release_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/row_aligner.sv",
    "rtl/sad_array.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_assembler.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_serializer.sv",
    "rtl/window_controller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctnr_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/lane_driver.sv",
      "tb/lane_monitor.sv",
      "tb/reference_memory.sv",
      "tb/register_master.sv",
      "tb/mctnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/events"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=motion",
      "+test=axi",
      "+test=parameters",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=handshake_reset",
      "+test=overflow",
      "+test=framing",
      "+test=drop_run",
      "+test=drop_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mctnr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capacity_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Flat Panel Display Signal Processing, chapter 6"
    ]
  }
}