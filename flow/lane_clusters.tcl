# Lane clusters

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc lane_ports {pattern} {
  return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
}

proc new_cell {master_name name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "lane clusters: cannot create $name"
  }
  return $inst
}

proc safe_name {name} {
  return [string map {[ _ ] {}} $name]
}

# Trace an input port down to its capture flop
# Exactly one port buffer may stand between them, with no other load.
proc capture_path {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "lane clusters: $port does not reach one port buffer"
  }
  set inner [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$inner getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set flop [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![[$flop getMaster] isSequential] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "lane clusters: $port does not reach one capture flop through its buffer"
  }
  foreach kept [list $net $inner] {
    $kept setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
  return [list $flop $buffer]
}

# Rebuild the path from a launch flop to its output port
# Repair may have put buffers and inverter pairs between them, with the scan chain or other logic on their
# nets. Those cells go, the flop drives one port buffer, and every other load of the flop hangs on a buffer
# or an inverter of its own, as its polarity asks, so that the port path stays as built.
proc launch_path {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set cells {}
  while {1} {
    set driver [[lindex $nets end] getFirstOutput]
    if {$driver eq "NULL"} {
      error "lane clusters: $port has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} break
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "lane clusters: $port is driven through [$inst getName]"
    }
    lappend cells $inst
    lappend nets [[$inst findITerm A] getNet]
  }
  set flop $inst
  set flop_net [lindex $nets end]
  set port_net [lindex $nets 0]

  # Sort the side loads by the count of inverters between them and the flop
  set side {0 {} 1 {}}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set inverted [expr {[llength [lsearch -all -regexp [lmap cell [lrange $cells $index end] { [$cell getMaster] getName }] {^INV}]] % 2}]
    if {$index == 0 && $inverted} {
      error "lane clusters: $port takes an inverted copy of its flop"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] in $cells} continue
      dict lappend side $inverted $iterm
    }
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net [lrange $nets 1 end-1] {
    odb::dbNet_destroy $net
  }

  # Drive the port from one buffer, and the side loads from a buffer or an inverter beside the flop
  # Timing repair may not move the side driver away, because the flop's net can take no buffer.
  set name [safe_name $port]
  set buffer [new_cell BUFx4f_ASAP7_75t_L lane_port_buffer_$name]
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set sides {}
  foreach {inverted master kind} {0 BUFx2_ASAP7_75t_L buffer 1 INVx2_ASAP7_75t_L inverter} {
    set loads [dict get $side $inverted]
    if {![llength $loads]} continue
    set driver [new_cell $master lane_side_${kind}_$name]
    set net [odb::dbNet_create [ord::get_db_block] lane_side_${kind}_net_$name]
    [$driver findITerm A] connect $flop_net
    [$driver findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $driver setDoNotTouch 1
    lappend sides $driver
  }
  foreach kept [list $flop_net $port_net] {
    $kept setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
  return [list $flop $buffer $sides]
}

# Stack cells in two columns about a point, the first column at x and the second one step further
proc place_columns {insts x y step} {
  set count [llength $insts]
  set index 0
  foreach inst $insts {
    set row [expr {$index / 2 - ($count - 1) / 4}]
    move_to $inst [expr {$x + ($index % 2) * $step}] [expr {$y + $row * 2 * [set ::lane_row_height]}]
    incr index
  }
}
set ::lane_row_height $row_height

# Cluster each input lane at its pins
# The capture flops and their port buffers stand in columns at the core edge beside the lane clock pin,
# with the lane's clock multiplexer, and one leaf buffer clocks the flops.
set ::lane_leaves {}
foreach lane {0 1 2 3} {
  lassign [port_location rx_clk_$lane] port_x port_y
  set flops {}
  set buffers {}
  foreach port [concat [lane_ports "rx_data_$lane\\\[*"] [lane_ports rx_flag_$lane]] {
    lassign [capture_path $port] flop buffer
    lappend flops $flop
    lappend buffers $buffer
  }
  if {[llength $flops] != 11} {
    error "lane clusters: input lane $lane has [llength $flops] capture flops, not 11"
  }
  place_columns $buffers [expr {$core_left + 0.5}] $port_y 0.0
  place_columns $flops [expr {$core_left + 2.0}] $port_y 2.0
  move_to [find_inst u_rx_clock_mux_$lane.u_cell] [expr {$core_left + 7.0}] $port_y
  move_to [find_inst u_rx_clock_mux_$lane.u_select_inverter] [expr {$core_left + 7.0}] [expr {$port_y + $row_height}]
  set leaf [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap flop $flops { pin_name [clock_pin $flop] }] \
    -location [list [expr {$core_left + 6.0}] $port_y] -buffer_name rx_capture_buffer_$lane -net_name rx_capture_clock_$lane]
  lappend ::lane_leaves [get_full_name $leaf]
}

# Cluster each output lane at its pins
# One leaf buffer clocks the launch flops and the inverter that forwards the lane clock, so that clock and
# data leave from one point of the tree.
foreach lane {0 1 2 3} {
  lassign [port_location tx_clk_$lane] port_x port_y
  set flops {}
  set buffers {}
  set sides {}
  foreach port [concat [lane_ports "tx_data_$lane\\\[*"] [lane_ports tx_flag_$lane]] {
    lassign [launch_path $port] flop buffer side
    lappend flops $flop
    lappend buffers $buffer
    foreach driver $side {
      lappend sides $driver $flop
    }
  }
  if {[llength $flops] != 11} {
    error "lane clusters: output lane $lane has [llength $flops] launch flops, not 11"
  }
  set forward_inverter [[[[$block findBTerm tx_clk_$lane] getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$forward_inverter getMaster] getName]]} {
    set clock_port_buffer $forward_inverter
    set forward_inverter [[[[$clock_port_buffer findITerm A] getNet] getFirstOutput] getInst]
    move_to $clock_port_buffer [expr {$core_right - 1.0}] [expr {$port_y + 8 * $row_height}]
    $clock_port_buffer setDoNotTouch 1
  }
  set forward [$forward_inverter findITerm A]
  place_columns $buffers [expr {$core_right - 1.0}] $port_y 0.0
  place_columns $flops [expr {$core_right - 4.0}] $port_y -2.0
  foreach {driver flop} $sides {
    lassign [$flop getLocation] x y
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
    $driver setPlacementStatus PLACED
  }
  move_to $forward_inverter [expr {$core_right - 1.0}] [expr {$port_y + 6 * $row_height}]
  set pins [lmap flop $flops { pin_name [clock_pin $flop] }]
  lappend pins [pin_name $forward]
  set leaf [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$core_right - 7.0}] $port_y] -buffer_name tx_launch_buffer_$lane -net_name tx_launch_clock_$lane]
  lappend ::lane_leaves [get_full_name $leaf]
}
global_connect
puts "Lane clusters: [llength $::lane_leaves] lane leaf buffers"
