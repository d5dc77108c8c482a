# mctnr functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk
# Declare cfg_clk with the source edges of core_clk, so that paths between the two are timed as synchronous.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# tx_clk
# Create the divided clock on the buffer after the toggle register, because the tree builder fails on a
# generated clock at a register output.
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_tx_divider.u_gate/Y]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# tx_clk_0 to tx_clk_3
foreach lane {0 1 2 3} {
  create_generated_clock -name tx_clk_$lane -source [get_pins u_tx_divider.u_gate/Y] -master_clock tx_clk \
    -divide_by 1 -invert [get_ports tx_clk_$lane]
  set_clock_uncertainty -setup 60 [get_clocks tx_clk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks tx_clk_$lane]
}

# rx_clk_0 to rx_clk_3
foreach lane {0 1 2 3} {
  create_clock -name rx_clk_$lane -period 2500 [get_ports rx_clk_$lane]
  set_clock_uncertainty -setup 75 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk_$lane]
}

# Mode
# The layout flow sets SCAN_PATHS_TIMED. It then adds scan_clk behind every clock mux and leaves scan_mode,
# scan_en and the scan ports free, so that placement and hold repair see the shift paths as well.
set scan_paths_timed [expr {[info exists ::env(SCAN_PATHS_TIMED)] && $::env(SCAN_PATHS_TIMED)}]
if {$scan_paths_timed} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  # Keep scan_clk apart from the functional clocks, because each clock mux passes only one of them.
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk cfg_clk tx_clk* rx_clk_*}]
} else {
  # Select the functional clock at every clock mux, and hold the scan clock, the scan enable and the scan
  # inputs low.
  set_case_analysis 0 [get_ports {scan_mode scan_clk scan_en scan_in*}]
}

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

# Input lanes, west
# Data changes 300 to 1125 ps after the rising edge of the lane clock at the pins.
foreach lane {0 1 2 3} {
  set ports [get_ports [list rx_data_$lane* rx_flag_$lane]]
  set_input_delay -clock rx_clk_$lane -max 1125 $ports
  set_input_delay -clock rx_clk_$lane -min 300 $ports
}

# Output lanes, east
# Every bit is valid from 800 ps before to 800 ps after the rising edge of the forwarded clock at the pins.
foreach lane {0 1 2 3} {
  set ports [get_ports [list tx_data_$lane* tx_flag_$lane]]
  set_output_delay -clock tx_clk_$lane -max 800 $ports
  set_output_delay -clock tx_clk_$lane -min -800 $ports
}

# AXI4 read, north
set axi_clock [at_mean_arrival core_clk]
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$axi_clock -max 450 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 400 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# AXI4-Lite register port, south
set register_clock [at_mean_arrival cfg_clk]
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid cfg_irq}]
set_input_delay {*}$register_clock -max 1000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 900 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan ports in the layout flow, south
if {$scan_paths_timed} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 4000 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]
  set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
}

# Resets
# Bound each asynchronous reset to one period of its own domain, from the pin to every reset synchronizer
# and every valid or ready gate, and drop its hold checks. Assertion is asynchronous, and each domain
# synchronizes the release. The input delays only let the timer count the synchronizers' data pins as
# constrained; the maximum delays replace their checks.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Lane FIFO crossings
# Bound every path from a lane clock into core_clk to one core_clk period, and drop its hold checks. The
# clocks are asynchronous: the Gray write pointer then changes one bit at a time at the first synchronizer
# stage, and each FIFO word settles before its pointer has passed the two stages.
foreach lane {0 1 2 3} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
}
