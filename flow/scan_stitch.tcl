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
}
dict for {root flops} $trees {
  puts "Scan stitch: [llength $flops] flops on the tree of $root"
}

# Merge the two smallest trees while there are more trees than chains
# Input lane trees are never merged. Merged trees share chains through lockup latches.
set groups [lmap root [dict keys $trees] { list $root }]
proc group_size {trees group} {
  set size 0
  foreach root $group {
    incr size [llength [dict get $trees $root]]
  }
  return $size
}
while {[llength $groups] > $chain_count} {
  set ranked {}
  foreach group $groups {
    if {![regexp {rx_clock_mux} $group]} {
      lappend ranked [list [group_size $trees $group] $group]
    }
  }
  if {[llength $ranked] < 2} {
    error "scan stitch: [llength $groups] clock trees do not fit $chain_count chains"
  }
  lassign [lsort -integer -index 0 $ranked] first second
  set first [lindex $first 1]
  set second [lindex $second 1]
  set groups [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $groups $first] $second]
  lappend groups [concat $first $second]
}

# Share the chains out so that the longest chain is as short as it can be
set shares [lrepeat [llength $groups] 1]
for {set spare [expr {$chain_count - [llength $groups]}]} {$spare > 0} {incr spare -1} {
  set longest -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set length [expr {int(ceil([group_size $trees [lindex $groups $index]] / double([lindex $shares $index])))}]
    if {$length > $longest} {
      set longest $length
      set chosen $index
    }
  }
  lset shares $chosen [expr {[lindex $shares $chosen] + 1}]
}

# Order each group's flops in a serpentine over bands of the core, and cut the order into its chains
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
set chains {}
foreach group $groups share $shares {
  set order {}
  foreach root $group {
    lappend order {*}[serpentine [dict get $trees $root] $band_height]
  }
  set length [expr {int(ceil([llength $order] / double($share)))}]
  for {set start 0} {$start < [llength $order]} {incr start $length} {
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  }
}
if {[llength $chains] != $chain_count} {
  error "scan stitch: [llength $chains] chains made, not $chain_count"
}

# Pair the chains with the scan ports from west to east
set ranked {}
foreach chain $chains {
  set sum 0
  foreach flop $chain {
    incr sum [lindex [$flop getLocation] 0]
  }
  lappend ranked [list [expr {$sum / [llength $chain]}] $chain]
}
set chains [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
set ranked {}
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ranked [list [$box xMin] $index]
}
set indexes [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]

# Stitch each chain from scan_in to scan_out
# A lockup latch, open while its clock is low, joins two flops of different trees. It takes the clock of the
# flop before it.
set scan_mode [[$block findBTerm scan_mode] getNet]
set latches 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains index $indexes {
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
      set net [odb::dbNet_create $block $name]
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
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$box xMin] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  puts $report "chain $index: [llength $chain] flops, [clock_root [[lindex $chain 0] findITerm CLK]],\
    first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
}
close $report

# Connect the lockup latches and scan_out gates to the supplies
global_connect
puts "Scan stitch: $chain_count chains of [llength [join $chains]] flops, $latches lockup latches"
