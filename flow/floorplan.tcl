# mctnr floorplan

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum the cell and macro areas
# Count every plain flop at the size of its scan twin, because the scan swap follows the outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the starting utilization of the frozen outline
# The outline is fixed with the RTL (DIE_AREA and CORE_AREA), and the flow has laid it out already.
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die_right [microns [[$block getDieArea] xMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros and group them by unit
set units [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set unit [join [lrange [split [$inst getName] .] 0 end-2] .]
  dict lappend units $unit $inst
}
proc unit_macros {units unit count} {
  set found [lsearch -all -inline -regexp [dict keys $units] "(^|\\.)$unit\$"]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] units named $unit hold macros"
  }
  set by_name [dict create]
  foreach macro [dict get $units [lindex $found 0]] {
    dict set by_name [$macro getName] $macro
  }
  if {[dict size $by_name] != $count} {
    error "floorplan: $unit holds [dict size $by_name] macros, not $count"
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
}
lassign [unit_macros $units u_window 4] window_0 window_1 window_2 window_3
lassign [unit_macros $units u_deblock 5] line_0 line_1 line_2 line_3 line_4
lassign [unit_macros $units u_match 1] vector

# Arrange the north band
# An entry is a macro and its orientation, or the width of a logic channel. MY puts the pins on the east side
# and R0 on the west side, and both keep the clock pin at the north end. Back-to-back macros abut.
set channel $::env(MACRO_CHANNEL)
set west_band [list [list $window_0 MY] $channel [list $window_1 R0] [list $window_2 MY] $channel \
  [list $window_3 R0] [list $vector MY]]
set east_band [list [list $line_4 R0] [list $line_0 MY] $channel [list $line_1 R0] [list $line_2 MY] \
  $channel [list $line_3 R0]]
proc band_width {band} {
  set width 0.0
  foreach entry $band {
    if {[llength $entry] == 1} {
      set width [expr {$width + $entry}]
    } else {
      set width [expr {$width + [microns [[[lindex $entry 0] getMaster] getWidth]]}]
    }
  }
  return $width
}
set gap [expr {$core_width - [band_width $west_band] - [band_width $east_band]}]
set least_gap 20.0
if {$gap < $least_gap} {
  error [format "floorplan: the fetcher gap is %.1f um, under %.1f um; turn the line banks R90 along the east edge" \
    $gap $least_gap]
}
puts [format "Floorplan: fetcher gap %.3f um" $gap]

# Place the band against the north edge of the core
# Macro origins sit on the M4 track pitch, so that the macro pins meet their tracks.
set m4_pitch 0.048
proc place_band {band x top pitch} {
  foreach entry $band {
    if {[llength $entry] == 1} {
      set x [expr {$x + $entry}]
      continue
    }
    lassign $entry macro orient
    set master [$macro getMaster]
    set y [expr {floor(($top - [microns [$master getHeight]]) / $pitch) * $pitch}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
    $macro setPlacementStatus FIRM
    set x [expr {$x + [microns [$master getWidth]]}]
  }
  return $x
}
set gap_left [place_band $west_band $core_left $core_top $m4_pitch]
set gap_right [expr {$core_right - [band_width $east_band]}]
place_band $east_band $gap_right $core_top $m4_pitch

# Set a halo round every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set dbu [$block getDbUnitsPerMicron]
set band_bottom $core_top
foreach macro [concat {*}[dict values $units]] {
  set x [expr {round($halo_x * $dbu)}]
  set y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $macro $x $y $x $y
  set band_bottom [expr {min($band_bottom, [microns [[$macro getBBox] yMin]])}]
}

# Collect the ports by name
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
proc take {pattern} {
  upvar ports ports
  set names [lsort -dictionary [dict keys $ports $pattern]]
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  foreach name $names {
    dict unset ports $name
  }
  return $names
}

# Spread pins evenly along one edge
# A west or east pin lies on M4, a north or south pin on the vertical layers given, taken in turn.
proc spread {names edge layers from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_right [microns [$die xMax]]
  set die_top [microns [$die yMax]]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Place the lanes west and east, one group a lane with its clock in the middle
# Lane 0 lies nearest the band. Each group spans eleven pitches of four M4 tracks.
set lane_pitch [expr {4 * $m4_pitch}]
set lane_span [expr {($band_bottom - $halo_y - $core_bottom) / 4.0}]
foreach lane {0 1 2 3} {
  set middle [expr {$band_bottom - $halo_y - ($lane + 0.5) * $lane_span}]
  set from [expr {$middle + 5.5 * $lane_pitch}]
  set to [expr {$middle - 5.5 * $lane_pitch}]
  set rx [take rx_data_$lane*]
  set rx_group [concat [lrange $rx 0 4] [take rx_clk_$lane] [lrange $rx 5 end] [take rx_flag_$lane]]
  spread $rx_group west M4 $from $to
  set tx [take tx_data_$lane*]
  set tx_group [concat [lrange $tx 0 4] [take tx_clk_$lane] [lrange $tx 5 end] [take tx_flag_$lane]]
  spread $tx_group east M4 $from $to
}

# Place the AXI4 read port north, over the fetcher gap
set axi [concat [take m_axi_araddr*] [take m_axi_arlen*] [take m_axi_arvalid] [take m_axi_arready] \
  [take m_axi_rdata*] [take m_axi_rresp*] [take m_axi_rlast] [take m_axi_rvalid] [take m_axi_rready]]
spread $axi north {M5 M7} [expr {$gap_left + 1.0}] [expr {$gap_right - 1.0}]

# Place the register port, clocks, resets and scan south, with core_clk in the middle
set middle [expr {$die_right / 2.0}]
spread [concat [take s_axil_*] [take cfg_irq]] south M5 [expr {0.15 * $die_right}] [expr {0.42 * $die_right}]
spread [concat [take cfg_clk] [take core_rst_n] [take cfg_rst_n]] south M5 [expr {$middle - 12.0}] [expr {$middle - 4.0}]
spread [take core_clk] south M5 $middle $middle
spread [concat [take scan_clk] [take scan_mode] [take scan_en]] south M5 [expr {$middle + 4.0}] [expr {$middle + 12.0}]
set scan {}
foreach scan_input [take scan_in*] scan_output [take scan_out*] {
  lappend scan $scan_input $scan_output
}
spread $scan south M5 [expr {0.58 * $die_right}] [expr {0.85 * $die_right}]
if {[dict size $ports]} {
  error "floorplan: no side for [dict keys $ports]"
}

# Keep the wrappers whole
# The wrappers' kit cells are the only RVT cells of the netlist. Repair would otherwise reuse a clock mux's
# select inverter to drive other loads, and timing-driven placement would strip the divider's buffer, on
# which tx_clk is defined. Nets that join kit cells alone, such as synchronizer stages, get no buffers.
proc kit_cell {inst} {
  return [string match *_ASAP7_75t_R [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
  if {[string match BUF*_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact [lmap iterm $iterms { kit_cell [$iterm getInst] }] 0] < 0} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Floorplan: $kept nets inside the wrappers kept"
