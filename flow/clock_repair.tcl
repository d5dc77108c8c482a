# Clock tree completion and timing repair

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock repair: [$inst getName] drives no net"
}

# Give the mean of the rising clock edge's early and late arrivals at some pins
proc rise_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "clock repair: no rising $clock edge at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Add delay buffers until a measured arrival comes within a share of a buffer's delay of the target
# The share is half a buffer unless given. The first step counts as 20 ps, about a BUFx2 at SS, so that
# an arrival already near its target gets no buffer.
proc pad {name measure insert target {share 0.5}} {
  set added 0
  set step 20.0
  set arrival [{*}$measure]
  while {$target - $arrival > $step * $share} {
    {*}$insert
    incr added
    estimate_parasitics -placement
    set before $arrival
    set arrival [{*}$measure]
    set step [expr {max($step, $arrival - $before)}]
    if {$added > 40} {
      error "clock repair: $name needs over 40 delay buffers"
    }
  }
  puts [format "Clock repair: %s arrives at %.1f ps after %d delay buffers" $name $arrival $added]
  return $arrival
}

proc delay_after {driver place} {
  set net [output_net $driver]
  lassign [$place getLocation] x y
  insert_buffer -buffer_cell $::clock_delay_cell -net [$net getName] -location [list [microns $x] [microns $y]] \
    -buffer_name clock_delay_buffer -net_name clock_delay
}

proc delay_before {pins place} {
  lassign [$place getLocation] x y
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name clock_delay_buffer -net_name clock_delay
}
set ::clock_delay_cell BUFx2_ASAP7_75t_L

# Clock each synchronizer's two stages from one leaf
# Where the tree gave them different leaves, the second stage joins the first one's.
set joined 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*\.)u_stage2$} [$inst getName] -> prefix]} continue
  set first [$block findInst ${prefix}u_stage1]
  if {$first eq "NULL"} continue
  set leaf [[$first findITerm CLK] getNet]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $leaf} {
    $pin disconnect
    $pin connect $leaf
    incr joined
  }
}
puts "Clock repair: $joined synchronizer second stages moved to their first stage's leaf"

# Read the constraints again
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance core_clk to tx_clk at the slow corner
# The divider's own cells put the tx leaves behind the core leaves when both trees are built, so delay
# buffers go in after the core_clk multiplexer, ahead of the trunk, until core_clk catches up.
set tx_mean [mean_clock_arrival tx_clk $corner]
set core_mux [$block findInst u_core_clock_mux.u_cell]
set core_mean [pad core_clk [list mean_clock_arrival core_clk $corner] [list delay_after $core_mux $core_mux] $tx_mean]
puts [format "Clock repair: core_clk mean arrival %.1f ps, tx_clk %.1f ps at %s" $core_mean $tx_mean $corner]

# Clock the SRAMs from a branch of their own at the core_clk tap
# A root buffer beside the tap feeds one buffer for each half of the macro band, and each SRAM gets a leaf
# buffer at its clock pin. The tree's own nets then carry no long wires to the band. Delay buffers ahead of
# the root bring the pins within reach of their leaves, which then land each pin 12 ps ahead of the
# registers' mean. The routing step lands them again on the extracted wires.
source [file join [file dirname [info script]] sram_clock.tcl]
set tap [$block findInst $::clock_core_tap]
lassign [$tap getLocation] tap_x tap_y
set macro_pins {}
set halves {west {} east {}}
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect [output_net $tap]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend halves [expr {$pin_x < $tap_x ? "west" : "east"}] [list $inst_name/$pin_name $pin_x $pin_y]
  lappend macro_pins $inst_name/$pin_name
}
set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $macro_pins \
  -location [list [microns $tap_x] [microns $tap_y]] -buffer_name clock_macro_root_buffer -net_name clock_macro_root]
set root [$block findInst [get_full_name $root]]
set leaves {}
dict for {half entries} $halves {
  if {![llength $entries]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / [llength $entries]}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap entry $entries { lindex $entry 0 }] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_macro_${half}_buffer -net_name clock_macro_$half
  foreach entry $entries {
    lassign $entry pin x y
    set leaf [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name clock_macro_leaf_buffer -net_name clock_macro_leaf]
    lappend leaves $pin [$block findInst [get_full_name $leaf]]
  }
}
estimate_parasitics -placement
set target [expr {[mean_clock_arrival core_clk $corner] - $::sram_lead}]
pad "SRAM clock pins" [list rise_arrival $macro_pins core_clk $corner] [list delay_before [list [$root getName]/A] $tap] \
  [expr {$target - $::sram_lead}]

# Land each SRAM clock pin on the target by its leaf
foreach {pin leaf} $leaves {
  land_sram_clock $pin [$leaf getName] $target $corner {estimate_parasitics -placement}
}

# Balance cfg_clk and tx_clk to core_clk at the slow corner
# Delay buffers go in above each tree's root: after the cfg_clk multiplexer, and on the early branch ahead
# of the divider.
set cfg_mux [$block findInst u_cfg_clock_mux.u_cell]
pad cfg_clk [list mean_clock_arrival cfg_clk $corner] [list delay_after $cfg_mux $cfg_mux] $core_mean
# core_clk was padded to meet tx_clk, so tx_clk gets a buffer only when it is a whole buffer behind.
set toggle [$block findInst u_tx_divider.u_toggle]
pad tx_clk [list mean_clock_arrival tx_clk $corner] [list delay_after [$block findInst $::clock_tx_branch] $toggle] \
  $core_mean 1.0

# Delay the divider's reset synchronizer to the core tree
# Its branch leaves the core_clk pin beside the divider's, about 200 ps ahead of the registers' mean.
set reset_sync [$block findInst $::clock_reset_sync]
set reset_sync_pins {}
foreach iterm [[output_net $reset_sync] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend reset_sync_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
pad "divider reset synchronizer" [list rise_arrival $reset_sync_pins core_clk $corner] \
  [list delay_before [list $::clock_reset_sync/A] $reset_sync] $core_mean

# Balance scan_clk into the tx and rx trees
# In shift mode these trees take scan_clk without the divider or the core trunk ahead of them and come
# early, and the tx launch flops then break the scan hold budget at the lane ports. Delay buffers go ahead
# of each multiplexer's scan input until its registers see scan_clk at the mean of all registers. The
# functional clocks do not pass them. The placement's estimate reads these branches slow, so the routing
# step adds the rest on extracted wires.
set scan_mean [mean_clock_arrival scan_clk $corner]
foreach {clock mux_name} {tx_clk u_tx_divider.u_tx_clock_mux.u_cell rx_clk_0 u_rx_clock_mux_0.u_cell
    rx_clk_1 u_rx_clock_mux_1.u_cell rx_clk_2 u_rx_clock_mux_2.u_cell rx_clk_3 u_rx_clock_mux_3.u_cell} {
  set pins [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
  set mux [$block findInst $mux_name]
  pad "scan_clk behind $mux_name" [list rise_arrival $pins scan_clk $corner] [list delay_before [list $mux_name/B1] $mux] \
    $scan_mean
}
detailed_placement
estimate_parasitics -placement

# Report the trees
foreach scene $::env(CORNERS) {
  report_clock_latency -clocks {core_clk cfg_clk tx_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} -scenes $scene
}
foreach clock {core_clk cfg_clk tx_clk} {
  puts [format "Clock repair: %s mean arrival %.1f ps at %s" $clock [mean_clock_arrival $clock $corner] $corner]
}

# Keep every input pin on its one buffer
# The repair would otherwise move loads of the reset's port buffer onto the pin's own net, where they meet
# the pin without a buffer.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  $net setDoNotTouch 1
  incr kept
}
puts "Clock repair: $kept input pin nets kept as they are"

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene $::env(CORNERS) {
  report_check_types -max_delay -min_delay -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
