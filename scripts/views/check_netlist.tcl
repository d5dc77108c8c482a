# Netlist, constraints and parasitics read back in the timer

source [file join [file dirname [info script]] common.tcl]

set corner [require_env TIMING_CORNER]
set netlist [require_env NETLIST]
set platform [require_env FLOW_HOME]/platforms/asap7
read_corner_libraries $platform $corner
# The lines below this mark are held to have no warning.
puts "check_netlist: libraries read"

# Link the netlist
read_verilog $netlist
link_design mctnr
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]
puts "check_netlist: $netlist links with $instances instances and $ports ports"

# Read the constraints
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  read_sdc $::env(SDC_FILE)
  puts "check_netlist: read $::env(SDC_FILE), clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

# Read the parasitics and check that every driver with a load is annotated
# Outputs that drive nothing, such as unused carry outputs, the macros' spare read bits and the spare cells' outputs, have no wire.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in:\n$annotation"
  }
  set loaded {}
  set unloaded 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    # An output with no net at all, such as a spare cell's, comes back as NULL.
    set ends 0
    if {$net ne "" && $net ne "NULL"} {
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$ends < 2} {
      incr unloaded
      continue
    }
    lappend loaded $name
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no parasitics in $::env(PARASITICS), such as [lrange $loaded 0 4]"
  }
  puts "check_netlist: every driver with a load annotated from $::env(PARASITICS), $unloaded without loads"
}

# Time the block
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  puts [format "check_netlist: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "check_netlist: PASS"
