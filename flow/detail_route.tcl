# Repair on the detailed routes

source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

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

# Land the SRAM clock pins on the extracted wires
# The placement's estimate reads the long wires of the SRAM branch slower than the extraction, so the pins
# come early. Every pin more than 2 ps early is landed again on the registers' mean at SS, less the lead, so
# that the leaf cell's step of at most 7 ps leaves it within the 5 ps of the specification. On the first
# route of release 2.0, which aimed 2 ps further ahead and landed only pins more than 5 ps early, this step
# read leads of 11.8 to 18.9 ps and sign-off's extraction at SS 11.9 to 19.3 ps, each pin within -0.6 to
# +1.6 ps of this step's figure, as the mean of early and late arrivals.
set ::sram_landing 2.0
proc land_sram_clocks {} {
  set corner [lindex $::env(CORNERS) 0]
  set target [expr {[mean_clock_arrival core_clk $corner] - $::sram_lead}]
  set late 0
  foreach {pin leaf} [sram_clock_leaves] {
    set arrival [sram_clock_arrival $pin $corner]
    if {$target - $arrival > $::sram_landing} {
      set arrival [land_sram_clock $pin $leaf $target $corner {}]
    }
    set offset [expr {$arrival - $target}]
    puts [format "SRAM clock: %s at %.1f ps, %+.1f ps from its target %.1f ps" $pin $arrival $offset $target]
    if {$offset > $::sram_tolerance} {
      puts "SRAM clock: $pin is late"
      incr late
    }
  }
  puts "SRAM clock: $late pins late by more than $::sram_tolerance ps"
}

# Give the worst hold slack at the fast corner of the paths from one clock group into a pin
proc window_hold_slack {from pin corner} {
  set path [lindex [find_timing_paths -from $from -to $pin -path_delay min -scene $corner] 0]
  if {$path eq ""} {
    error "clock window: no hold path into [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path slack]]
}

proc window_setup_slack {pin corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scene $corner] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
}

# Hold the cfg_clk window at the fast corner
# The integration guide promises that cfg_clk may reach its pin 19.9 ps before or 25.1 ps after core_clk.
# Each path between the two clocks must therefore keep that much hold slack, and an endpoint short of it
# gets delay buffers ahead of it. The aim is 3 ps higher, because this extraction read the worst hold
# slack of these paths up to 2.8 ps better than sign-off's extraction at FF. Scan inputs count too: the
# functional constraints time them, and so does the window check of the views. The buffers are kept from the
# repair that follows.
proc hold_clock_window {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set margin 3.0
  set core [get_clocks {core_clk tx_clk}]
  set config [get_clocks cfg_clk]
  set total 0
  foreach {direction from to bound} [list cfg_to_core $config $core 19.9 core_to_cfg $core $config 25.1] {
    set aim [expr {$bound + $margin}]
    set endpoints {}
    foreach path [find_timing_paths -from $from -to $to -path_delay min -scene $fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $aim] {
      set pin [$path pin]
      dict set endpoints $pin [sta::time_sta_ui [$path slack]]
    }
    set added 0
    dict for {pin first} $endpoints {
      set slack $first
      set count 0
      lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
      while {$slack < $aim} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name window_delay_buffer -net_name window_delay]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        incr count
        set before $slack
        set slack [window_hold_slack $from $pin $fast]
        if {$slack <= $before || $count > 8} {
          error "clock window: [get_full_name $pin] does not reach $aim ps of hold slack"
        }
      }
      incr added $count
      puts [format "Clock window: %s %s hold slack %.1f to %.1f ps after %d delay buffers, setup slack %s ps" \
        $direction [get_full_name $pin] $first $slack $count [window_setup_slack $pin $slow]]
    }
    puts "Clock window: $direction [dict size $endpoints] endpoints under $aim ps, $added delay buffers"
    incr total $added
  }
  puts "Clock window: $total delay buffers"
}

# Edits ahead of the routed repair
# The SRAM clocks land first, so that the hold repair of the SRAM inputs sees their final clock.
proc routed_clock_edits {} {
  balance_scan_clock
  land_sram_clocks
  hold_clock_window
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
    routed_clock_edits]} {
  extract_corners $spef
  report_routed "after repair"
}
