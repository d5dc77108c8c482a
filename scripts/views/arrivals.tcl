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
# Take the register nearest the mean, which the budgets count from, with its early and late arrival
# The timer counts a budget from that register's late arrival on a setup check and its early arrival on a
# hold check, so the constraints need both to time as sign-off does.
set lines {}
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "$clock has no propagated arrival at any register"
  }
  set reference [lindex [at_mean_arrival $clock] end]
  set name [get_full_name $reference]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $name in:\n$text"
  }
  lappend lines [format "%s %.1f %.1f %.1f %s" $clock $mean $early $late $name]
  puts [format "arrivals: %s %s mean arrival %.1f ps, at %s %.1f ps early and %.1f ps late" $corner $clock \
    $mean $name $early $late]
}
set handle [open $arrivals_file w]
puts $handle [join $lines "\n"]
close $handle
