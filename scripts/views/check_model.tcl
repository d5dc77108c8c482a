# Timing model read back in the timer

source [file join [file dirname [info script]] common.tcl]

set model_file [require_env MODEL_FILE]
set wrapper [require_env WRAPPER]
# The lines below this mark are held to have no warning.
puts "check_model: reading $model_file"

# Link the block as one cell of the model
read_liberty $model_file
read_verilog $wrapper
link_design mctnr_top
if {[get_lib_cells -quiet */mctnr] eq ""} {
  error "$model_file holds no cell mctnr"
}
puts "check_model: [llength [get_ports *]] ports link to the model"

# Clock the ports and give every port a delay
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk_$lane -period 2500 [get_ports rx_clk_$lane]
  set_input_delay 0 -clock rx_clk_$lane [get_ports [list rx_data_$lane* rx_flag_$lane]]
  set_output_delay 0 -clock core_clk [get_ports [list tx_data_$lane* tx_flag_$lane]]
}
set_input_delay 0 -clock core_clk [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_output_delay 0 -clock core_clk [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set_input_delay 0 -clock cfg_clk [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_output_delay 0 -clock cfg_clk [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
  s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid cfg_irq}]
# Propagate the clocks, because the model's arcs count from the end of its own clock tree paths
set_propagated_clock [all_clocks]

# Find a setup and a hold path at one bit of every interface
set interfaces {
  "input lane 0" rx_data_0[0] from  "input lane 1" rx_data_1[0] from
  "input lane 2" rx_data_2[0] from  "input lane 3" rx_data_3[0] from
  "output lane 0" tx_data_0[0] to  "output lane 1" tx_data_1[0] to
  "output lane 2" tx_data_2[0] to  "output lane 3" tx_data_3[0] to
  "AXI4 read data" m_axi_rdata[0] from  "AXI4 read address" m_axi_araddr[5] to
  "AXI4-Lite write data" s_axil_wdata[0] from  "AXI4-Lite read data" s_axil_rdata[0] to
}
set missing 0
foreach {interface port side} $interfaces {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -$side [get_ports $port] -path_delay $delay]
    if {![llength $paths]} {
      puts "check_model: $interface: no $delay path $side $port"
      incr missing
      continue
    }
    lappend slacks [format "%s %.1f" $delay [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
  puts "check_model: $interface at $port: slack [join $slacks {, }] ps"
}

# Find the forwarded clocks' arcs from core_clk
foreach lane {0 1 2 3} {
  set paths [find_timing_paths -to [get_ports tx_clk_$lane] -unconstrained -path_delay max]
  if {![llength $paths]} {
    puts "check_model: forwarded clock $lane: no arc from core_clk to tx_clk_$lane"
    incr missing
    continue
  }
  puts [format "check_model: forwarded clock %d: tx_clk_%d at %.1f ps after core_clk" $lane $lane \
    [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]]
}
if {$missing} {
  error "$missing interface paths are missing from the model"
}
puts "check_model: PASS"
