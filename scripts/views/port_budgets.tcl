# Worst slack at every port under one set of constraints

source [file join [file dirname [info script]] common.tcl]

set corner [require_env TIMING_CORNER]
set sdc_file [require_env SDC_FILE]
set table_file [require_env TABLE_FILE]
set platform [require_env FLOW_HOME]/platforms/asap7
set start [clock seconds]
proc progress {message} {
  puts [format "port_budgets: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Read the netlist and its parasitics
# In shift mode scan_en holds every clock gate's SE at 1, and the kit's gate then passes no rising edge in
# the timer. Copies of the sequential libraries without that arc condition let the gated registers count in
# the clock's mean arrival, as in sign-off.
set sequential_dir [expr {[info exists ::env(SEQUENTIAL_LIBRARIES)] ? $::env(SEQUENTIAL_LIBRARIES) : ""}]
read_corner_libraries $platform $corner $sequential_dir
# The lines below this mark are held to have no warning.
puts "port_budgets: libraries read"
read_verilog [require_env NETLIST]
link_design mctnr
read_spef [require_env PARASITICS]
progress "read [require_env NETLIST] and [require_env PARASITICS] at $corner"

# Read the constraints as sign-off does, after the tree
# The committed constraints measure the clock arrivals in this session through sign-off's helper, so the
# parasitics come first.
unset -nocomplain ::env(SCAN_PATHS_TIMED)
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
progress "read $sdc_file, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# Write each port's worst setup and hold slack
# Rows: port, direction, then for setup and hold the slack in ps (empty when unconstrained) and the worst
# path's startpoint and endpoint. A port's own slack is that of its worst path. Only the outputs' paths are
# traced, to tell a reset that passes straight through from a register's path.
sta::worst_slack_cmd max
progress "timed"
set rows {}
set constrained 0
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  if {$direction ni {input output} || [sta::is_clock_src $pin]} {
    continue
  }
  set row [list $name $direction]
  set tied [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    if {$tied || ![string is double -strict $slack] || $slack > 1e9} {
      lappend row "" "" ""
      continue
    }
    set begin $name
    set end ""
    if {$direction eq "output"} {
      set end $name
      set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      set begin [expr {$path eq "" ? "" : [get_full_name [get_property $path startpoint]]}]
    }
    lappend row [format %.1f $slack] $begin $end
    incr constrained
  }
  lappend rows [join $row "\t"]
}
set handle [open $table_file w]
puts $handle [join $rows "\n"]
close $handle
progress "wrote [llength $rows] ports, $constrained constrained checks, to $table_file"
puts "port_budgets: PASS"
