# Clock insertion and skew

set check clock_report
source [file join [file dirname [info script]] timing_session.tcl]
set result_file [require_env RESULT_FILE]
set sink_file [require_env SINK_FILE]

# Find the tree's sinks
# Clock gates pass the clock on, so they are parts of the tree and not its sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set passes_clock 0
  foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set passes_clock 1
    }
  }
  if {!$passes_clock} {
    dict set sinks [get_full_name $pin] register
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set clock_pins 0
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL"} {
    error "macro [$inst getName] is not in the timing network"
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] macro
      incr clock_pins
    }
  }
  if {$clock_pins != 1} {
    error "macro [$inst getName] has $clock_pins clock pins in the clock network"
  }
}
progress "[dict size $sinks] sinks, $macro_count of them macros"

# Trace the balanced core_clk tree
# The divider and its reset synchronizer hang on an early branch ahead of the core clock mux, outside
# the balanced set, so they form a domain of their own (core_clk_early).
set root [get_pins -quiet u_core_clock_mux.u_cell/Y]
if {[llength $root] != 1} {
  error "no core clock mux output u_core_clock_mux.u_cell/Y"
}
set balanced {}
set pending [list $root]
set visited {}
while {[llength $pending]} {
  set pending [lassign $pending driver]
  foreach net [get_nets -quiet -of_objects $driver] {
    if {$net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $sinks $name]} {
        dict set balanced $name 1
        continue
      }
      foreach next [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
        if {[sta::is_clock $next]} {
          lappend pending $next
        }
      }
    }
  }
}
progress "[dict size $balanced] sinks behind u_core_clock_mux.u_cell"

# Measure every sink
set domains {}
set sink_channel [open $sink_file w]
puts $sink_channel "corner,domain,kind,pin,early_ps,late_ps"
dict for {name kind} $sinks {
  set found [rising_arrivals [pin_of $name]]
  if {![dict size $found]} {
    error "no clock arrives at $name"
  }
  dict for {clock times} $found {
    lassign $times early late
    set domain $clock
    if {$clock eq "core_clk" && ![dict exists $balanced $name]} {
      set domain core_clk_early
    }
    dict lappend domains $domain [list $name $kind $early $late]
    puts $sink_channel "$corner,$domain,$kind,$name,[format_ps $early],[format_ps $late]"
  }
}
close $sink_channel

# Sum up each domain
# Take late arrivals throughout, so that the spread compares like with like.
set result [open $result_file w]
puts $result "corner $corner"
puts $result "macros $macro_count"
foreach domain [lsort [dict keys $domains]] {
  set entries [lsort -real -index 3 [dict get $domains $domain]]
  set first [lindex $entries 0]
  set last [lindex $entries end]
  set total 0.0
  set macros 0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 3]}]
    if {[lindex $entry 1] eq "macro"} {
      incr macros
    }
  }
  set mean [expr {$total / [llength $entries]}]
  set spread [expr {[lindex $last 3] - [lindex $first 3]}]
  puts $result "domain $domain sinks [llength $entries] macros $macros min [format_ps [lindex $first 3]]\
    mean [format_ps $mean] max [format_ps [lindex $last 3]] spread [format_ps $spread]\
    earliest [lindex $first 0] latest [lindex $last 0]"
  progress "$corner $domain: [llength $entries] sinks, arrival [format_ps [lindex $first 3]] to\
    [format_ps [lindex $last 3]] ps, spread [format_ps $spread] ps"
}
puts $result "end"
close $result
