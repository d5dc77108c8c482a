# Clock tree plan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Price clock wires on M5
# The platform's clock estimate assumes a thin layer, and the clock nets route on M4 to M7.
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock tree: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock tree: [$inst getName] drives no net"
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Move a cell to a point in microns; detailed placement legalizes it later
proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no clock pin"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

# Split a list of {x y item} by the longer side until every part holds at most size items and, where a
# span is given, is no wider or taller than the span
proc split_points {points size {span 0}} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && ($span <= 0 || max($width, $height) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $size $span] [split_points [lrange $sorted $half end] $size $span]]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from the registers. They
# get a branch of the core_clk tree once it is built.
set ::clock_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [clock_pin $inst]
  lappend ::clock_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::clock_macro_pins] SRAM clock pins detached"

# Take the clock-path kit cells to SLVT
# The wrappers instantiate RVT cells, which take about half as long again as SLVT on the way from the
# clock ports to the trees. The swap keeps each cell's function and pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clock_gate [string match ICG* [[$inst getMaster] getName]]
  if {!$clock_gate && ![regexp {(^|\.)u_(core|cfg|rx|tx)_clock_mux(_\d)?\.u_cell$|^u_tx_divider\.u_(toggle|gate)$} $name]} continue
  set master_name [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  set master [$db findMaster $master_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "clock tree: cannot take $name to $master_name"
  }
  $inst setDoNotTouch $kept
  incr swapped
}
puts "Clock tree: $swapped clock-path kit cells and clock gates taken to SLVT"

# Copy each clock gate for every cluster of its registers
# The gates take the place of the tree's leaf buffers: each copy drives one cluster of nearby registers
# and hangs on the tap's tree beside the plain clusters, so that gated and plain registers are clocked
# alike. One gate in front of a whole group would add a tree of 60 to 110 ps behind it, which the tree
# builder does not balance against the plain registers. The copies share the gate's inputs.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  if {$gated_net ne "NULL"} {
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks [pin_point $iterm]
      }
    }
  }
  if {![llength $sinks]} {
    error "clock tree: clock gate [$inst getName] drives no register"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $gate_master
  set clusters [split_points $sinks $::env(CTS_CLUSTER_SIZE) [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]]
  move_to $inst {*}[centroid [lmap point [lindex $clusters 0] { lindex $point 2 }]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set iterms [lmap point $cluster { lindex $point 2 }]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    move_to $copy {*}[centroid $iterms]
    incr copies
  }
  incr gates
}
puts "Clock tree: $gates clock gates with $copies copies, one for each cluster of at most $::env(CTS_CLUSTER_SIZE) registers within $::env(CTS_CLUSTER_DIAMETER) um"

# Put the clock multiplexers at their ports
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
lassign [port_location core_clk] core_port_x core_port_y
move_to [find_inst u_core_clock_mux.u_cell] $core_port_x $core_bottom
move_to [find_inst u_core_clock_mux.u_select_inverter] [expr {$core_port_x - 1.0}] $core_bottom
lassign [port_location cfg_clk] cfg_port_x cfg_port_y
move_to [find_inst u_cfg_clock_mux.u_cell] $cfg_port_x $core_bottom
move_to [find_inst u_cfg_clock_mux.u_select_inverter] [expr {$cfg_port_x - 1.0}] $core_bottom

# Buffer scan_clk at its port
# The port's net reaches every clock multiplexer across the die, and no tree is built on it.
lassign [port_location scan_clk] scan_port_x scan_port_y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[[$block findBTerm scan_clk] getNet] getName] \
  -location [list $scan_port_x $core_bottom] -buffer_name scan_clock_buffer -net_name scan_clock_port

# Cluster the lanes at their pins
source [file join [file dirname [info script]] lane_clusters.tcl]

# Put the divider at the middle of the tx leaves
# Its toggle register is a point of the tx_clk tree and hangs on an early branch of core_clk, taken at the port.
set tx_net [output_net [find_inst u_tx_divider.u_tx_clock_mux.u_cell]]
set tx_sinks {}
foreach iterm [$tx_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend tx_sinks $iterm
  }
}
lassign [centroid $tx_sinks] divider_x divider_y
set toggle [find_inst u_tx_divider.u_toggle]
move_to $toggle $divider_x $divider_y
foreach name {u_tx_divider.u_gate u_tx_divider.u_tx_clock_mux.u_cell u_tx_divider.u_tx_clock_mux.u_select_inverter} {
  move_to [find_inst $name] [expr {$divider_x + 1.0}] $divider_y
}
puts [format "Clock tree: divider at (%.1f, %.1f) with %d tx sinks" $divider_x $divider_y [llength $tx_sinks]]

# Give the divider's reset synchronizer a branch of its own at the core_clk pin
# It takes core_clk ahead of the core clock mux, because it must run in shift mode too, so it cannot join the
# core tree. The repair step delays the branch to the core tree's mean arrival.
set reset_sync_iterms {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in {u_core_clock_mux.u_cell u_tx_divider.u_toggle}} continue
  if {![string match u_divider_reset_sync.* [$inst getName]]} {
    error "clock tree: [$inst getName] takes the core_clk pin"
  }
  lappend reset_sync_iterms $iterm
}
if {[llength $reset_sync_iterms] != 2} {
  error "clock tree: the divider's reset synchronizer has [llength $reset_sync_iterms] registers on the core_clk pin"
}
set branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [pin_name [clock_pin $toggle]]] \
  -location [list $divider_x $divider_y] -buffer_name clock_tx_branch_buffer -net_name clock_tx_branch]
set reset_sync [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL \
  -load_pins [lmap iterm $reset_sync_iterms { pin_name $iterm }] -location [centroid $reset_sync_iterms] \
  -buffer_name clock_reset_sync_buffer -net_name clock_reset_sync]
set branch_port [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL \
  -load_pins [list [get_full_name $branch]/A [get_full_name $reset_sync]/A] \
  -location [list [expr {$core_port_x + 3.0}] $core_bottom] -buffer_name clock_tx_port_buffer -net_name clock_tx_port]

# Repeat scan_clk toward the lane multiplexers
# One repeater beside the four rx multiplexers at the west edge and one beside the divider keep the long
# scan_clk wires on strong drivers.
set west_pins {}
set west_y 0.0
foreach lane {0 1 2 3} {
  lappend west_pins u_rx_clock_mux_$lane.u_cell/B1
  set west_y [expr {$west_y + [microns [lindex [[find_inst u_rx_clock_mux_$lane.u_cell] getLocation] 1]] / 4.0}]
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $west_pins -location [list [expr {$core_left + 9.0}] $west_y] \
  -buffer_name scan_clock_west_buffer -net_name scan_clock_west
insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [list u_tx_divider.u_tx_clock_mux.u_cell/B1] \
  -location [list [expr {$divider_x + 2.0}] $divider_y] -buffer_name scan_clock_east_buffer -net_name scan_clock_east

# Run the core_clk trunk from the multiplexer at the port to the middle of the core
# The tap buffer takes over every sink of the multiplexer, and the trunk buffer beside the multiplexer
# drives the long wire to it.
set center_x [expr {($core_left + $core_right) / 2.0}]
set center_y [expr {($core_bottom + $core_top) / 2.0}]
set core_mux [find_inst u_core_clock_mux.u_cell]
set tap [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [[output_net $core_mux] getName] \
  -location [list $center_x $center_y] -buffer_name clock_core_tap_buffer -net_name clock_core_tap]
set trunk [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [[output_net $core_mux] getName] \
  -location [list $core_port_x [expr {$core_bottom + 2 * $row_height}]] -buffer_name clock_core_trunk_buffer \
  -net_name clock_core_trunk]

# Route the two long trunk wires at double width and spacing
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach driver [list $trunk $branch_port] {
  assign_ndr -ndr clock_trunk -net [[output_net [find_inst [get_full_name $driver]]] getName]
}

set ::clock_core_tap [get_full_name $tap]
set ::clock_tx_branch [get_full_name $branch]
set ::clock_reset_sync [get_full_name $reset_sync]
set tap_net [output_net [find_inst $::clock_core_tap]]

puts [format "Clock tree: core_clk tap at (%.1f, %.1f) drives %d pins" $center_x $center_y [llength [$tap_net getITerms]]]

# Put each synchronizer's second stage beside its first
# Nothing may stand between the two stages, so their hold rests on the clock alone. Side by side they
# fall into one cluster of the tree.
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*\.)u_stage2$} $name -> prefix]} continue
  set first [$block findInst ${prefix}u_stage1]
  if {$first eq "NULL"} continue
  lassign [$first getLocation] x y
  move_to $inst [microns [expr {$x + [[$first getMaster] getWidth]}]] [microns $y]
  incr pairs
}
puts "Clock tree: $pairs synchronizer pairs put side by side"

# Build the scan enable tree and legalize the moved and new cells
source [file join [file dirname [info script]] scan_enable_tree.tcl]
detailed_placement

# Hand the tree builder its root nets
# Every other clock net above these roots is the plan's own and stays as it is.
set roots [list [$tap_net getName] [[output_net [find_inst u_cfg_clock_mux.u_cell]] getName] [$tx_net getName]]

foreach lane {0 1 2 3} {
  lappend roots [[output_net [find_inst u_rx_clock_mux_$lane.u_cell]] getName]
}

set ::env(CTS_ARGS) [list -clk_nets $roots \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
puts "Clock tree: [llength $roots] root nets: $roots"
