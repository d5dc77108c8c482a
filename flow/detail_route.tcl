# Repair on the detailed routes

source [file join [file dirname [info script]] routed_repair.tcl]

# Give the mean of the rising scan_clk edge's early and late arrivals at some pins
proc scan_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\(scan_clk \^\) r (\S+):(\S+)} $text -> early late]} {
      error "scan clock balance: no rising scan_clk edge at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balance scan_clk into the tx and rx trees on the extracted wires
# The tree step pads each multiplexer's scan input on placement estimates, which read the long scan_clk
# wires to the lanes about 60 ps slower than the extraction at SS, so the rx registers came early in shift
# mode. Delay buffers go in ahead of each multiplexer's scan input until its registers' mean arrival is
# within half a buffer of the mean of all registers. The functional clocks do not pass them.
proc balance_scan_clock {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corner [lindex $::env(CORNERS) 0]
  set target [mean_clock_arrival scan_clk $corner]
  foreach {clock mux_name} {tx_clk u_tx_divider.u_tx_clock_mux.u_cell rx_clk_0 u_rx_clock_mux_0.u_cell
      rx_clk_1 u_rx_clock_mux_1.u_cell rx_clk_2 u_rx_clock_mux_2.u_cell rx_clk_3 u_rx_clock_mux_3.u_cell} {
    set pins [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
    lassign [[$block findInst $mux_name] getLocation] x y
    set arrival [scan_arrival $pins $corner]
    set first $arrival
    set step 15.0
    set added 0
    while {$target - $arrival > $step / 2.0} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $mux_name/B1] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_delay_buffer -net_name scan_delay
      incr added
      set before $arrival
      set arrival [scan_arrival $pins $corner]
      set step [expr {$arrival - $before}]
      if {$step <= 0 || $added > 20} {
        error "scan clock balance: $mux_name does not reach $target ps"
      }
    }
    puts [format "Scan clock balance: %s from %.1f to %.1f ps after %d delay buffers, mean of all registers %.1f ps" \
      $mux_name $first $arrival $added $target]
  }
}

# Time the extracted wires and mend what the estimates missed
# The last timing repair saw global routes, and detailed routing moves hold by a few ps against them, the
# most on short paths between the trees' leaves and into the SRAMs.
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route.spef
extract_corners $spef

# Read the constraints again
# The port budgets count from the mean clock arrival, which the extracted wires give best.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_routed "after detailed routing"
if {[repair_routed 2 $::env(REPORTS_DIR)/congestion_routed_repair.rpt $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
    balance_scan_clock]} {
  extract_corners $spef
  report_routed "after repair"
}
