# LVS netlist read back with the cells' abstracts

source [file join [file dirname [info script]] common.tcl]

set netlist [require_env NETLIST]
set platform [require_env FLOW_HOME]/platforms/asap7

# Read the kit's and the macros' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
# The lines below this mark are held to have no warning.
puts "check_lvs_netlist: abstracts read"

# Link the netlist
read_verilog $netlist
link_design mctnr
set block [ord::get_db_block]
puts "check_lvs_netlist: $netlist links with [llength [$block getInsts]] instances"

# Check that every supply pin of every instance is on its supply net
set supplies 0
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    incr supplies
  }
}
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on VDD or VSS, such as [lrange $faults 0 4]"
}
foreach name {VDD VSS} {
  if {[$block findBTerm $name] eq "NULL"} {
    error "the netlist has no port $name"
  }
}
puts "check_lvs_netlist: $supplies supply pins on VDD and VSS, both ports present"
puts "check_lvs_netlist: PASS"
