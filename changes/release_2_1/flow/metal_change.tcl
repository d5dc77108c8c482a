# Metal-only change of release 2.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] routed_repair.tcl]
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_propagated_clock [all_clocks]

# Gate change
# A write to DROP_COUNT clears both loss counters. The register file's write commit and address decode
# meet start in one OAI21, and the counters' gates that took start (as ~start, and as ~start with the core
# reset) take the new nets instead. Each row is a spare cell and the net on each of its pins. The spares
# stand in cluster 3, the one nearest both the register file's write decode and the counters.
#   drop_clear_upper_n  = !(write_address[4] & write_address[5])
#   drop_clear_lower_n  = !(write_commit & write_address[7:6,3:0] == 0x34's bits)
#   counters_clear      = start | write to DROP_COUNT
#   counters_clear_n    = !counters_clear
#   counters_live       = !counters_clear & core reset released (net3556 is the core reset, active high)
set spare_cells {
  spare_3_nand2_0 NAND2x1 {A _036674_ B _036675_ Y drop_clear_upper_n}
  spare_3_nand2_1 NAND2x1 {A _045070_ B _036844_ Y drop_clear_lower_n}
  spare_3_oai21_0 OAI21x1 {A1 drop_clear_lower_n A2 drop_clear_upper_n B _036789_ Y counters_clear}
  spare_3_inv_0   INVx2   {A counters_clear Y counters_clear_n}
  spare_3_nor2_0  NOR2x1  {A counters_clear B net3556 Y counters_live_unbuffered}
  spare_3_buf4_0  BUFx4f  {A counters_live_unbuffered Y counters_live}
}

# Pins that leave start's nets
# _036789_ is !start and _046025_ is !start with the core reset released. These pins feed only the two
# counters' next states; the other loads of both nets stay.
set moved_pins {
  _094110_ A  _036789_ counters_clear_n
  _094155_ A2 _036789_ counters_clear_n
  _094108_ A  _046025_ counters_live
  _094129_ A2 _046025_ counters_live
  _094130_ B  _046025_ counters_live
  _094153_ A3 _046025_ counters_live
  _094154_ A2 _046025_ counters_live
  _100535_ B2 _046025_ counters_live
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal change: no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal change: $inst has no pin $pin"
  }
  return $iterm
}

# Give the hold slack at the fast corner of each path end between cfg_clk and core_clk under a bound
# Scan inputs are left out, because the chains shift on scan_clk alone.
proc window_slacks {from to bound} {
  set fast [lindex $::env(CORNERS) end]
  set slacks {}
  foreach path [find_timing_paths -from $from -to $to -path_delay min -scene $fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $bound] {
    set pin [get_full_name [$path pin]]
    if {[string match */SI $pin]} continue
    dict set slacks $pin [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}

proc window_directions {} {
  set core [get_clocks {core_clk tx_clk}]
  set config [get_clocks cfg_clk]
  return [list cfg_to_core $config $core 19.9 core_to_cfg $core $config 25.1]
}

# Note the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "Metal change: [dict size $start_cells] cells at the start"
extract_corners $results/change_start.spef
report_routed "before the change"
set window_start {}
foreach {direction from to bound} [window_directions] {
  dict set window_start $direction [window_slacks $from $to 60.0]
}

global_route -start_incremental

# Check the spares and cut their inputs from the tie net
set touched {}
foreach {name cell pins} $spare_cells {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {$master ne "${cell}_ASAP7_75t_L"} {
    error "metal change: $name is $master, not $cell"
  }
  set cluster [lindex [split $name _] 1]
  set tie spare_${cluster}_tie_low
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pins $pin]} {
      error "metal change: the table leaves pin $pin of $name out"
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        error "metal change: $name/$pin is not on $tie, so the spare is in use"
      }
    } elseif {$net ne "NULL"} {
      error "metal change: $name/$pin already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  [find_net $tie] setDoNotTouch 0
  dict set touched $tie 1
  dict for {pin net_name} $pins {
    set iterm [find_pin $name $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    dict set touched $net_name 1
  }
  $inst setDoNotTouch 1
  [find_net $tie] setDoNotTouch 1
  puts "Metal change: $name ($cell) [join [lmap {pin net} $pins { string cat $pin = $net }]]"
}

# Move the counters' pins
foreach {name pin from to} $moved_pins {
  set iterm [find_pin $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    error "metal change: $name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [find_net $to]
  dict set touched $from 1
  dict set touched $to 1
  puts "Metal change: $name/$pin from $from to $to"
}

# Route the touched nets again on M2 to M5
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Metal change: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
set_routing_layers -signal M2-M5
global_route -end_incremental -congestion_report_file $reports/change_congestion.rpt
detailed_route -output_drc $reports/change_route_drc.rpt -verbose 1

# Check that no cell changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    puts "Metal change: cell $name changed: $now"
    incr changed
  }
}
if {$changed || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "metal change: $changed cells changed, [llength [$block getInsts]] cells against [dict size $start_cells]"
}

# Time the extracted wires
extract_corners $results/change.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_routed "after the change"

# Time the change's paths
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -through [get_nets counters_clear] -path_delay max -scene $slow -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1
report_checks -through [get_nets counters_clear] -path_delay min -scene $fast -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Compare the window's path ends with the start
set margin 2.8
foreach {direction from to bound} [window_directions] {
  set aim [expr {$bound + $margin}]
  set now [window_slacks $from $to 60.0]
  set before [dict get $window_start $direction]
  set short 0
  foreach pin [lsort [dict keys [dict merge $before $now]]] {
    set old [expr {[dict exists $before $pin] ? [format %.1f [dict get $before $pin]] : "over 60"}]
    set new [expr {[dict exists $now $pin] ? [format %.1f [dict get $now $pin]] : "over 60"}]
    if {$old ne $new} {
      puts "Clock window: $direction $pin hold slack $old ps before, $new ps after the change"
    }
    if {[dict exists $now $pin] && [dict get $now $pin] < $aim} {
      puts "Clock window: $direction $pin hold slack $new ps under $aim ps"
      incr short
    }
  }
  puts [format "Clock window: %s %d path ends under 60 ps, %d under %.1f ps" $direction [dict size $now] $short $aim]
  if {$short} {
    error "metal change: $short $direction path ends under $aim ps of hold slack at the fast corner"
  }
}
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
