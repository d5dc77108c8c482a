# Mean clock arrivals of one mode and corner

source [file join [file dirname [info script]] common.tcl]

set corner [require_env TIMING_CORNER]
set sdc_file [require_env SDC_FILE]
set parasitics [require_env PARASITICS]
set arrivals_file [require_env ARRIVALS_FILE]
set platform [require_env FLOW_HOME]/platforms/asap7

# Read the routed database and the corner's views
read_db [require_env LAYOUT_FILE]
read_corner_libraries $platform $corner

# Read the committed constraints as sign-off does, after the tree
unset -nocomplain ::env(SCAN_PATHS_TIMED)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $parasitics

# Measure every clock that the port budgets count from
set clocks {}
set handle [open $sdc_file]
foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} [read $handle]] {
  if {[llength [get_clocks -quiet $clock]] && $clock ni $clocks} {
    lappend clocks $clock
  }
}
close $handle
if {![llength $clocks]} {
  error "$sdc_file counts no port budget from a clock of this mode"
}
set lines {}
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "$clock has no propagated arrival at any register"
  }
  lappend lines [format "%s %.1f" $clock $mean]
  puts [format "arrivals: %s %s mean arrival %.1f ps" $corner $clock $mean]
}
set handle [open $arrivals_file w]
puts $handle [join $lines "\n"]
close $handle
