# Functional change on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] routed_repair.tcl]
source $::env(ECO_EDITS)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Note the start
# Every cell and net of the routed layout is a start object. Start cells keep their places, and the timing
# repairs below may change only what the ECO adds.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [$net isDoNotTouch]
}
set touched {}
puts "ECO: [dict size $start_cells] start cells, [dict size $start_nets] start nets"
extract_corners $results/eco_start.spef
report_routed "before the ECO"

# Note the worst hold slack each way between cfg_clk and core_clk
# These paths set how far cfg_clk may skew against core_clk at the pins, and the change must not narrow that
# window, so the routed repair below keeps each way at least at its start value.
proc clock_window_slacks {} {
  set core [get_clocks {core_clk tx_clk}]
  set config [get_clocks cfg_clk]
  set slacks {}
  foreach {direction from to} [list cfg_to_core $config $core core_to_cfg $core $config] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay min] 0]
    if {$path eq ""} {
      error "eco: no hold path $direction"
    }
    dict set slacks $direction [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}
set ::window_start [clock_window_slacks]
dict for {direction slack} $::window_start {
  puts [format "ECO: worst hold slack %s %.1f ps at the start" $direction $slack]
}

# Clear room for the new cells
remove_fillers
global_route -start_incremental

# Add the new gates and registers
set new_cells {}
foreach {name master_name} $eco_new_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
# The database keeps the brackets of a register's name escaped, as the netlist reader wrote them, and the
# parasitics and timing views match instances by that form.
set new_registers {}
set clock_peers {}
foreach {name master_name peer} $eco_new_registers {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  lappend new_registers $inst
  dict set clock_peers [$inst getName] [find_inst $peer]
}
foreach {name pin net_name} $eco_connections {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect [net_named $net_name]
  dict set touched $net_name 1
}
puts "ECO: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# Remove the logic that the change leaves without loads
foreach name $eco_removed_cells {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach name $eco_removed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco: net $name still has pins after its cells were removed"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "ECO: [llength $eco_removed_cells] cells and $removed_nets nets removed"

# Place each new cell at the middle of the cells it connects to
# Cells that touch only new cells take their place in a later pass, once their neighbours have one.
set unplaced $new_cells
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lappend points [center $neighbour]
        }
      }
    }
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Hang the new registers on leaves of their own
# Most leaves of the core tree are clock-gate copies, and each holds up to the tree's cluster size, so the
# registers get new leaf buffers on an ungated branch: the branch of the ungated leaf nearest to them, whose
# registers arrive at about the core mean.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc ungated_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } elseif {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  return $leaves
}

# Split registers by the longer side of their spread until each part fits one leaf
proc split_registers {registers size} {
  if {[llength $registers] <= $size} {
    return [list $registers]
  }
  set xs [lmap inst $registers { lindex [center $inst] 0 }]
  set ys [lmap inst $registers { lindex [center $inst] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap inst $registers { list $inst [lindex [center $inst] $axis] }]] {
    lindex $pair 0
  }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 $half-1] $size] [split_registers [lrange $sorted $half end] $size]]
}

proc middle {insts} {
  set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [center $inst] 0 }]] / [llength $insts]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [center $inst] 1 }]] / [llength $insts]}]
  return [list $x $y]
}

set roots {}
foreach inst $new_registers {
  dict lappend roots [[clock_root [dict get $clock_peers [$inst getName]]] getName] $inst
}
set groups {}
set new_leaves {}
dict for {root_name registers} $roots {
  set leaves [ungated_leaves [$block findNet $root_name]]
  if {![llength $leaves]} {
    error "eco: the tree of $root_name has no ungated leaf"
  }
  foreach members [split_registers $registers $::env(CTS_CLUSTER_SIZE)] {
    set point [middle $members]
    set nearest [lindex [lsort -integer -index 1 [lmap leaf $leaves { list $leaf [distance [center $leaf] $point] }]] 0 0]
    set branch [[$nearest findITerm A] getNet]
    set index [llength $new_leaves]
    set leaf [odb::dbInst_create $block [$nearest getMaster] eco_clock_leaf_$index]
    set leaf_net [odb::dbNet_create $block eco_clock_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $members {
      [$inst findITerm CLK] connect $leaf_net
    }
    $leaf setLocation {*}$point
    $leaf setPlacementStatus PLACED
    lappend new_cells $leaf
    lappend new_leaves $leaf
    lappend groups $members
    dict set touched [$branch getName] 1
    dict set touched [$leaf_net getName] 1
    puts "ECO: leaf [$leaf getName] drives [llength $members] registers from [$branch getName], beside [$nearest getName]"
  }
}

# Stitch each group into the chain that passes nearest
# The group goes in ahead of the nearest scan flop, ordered from the flop that fed it, and takes that flop's
# scan enable.
proc nearest_scan_flop {point exclude} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $exclude} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend best [list $inst [distance [center $inst] $point]]
  }
  return [lindex [lsort -integer -index 1 $best] 0 0]
}

set stitched 0
foreach members $groups {
  set flop [nearest_scan_flop [middle $members] $new_registers]
  set scan_in [[$flop findITerm SI] getNet]
  set scan_enable [[$flop findITerm SE] getNet]
  set position [center [[$scan_in getFirstOutput] getInst]]
  set order {}
  set left $members
  while {[llength $left]} {
    set next [lindex [lsort -integer -index 1 [lmap inst $left { list $inst [distance [center $inst] $position] }]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set position [center $next]
  }
  [$flop findITerm SI] disconnect
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block eco_scan_[incr stitched]]
      [$inst findITerm QN] connect $previous
    }
    dict set touched [$previous getName] 1
  }
  [$flop findITerm SI] connect $previous
  dict set touched [$scan_in getName] 1
  dict set touched [$scan_enable getName] 1
  puts "ECO: [llength $order] registers stitched ahead of [$flop getName] after [[[$scan_in getFirstOutput] getInst] getName]"
}

# Legalize the new cells around the start cells
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
check_placement -verbose

# Route what the change touched
# Every net that gained or lost a pin loses its wires and is routed again. Nets whose pins stayed keep
# theirs, although the router may still move them where the new wiring needs room.
proc reroute {nets label} {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "ECO: $count nets to route again $label"
  return $count
}
reroute [dict keys $touched] "after the edits"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_routed "after the edits, on global routes"

# Repair the new logic only
# Start cells and the start nets that the change left alone are held, so the repair can only size the new
# cells and buffer the new or touched nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set repaired [[$iterm getNet] getName] 1
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
reroute [dict keys $repaired] "after the repair"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
estimate_parasitics -global_routing
report_routed "after the repair, on global routes"

# Route in detail, then time the extracted wires
# The constraints are read again, so that the port budgets count from the mean clock arrival on these wires.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set spef $results/eco.spef
extract_corners $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_routed "after detailed routing"

# Give the mean of the rising core_clk edge's early and late arrivals at some pins
proc core_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
      error "eco: no rising core_clk edge at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay each new leaf to the registers' mean arrival
# A delay buffer goes in ahead of a leaf while its registers come earlier than the mean of every core_clk
# register by more than half a buffer. A leaf that comes late stays, and the clock report shows it.
proc balance_new_leaves {} {
  set corner [lindex $::env(CORNERS) 0]
  set target [mean_clock_arrival core_clk $corner]
  foreach leaf $::new_leaves {
    set pins {}
    foreach iterm [[output_net $leaf] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lassign [$leaf getLocation] x y
    set arrival [core_arrival $pins $corner]
    set first $arrival
    set step 15.0
    set added 0
    while {$target - $arrival > $step / 2.0} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [$leaf getName]/A] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_clock_delay_buffer -net_name eco_clock_delay
      incr added
      set before $arrival
      set arrival [core_arrival $pins $corner]
      set step [expr {$arrival - $before}]
      if {$step <= 0 || $added > 10} {
        error "eco: [$leaf getName] does not reach $target ps"
      }
    }
    puts [format "ECO: %s registers at %.1f ps, %.1f ps before %d delay buffers, core_clk mean %.1f ps at %s" \
      [$leaf getName] $arrival $first $added $target $corner]
  }
}

# Keep the clock window
# A path between cfg_clk and core_clk whose hold slack fell below the start's worst, through a new load on
# the capture tree's branch or a lighter net ahead of it, gets a delay buffer ahead of its endpoint, where
# its setup slack allows.
proc keep_clock_window {} {
  set core [get_clocks {core_clk tx_clk}]
  set config [get_clocks cfg_clk]
  set corner [lindex $::env(CORNERS) 0]
  foreach {direction from to} [list cfg_to_core $config $core core_to_cfg $core $config] {
    set target [dict get $::window_start $direction]
    for {set round 0} {$round < 4} {incr round} {
      set paths [find_timing_paths -from $from -to $to -path_delay min -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $target]
      if {![llength $paths]} break
      foreach path $paths {
        set pin [get_full_name [$path pin]]
        set setup [get_property [get_pins $pin] slack_max]
        set slack [sta::time_sta_ui [$path slack]]
        if {$setup < 40.0} {
          error [format "eco: %s %s has %.1f ps of hold slack and too little setup slack for a delay buffer" \
            $direction $pin $slack]
        }
        set iterm [[ord::get_db_block] findITerm $pin]
        set endpoint [$iterm getInst]
        [$iterm getNet] setDoNotTouch 0
        $endpoint setDoNotTouch 0
        lassign [$endpoint getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
          -location [list [microns $x] [microns $y]] -buffer_name eco_window_buffer -net_name eco_window
        $endpoint setDoNotTouch 1
        puts [format "ECO: delay buffer ahead of %s, %s hold slack %.1f ps against %.1f ps at the start" \
          $pin $direction $slack $target]
      }
    }
    set worst [dict get [clock_window_slacks] $direction]
    puts [format "ECO: worst hold slack %s %.1f ps, %.1f ps at the start" $direction $worst $target]
    if {$worst < $target} {
      error "eco: the $direction hold slack stays below its start value"
    }
  }
}

# Repair hold and setup on the extracted wires
set rounds 0
set edits {balance_new_leaves; keep_clock_window}
while {$rounds < 2} {
  set changed [repair_routed 2 $reports/eco_routed_congestion.rpt $reports/eco_routed_drc.rpt [list eval $edits]]
  set edits {}
  if {!$changed} break
  extract_corners $spef
  report_routed "after routed repair round [incr rounds]"
}

# Repair antennas where the new wiring broke the rule
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1
}
if {[check_antennas]} {
  error "eco: antenna violations remain after three rounds"
}

# Fill, restore the start cells' status and write the result
filler_placement $::env(FILL_CELLS)
global_connect
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $state status dont_touch
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
}
dict for {name dont_touch} $start_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch $dont_touch
  }
}
check_placement
extract_corners $spef
report_routed "after the ECO"
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
