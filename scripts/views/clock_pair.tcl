# Worst slack between cfg_clk and core_clk

source [file join [file dirname [info script]] common.tcl]

set corner [require_env TIMING_CORNER]
set sdc_file [require_env SDC_FILE]
set pair_file [require_env PAIR_FILE]
set platform [require_env FLOW_HOME]/platforms/asap7
set start [clock seconds]

# Read the netlist and its parasitics
read_corner_libraries $platform $corner
# The lines below this mark are held to have no warning.
puts "clock_pair: libraries read"
read_verilog [require_env NETLIST]
link_design mctnr
read_spef [require_env PARASITICS]

# Read the constraints as sign-off does, after the tree
unset -nocomplain ::env(SCAN_PATHS_TIMED)
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
puts [format "clock_pair: %s read in %d s, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [expr {[clock seconds] - $start}] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Find the worst setup and hold path each way
# tx_clk is divided from core_clk on the block, so it moves with core_clk against cfg_clk.
set core [get_clocks {core_clk tx_clk}]
set config [get_clocks cfg_clk]
set lines {}
foreach {direction from to} [list core_to_cfg $core $config cfg_to_core $config $core] {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $delay] 0]
    if {$path eq ""} {
      error "no $check path $direction at $corner"
    }
    set slack [sta::time_sta_ui [$path slack]]
    set end [get_full_name [$path pin]]
    set begin [get_full_name [get_property $path startpoint]]
    lappend lines [join [list $corner $check $direction [format %.1f $slack] $begin $end] "\t"]
    puts [format "clock_pair: %s %s %s %.1f ps, %s to %s" $corner $direction $check $slack $begin $end]
  }
}
set handle [open $pair_file w]
puts $handle [join $lines "\n"]
close $handle
puts "clock_pair: PASS"
