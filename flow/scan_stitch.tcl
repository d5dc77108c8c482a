# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Place the cells roughly
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Find the clock tree root of a clock pin
# Follow the net upstream through buffers, inverters and clock gates, to a port or to the first other cell,
# which is the clock multiplexer of the domain.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_roots([$net getName])]} {
      return $::clock_roots([$net getName])
    }
    set start [$net getName]
    foreach bterm [$net getBTerms] {
      return [set ::clock_roots($start) [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [set ::clock_roots($start) [$inst getName]]
    }
  }
  error "scan stitch: the clock of [[$iterm getInst] getName] has no driver"
}

# Group the scan flops by clock tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {\.u_stage[12]$} [$inst getName]]} {
    error "scan stitch: synchronizer stage [$inst getName] is a scan flop"
  }
  dict lappend trees [clock_root [$inst findITerm CLK]] $inst
  lassign [$inst getLocation] ::x($inst) ::y($inst)
}
set total 0
dict for {root flops} $trees {
  puts "Scan stitch: [llength $flops] flops on the tree of $root"
  incr total [llength $flops]
}

# Size the chains from the flop count
set ::length [expr {$total / $chain_count}]
set ::longer [expr {$total % $chain_count}]
puts "Scan stitch: $total flops in $chain_count chains of $::length or [expr {$::length + 1}] flops"
proc take_length {} {
  if {$::longer > 0} {
    incr ::longer -1
    return [expr {$::length + 1}]
  }
  return $::length
}

# Sort flops by x, and order them in a serpentine over bands of the box they fill
# The band height sqrt(3 * area / flops) balances the steps along a band against the turns between bands.
proc by_x {flops} {
  return [lmap entry [lsort -integer -index 0 [lmap flop $flops { list $::x($flop) $flop }]] { lindex $entry 1 }]
}
proc serpentine {flops upward} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops { set ::x($flop) }]
  set ys [lmap flop $flops { set ::y($flop) }]
  set low [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) \
    * ([tcl::mathfunc::max {*}$ys] - $low + 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $area / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    set row [expr {($::y($flop) - $low) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$::x($flop) : $::x($flop)}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Order a stripe up its west half and down its east half, so that it starts and ends at the south
proc stripe_order {flops} {
  set sorted [by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 $half-1] 1] [serpentine [lrange $sorted $half end] 0]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
proc chain_length {chain} {
  set sum 0
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    incr sum [expr {abs($::x($flop) - $::x($previous)) + abs($::y($flop) - $::y($previous))}]
  }
  return $sum
}

# Locate the scan ports and the scan_out gates, which stand on the core edge below their pins
set core_bottom [[$block getCoreArea] yMin]
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set ::scan_in_at($index) [list [$box xCenter] [$box yCenter]]
  set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set ::gate_at($index) [list [$box xMin] $core_bottom]
}
proc port_length {chain index} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  return [expr {[distance $::scan_in_at($index) [list $::x($first) $::y($first)]] \
    + [distance [list $::x($last) $::y($last)] $::gate_at($index)]}]
}
proc stitched_length {chains indexes} {
  set sum 0
  foreach chain $chains index $indexes {
    incr sum [expr {[chain_length $chain] + [port_length $chain $index]}]
  }
  return $sum
}

# Lay out the release 1 stitch for comparison
# It gave every tree chains of its own, cut from a serpentine over 10 um bands, paired with the ports from
# west to east.
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
set roots [dict keys $trees]
set shares [lrepeat [llength $roots] 1]
for {set spare [expr {$chain_count - [llength $roots]}]} {$spare > 0} {incr spare -1} {
  set longest -1
  for {set position 0} {$position < [llength $roots]} {incr position} {
    set size [expr {int(ceil([llength [dict get $trees [lindex $roots $position]]] \
      / double([lindex $shares $position])))}]
    if {$size > $longest} {
      set longest $size
      set chosen $position
    }
  }
  lset shares $chosen [expr {[lindex $shares $chosen] + 1}]
}
set ranked {}
foreach root $roots share $shares {
  set keyed [lmap flop [dict get $trees $root] {
    set row [expr {$::y($flop) / $band_height}]
    list $row [expr {$row % 2 ? -$::x($flop) : $::x($flop)}] $flop
  }]
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set size [expr {int(ceil([llength $order] / double($share)))}]
  for {set start 0} {$start < [llength $order]} {incr start $size} {
    set chain [lrange $order $start [expr {$start + $size - 1}]]
    set sum 0
    foreach flop $chain {
      incr sum $::x($flop)
    }
    lappend ranked [list [expr {$sum / [llength $chain]}] $chain]
  }
}
set release_chains [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
set release_indexes [lmap entry [lsort -integer -index 0 [lmap index [array names ::scan_in_at] {
  list [lindex $::scan_in_at($index) 0] $index
}]] { lindex $entry 1 }]
set release_length [stitched_length $release_chains $release_indexes]

# Give each smaller tree whole chains while it has flops for them
# The longer chains go to these first, so that a tree leaves the smallest rest.
set ranked [lsort -integer -decreasing -index 1 [lmap root [dict keys $trees] {
  list $root [llength [dict get $trees $root]]
}]]
set fill [lindex $ranked 0 0]
set chains {}
set rests {}
foreach entry [lrange $ranked 1 end] {
  set root [lindex $entry 0]
  set flops [by_x [dict get $trees $root]]
  while {[llength $flops] > $::length} {
    set size [take_length]
    lappend chains [list [stripe_order [lrange $flops end-[expr {$size - 1}] end]] [list $root]]
    set flops [lrange $flops 0 end-$size]
  }
  if {[llength $flops]} {
    lappend rests [list $root $flops]
  }
}

# Top up each rest with fill flops, and make the other chains of fill flops alone
# Each rest takes the stripe of fill flops nearest its own mean x, in west to east order.
set fill_count [expr {$chain_count - [llength $chains]}]
if {$fill_count < [llength $rests]} {
  error "scan stitch: [llength $rests] trees share $fill_count chains"
}
set fill_flops [by_x [dict get $trees $fill]]
set slots [lrepeat $fill_count ""]
set next 0
set placed 0
foreach rest [lsort -integer -index 2 [lmap rest $rests {
  set sum 0
  foreach flop [lindex $rest 1] {
    incr sum $::x($flop)
  }
  set middle [expr {$sum / [llength [lindex $rest 1]]}]
  set west 0
  foreach flop $fill_flops {
    if {$::x($flop) >= $middle} break
    incr west
  }
  list {*}$rest [expr {$west * $fill_count / [llength $fill_flops]}]
}]] {
  set slot [expr {min(max([lindex $rest 2], $next), $fill_count - [llength $rests] + $placed)}]
  lset slots $slot [lrange $rest 0 1]
  set next [expr {$slot + 1}]
  incr placed
}

# Cut the fill tree into stripes from west to east, one for each remaining chain
set start 0
foreach slot $slots {
  set size [take_length]
  set rest {}
  set root ""
  if {$slot ne ""} {
    lassign $slot root rest
  }
  set count [expr {$size - [llength $rest]}]
  if {$count < 0} {
    error "scan stitch: $root has [llength $rest] flops left for a chain of $size"
  }
  set stripe [stripe_order [lrange $fill_flops $start [expr {$start + $count - 1}]]]
  incr start $count
  if {![llength $rest]} {
    lappend chains [list $stripe [list $fill]]
    continue
  }

  # Run the rest in the direction that ends nearer the stripe
  set up [serpentine $rest 1]
  set down [serpentine $rest 0]
  set head [list $::x([lindex $stripe 0]) $::y([lindex $stripe 0])]
  if {[distance [list $::x([lindex $down end]) $::y([lindex $down end])] $head] \
    < [distance [list $::x([lindex $up end]) $::y([lindex $up end])] $head]} {
    set up $down
  }
  lappend chains [list [concat $up $stripe] [expr {$count ? [list $root $fill] : [list $root]}]]
}
if {$start != [llength $fill_flops] || [llength $chains] != $chain_count} {
  error "scan stitch: [llength $chains] chains hold $start of [llength $fill_flops] flops of $fill"
}

# Pair the chains with the ports by the x of their ends, then swap pairs while that shortens the wires
set ranked [lmap chain $chains {
  set order [lindex $chain 0]
  list [expr {$::x([lindex $order 0]) + $::x([lindex $order end])}] $chain
}]
set chains [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
set orders [lmap chain $chains { lindex $chain 0 }]
set indexes [lmap entry [lsort -integer -index 0 [lmap index [array names ::scan_in_at] {
  list [expr {[lindex $::scan_in_at($index) 0] + [lindex $::gate_at($index) 0]}] $index
}]] { lindex $entry 1 }]
set improved 1
while {$improved} {
  set improved 0
  for {set first 0} {$first < $chain_count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $chain_count} {incr second} {
      set one [lindex $orders $first]
      set other [lindex $orders $second]
      set one_index [lindex $indexes $first]
      set other_index [lindex $indexes $second]
      if {[port_length $one $other_index] + [port_length $other $one_index] \
        < [port_length $one $one_index] + [port_length $other $other_index]} {
        lset indexes $first $other_index
        lset indexes $second $one_index
        set improved 1
      }
    }
  }
}
set stitched_length [stitched_length $orders $indexes]

# Stitch each chain from scan_in to scan_out
# A lockup latch, open while its clock is low, joins two flops of different trees. It takes the clock of the
# flop before it.
set scan_mode [[$block findBTerm scan_mode] getNet]
set latches 0
set rows {}
foreach chain $orders entry $chains index $indexes {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $chain {
    if {$previous ne "" && [clock_root [$previous findITerm CLK]] ne [clock_root [$flop findITerm CLK]]} {
      set name "scan_lockup_${index}_$latches"
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] $name]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      # Keep the net's name apart from the latch's, which a netlist simulator would otherwise flag
      set net [odb::dbNet_create $block "${name}_Q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_QN"]
      $output connect $net
    }
    set previous $flop
  }

  # Hand scan_out over from its tie cell to the last flop, through a gate that scan_mode opens
  # The port then stays low in the functional mode, as the RTL ties it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $net
  $scan_out connect $net
  $gate setLocation {*}$::gate_at($index)
  $gate setPlacementStatus PLACED
  set crossings [expr {[llength [lindex $entry 1]] - 1}]
  lappend rows [list $index [llength $chain] $crossings [join [lindex $entry 1] ", "] \
    [expr {([chain_length $chain] + [port_length $chain $index]) / [$block getDbUnitsPerMicron]}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Report the chains and their wire length
set microns [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "$chain_count chains of $total scan flops, $::length or [expr {$::length + 1}] flops each,\
  $latches lockup latches"
puts $report [format "%-6s %-6s %-6s %-10s %-10s %s" chain port flops crossings "wire (um)" trees]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index size crossings trees wire
  puts $report [format "%-6d %-6d %-6d %-10d %-10d %s" $index $index $size $crossings $wire $trees]
}
puts $report [format "Scan wire length, scan_in to scan_out gate on the global placement: %.0f um, against %.0f um\
  for the release 1 stitch (each tree on chains of its own, 10 um serpentine, ports paired west to east)" \
  [expr {double($stitched_length) / $microns}] [expr {double($release_length) / $microns}]]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index size crossings trees wire first last
  puts $report "chain $index: first $first, last $last"
}
close $report

# Connect the lockup latches and scan_out gates to the supplies
global_connect
puts "Scan stitch: $chain_count chains of $total flops, $latches lockup latches, scan wire\
  [expr {$stitched_length / $microns}] um, release 1 stitch [expr {$release_length / $microns}] um"
