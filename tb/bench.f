rtl/mctnr_pkg.sv
rtl/blender.sv
rtl/candidate_generator.sv
rtl/clock_divider.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/confidence_lookup.sv
rtl/core_control.sv
rtl/cost_compare.sv
rtl/deblocker.sv
rtl/edge_filter.sv
rtl/event_counter.sv
rtl/fetch_refill_buffer.sv
rtl/fetch_vector_queue.sv
rtl/fetch_window_requests.sv
rtl/grid_detector.sv
rtl/lane_fifo.sv
rtl/lane_receiver.sv
rtl/lane_transmitter.sv
rtl/matcher.sv
rtl/mctnr.sv
rtl/motion_search.sv
rtl/ram_line.sv
rtl/ram_vector.sv
rtl/ram_window.sv
rtl/reference_fetcher.sv
rtl/register_file.sv
rtl/reset_release_synchronizer.sv
rtl/reset_synchronizer.sv
rtl/row_aligner.sv
rtl/sad_array.sv
rtl/synchronizer.sv
rtl/tile_assembler.sv
rtl/tile_queue.sv
rtl/tile_serializer.sv
rtl/window_controller.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/asap7_cells.sv
tb/lane_driver.sv
tb/lane_monitor.sv
tb/reference_memory.sv
tb/register_master.sv
tb/mctnr_tb.sv
