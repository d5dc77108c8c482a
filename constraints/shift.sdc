# mctnr scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Forwarded lane clocks
# Each lane forwards scan_clk inverted in this mode, so its clock port stays a clock source as in the
# functional mode.
foreach lane {0 1 2 3} {
  create_generated_clock -name tx_clk_$lane -source [get_ports scan_clk] -divide_by 1 -invert \
    [get_ports tx_clk_$lane]
  set_clock_uncertainty -setup 100 [get_clocks tx_clk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks tx_clk_$lane]
}

# Mode
# Select scan_clk at every clock mux, which also bypasses the divider.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high for shifting.
set_case_analysis 1 [get_ports scan_en]
# Hold the resets inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]
# Hold the functional clocks low. The divider and its reset synchronizer, which core_clk clocks ahead of the
# clock mux, then stay still.
set_case_analysis 0 [get_ports {core_clk cfg_clk rx_clk_*}]
# Hold the functional inputs still, as the tester does while the chains shift.
set_case_analysis 0 [get_ports {rx_data_* rx_flag_* m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast
  m_axi_rvalid s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
  s_axil_araddr* s_axil_arvalid s_axil_rready}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10%, because their Liberty is a typical view at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Scan ports, south
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# Functional outputs
# Give the functional outputs the scan budget. The registers behind them shift, and the tester reads no
# value at them in this mode.
set functional_outputs [get_ports {tx_data_* tx_flag_* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready
  s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp*
  s_axil_rvalid cfg_irq}]
set_output_delay {*}$scan_clock -max 4000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs
