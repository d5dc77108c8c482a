# Lane clock and bit balance

set check lane_table
source [file join [file dirname [info script]] timing_session.tcl]
set result_file [require_env RESULT_FILE]
set bit_file [require_env BIT_FILE]

# Map each register to its clock pin
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

# Find the register at the far end of a lane pin
proc lane_register {port direction} {
  global clock_pin_of
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100]
  }
  set registers {}
  foreach end $ends {
    if {$direction eq "in"} {
      set pin [$end pin]
    } else {
      set pin [[[$end path] start_path] pin]
    }
    set inst [get_full_name [$pin instance]]
    if {![dict exists $clock_pin_of $inst]} {
      error "[get_full_name $port] meets [get_full_name $pin], which is no register"
    }
    dict set registers $inst [list $pin [dict get $clock_pin_of $inst]]
  }
  if {[dict size $registers] != 1} {
    error "[get_full_name $port] meets [dict size $registers] registers, not one: [dict keys $registers]"
  }
  return [list [lindex [dict keys $registers] 0] {*}[lindex [dict values $registers] 0]]
}

# Give {early late} of a clock's rising edge at a pin
proc rising_edge_at {pin clock} {
  set found [rising_arrivals $pin]
  if {![dict exists $found $clock]} {
    error "no rising edge of $clock arrives at [get_full_name $pin]"
  }
  return [dict get $found $clock]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Measure every lane
# Spreads and skews are taken over early and over late arrivals apart, never across the two, because the
# data and the forwarded clock share the path from core_clk through the divider.
set result [open $result_file w]
set bits [open $bit_file w]
puts $result "corner $corner"
puts $bits "corner,lane,port,register,clock_early_ps,clock_late_ps,data_early_ps,data_late_ps"
foreach lane {0 1 2 3} {
  foreach direction {in out} {
    if {$direction eq "in"} {
      set name rx_$lane
      set clock rx_clk_$lane
      set ports [get_ports [list rx_data_${lane}* rx_flag_$lane]]
    } else {
      set name tx_$lane
      set clock tx_clk
      set ports [get_ports [list tx_data_${lane}* tx_flag_$lane]]
    }
    if {[llength $ports] != 11} {
      error "lane $name has [llength $ports] pins, not 11"
    }
    set clock_early {}
    set clock_late {}
    set data_early {}
    set data_late {}
    foreach port $ports {
      lassign [lane_register $port $direction] register data_pin clock_pin
      lassign [rising_edge_at $clock_pin $clock] early late
      lappend clock_early $early
      lappend clock_late $late
      set port_pin [sta::get_port_pin_error port $port]
      if {$direction eq "in"} {
        # time the path from the pin to the capture register's data pin
        lassign [rising_edge_at $port_pin $clock] port_early port_late
        lassign [rising_edge_at $data_pin $clock] pin_early pin_late
        set early [expr {$pin_early - $port_early}]
        set late [expr {$pin_late - $port_late}]
      } else {
        lassign [rising_edge_at $port_pin $clock] early late
      }
      lappend data_early $early
      lappend data_late $late
      puts $bits "$corner,$name,[get_full_name $port],$register,[format_ps [lindex $clock_early end]],[format_ps\
        [lindex $clock_late end]],[format_ps $early],[format_ps $late]"
    }
    set clock_spread [expr {max([spread $clock_early], [spread $clock_late])}]
    set bit_spread [expr {max([spread $data_early], [spread $data_late])}]
    set line "lane $name bits [llength $ports] clock_spread [format_ps $clock_spread] bit_spread [format_ps $bit_spread]"
    set message "$corner $name: clock spread [format_ps $clock_spread] ps, bit spread [format_ps $bit_spread] ps"

    # Compare each output bit with the forwarded clock's rising edge at its pin
    if {$direction eq "out"} {
      set forwarded [sta::get_port_pin_error port [get_ports tx_clk_$lane]]
      lassign [rising_edge_at $forwarded tx_clk_$lane] forwarded_early forwarded_late
      set skews {}
      foreach early $data_early late $data_late {
        lappend skews [expr {$early - $forwarded_early}] [expr {$late - $forwarded_late}]
      }
      set skew_min [tcl::mathfunc::min {*}$skews]
      set skew_max [tcl::mathfunc::max {*}$skews]
      append line " forwarded_early [format_ps $forwarded_early] forwarded_late [format_ps $forwarded_late]"
      append line " skew_min [format_ps $skew_min] skew_max [format_ps $skew_max]"
      append message ", clock to data [format_ps $skew_min] to [format_ps $skew_max] ps"
    }
    puts $result $line
    progress $message
  }
}
puts $result "end"
close $result
close $bits
