# Clock insertion and skew

set check clock_report
source [file join [file dirname [info script]] timing_session.tcl]
set result_file [require_env RESULT_FILE]
set sink_file [require_env SINK_FILE]
set mode [require_env CLOCK_MODE]
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
progress "mode $mode"

# Release scan_en in shift mode
# The timer drops the clock gate's unconditional rising arc once a conditional arc of the same pins is
# constant true, and scan_en at 1 makes the test enable's condition true. Release scan_en, which feeds no clock
# path but the gates' test enables, so that the gated registers see the rising edge of scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Find the tree's sinks
# Clock gates and their copies pass the clock on, so they are parts of the tree and not its sinks. The
# registers behind them are sinks in both modes.
# The spare flops (spare_*) have their clock pins tied low until a later change connects them, so they are
# counted apart and are no sinks.
set sinks {}
set spare_count 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match spare_* [get_full_name $inst]]} {
    incr spare_count
    continue
  }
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
set gate_count 0
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
  incr gate_count
  set clock_pins [lmap pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    get_full_name $pin
  }]
  if {[llength $clock_pins] != 1} {
    error "clock gate [get_full_name $gate] has [llength $clock_pins] clock pins in the clock network"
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
progress "[dict size $sinks] sinks, $macro_count of them macros, $gate_count clock gates in the layout, $spare_count spare flops left out"

# Find the divider's toggle flop
# It alone takes core_clk from the early branch ahead of the core clock mux. Every other core_clk register
# counts in core_clk, whichever branch feeds it.
set early_sink u_tx_divider.u_toggle/CLK
if {$mode eq "func" && ![dict exists $sinks $early_sink]} {
  error "no divider toggle flop $early_sink among the sinks"
}

# Measure every sink
set domains {}
set sink_channel [open $sink_file w]
puts $sink_channel "corner,mode,domain,kind,pin,early_ps,late_ps"
set still {}
dict for {name kind} $sinks {
  set pin [pin_of $name]
  set found [rising_arrivals $pin]
  if {![dict size $found]} {
    if {$mode eq "func"} {
      error "no clock arrives at $name"
    }
    # Allow a sink without a clock in shift mode only in the divider and its reset synchronizer, which take the
    # held core_clk ahead of the clock muxes and stay still.
    if {![string match u_tx_divider.u_toggle/* $name] && ![string match u_divider_reset_sync.* $name]} {
      error "no clock arrives at $name in $mode mode"
    }
    lappend still $name
    puts $sink_channel "$corner,$mode,none,$kind,$name,,"
    continue
  }
  dict for {clock times} $found {
    lassign $times early late
    set domain $clock
    if {$clock eq "core_clk" && $name eq $early_sink} {
      set domain core_clk_early
    }
    dict lappend domains $domain [list $name $kind $early $late]
    puts $sink_channel "$corner,$mode,$domain,$kind,$name,[format_ps $early],[format_ps $late]"
  }
}
close $sink_channel
if {[llength $still]} {
  progress "[llength $still] sinks without a clock: [join [lrange $still 0 9] {, }]"
}

# Sum up each domain
# Take late arrivals throughout, so that the spread compares like with like.
set result [open $result_file w]
puts $result "corner $corner"
puts $result "mode $mode"
puts $result "macros $macro_count"
puts $result "gates $gate_count"
puts $result "still [llength $still]"
foreach domain [lsort [dict keys $domains]] {
  set entries [lsort -real -index 3 [dict get $domains $domain]]
  set first [lindex $entries 0]
  set last [lindex $entries end]
  set total 0.0
  set kinds {register 0 gate 0 macro 0}
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 3]}]
    dict incr kinds [lindex $entry 1]
  }
  set mean [expr {$total / [llength $entries]}]
  set spread [expr {[lindex $last 3] - [lindex $first 3]}]
  set registers [lsearch -all -inline -index 1 $entries register]
  set register_spread none
  if {[llength $registers]} {
    set register_spread [format_ps [expr {[lindex $registers end 3] - [lindex $registers 0 3]}]]
  }
  puts $result "domain $domain sinks [llength $entries] gates [dict get $kinds gate]\
    macros [dict get $kinds macro] min [format_ps [lindex $first 3]]\
    mean [format_ps $mean] max [format_ps [lindex $last 3]] spread [format_ps $spread]\
    register_spread $register_spread earliest [lindex $first 0] latest [lindex $last 0]"
  progress "$corner $mode $domain: [llength $entries] sinks, arrival [format_ps [lindex $first 3]] to\
    [format_ps [lindex $last 3]] ps, spread [format_ps $spread] ps, earliest [lindex $first 0],\
    latest [lindex $last 0]"
}
puts $result "end"
close $result
