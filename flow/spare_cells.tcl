# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set pitch $::env(SPARE_PITCH)

# Read the cluster mix
set mix {}
set cluster_cells 0
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] kind cell count
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare cells: no cell ${cell}_ASAP7_75t_L for $kind"
  }
  lappend mix $kind $master $count
  incr cluster_cells $count
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Collect the keep-outs
# A cluster keeps 3 um from every macro halo, so that legalization does not push its cells into the
# channels. It keeps 2 um from each lane region, which reaches 8.5 um into the core and 3 um past the lane's
# outer pins, so that no spare ever stands between a lane flop and its pin.
set keepouts {}
set margin 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign {0 0 0 0} left bottom right top
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  }
  lappend keepouts [list [expr {([$box xMin] - $left) / double($unit) - $margin}] \
    [expr {([$box yMin] - $bottom) / double($unit) - $margin}] \
    [expr {([$box xMax] + $right) / double($unit) + $margin}] \
    [expr {([$box yMax] + $top) / double($unit) + $margin}]]
}
set lane_depth 8.5
set lane_reach 3.0
set margin 2.0
foreach side {rx tx} {
  foreach lane {0 1 2 3} {
    set low 1e9
    set high -1e9
    foreach bterm [$block getBTerms] {
      if {![regexp "^${side}_(clk|data|flag)_$lane\(\\\[|\$\)" [$bterm getName]]} continue
      set y [expr {[[[lindex [$bterm getBPins] 0] getBBox] yCenter] / double($unit)}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
    if {$low > $high} {
      error "spare cells: lane $side $lane has no pins"
    }
    set bottom [expr {$low - $lane_reach - $margin}]
    set top [expr {$high + $lane_reach + $margin}]
    if {$side eq "rx"} {
      lappend keepouts [list $core_left $bottom [expr {$core_left + $lane_depth + $margin}] $top]
    } else {
      lappend keepouts [list [expr {$core_right - $lane_depth - $margin}] $bottom $core_right $top]
    }
  }
}

# Lay the grid out centred on the core
set columns [expr {int(round(($core_right - $core_left) / $pitch))}]
set rows [expr {int(round(($core_top - $core_bottom) / $pitch))}]
set first_x [expr {$core_left + ($core_right - $core_left - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {$core_bottom + ($core_top - $core_bottom - ($rows - 1) * $pitch) / 2.0}]

# Find the placement rows by height
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($unit)}]
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

# Place one cluster at each grid point clear of the keep-outs
# The cells stand in six rows about the point, each added to the shortest row, with a site between
# neighbours. Legalization moves them by little, and the spare check holds them to the point.
set band_rows 6
set half_width 2.5
set half_height [expr {$band_rows * $row_height / 2.0}]
set cluster 0
set skipped 0
set made 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row_index * $pitch}]
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x - $half_width < $x1 && $x0 < $x + $half_width && $y - $half_height < $y1 && $y0 < $y + $half_height} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr skipped
      continue
    }

    # Make the cluster's cells and its tie
    set cells {}
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_0]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    lappend cells $tie
    foreach {kind master count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
          $iterm connect $tie_net
        }
        # Leave the flops free, since the tree builder stops at a dont_touch flop
        if {![[$inst getMaster] isSequential]} {
          $inst setDoNotTouch 1
        }
        lappend cells $inst
        incr made
      }
    }
    $tie_net setDoNotTouch 1

    # Stack the cells in rows about the grid point
    set base_row [expr {int(round(($y - $core_bottom) / $row_height)) - $band_rows / 2}]
    set widths [lrepeat $band_rows 0.0]
    set members [lrepeat $band_rows {}]
    foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells] {
      set shortest 0
      for {set band 1} {$band < $band_rows} {incr band} {
        if {[lindex $widths $band] < [lindex $widths $shortest]} {
          set shortest $band
        }
      }
      lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth] / double($unit) + $site_width}]
      lset members $shortest [concat [lindex $members $shortest] [list $inst]]
    }
    for {set band 0} {$band < $band_rows} {incr band} {
      set row_y [expr {round(($core_bottom + ($base_row + $band) * $row_height) * $unit)}]
      set cell_x [expr {$x - [lindex $widths $band] / 2.0}]
      foreach inst [lindex $members $band] {
        set sites [expr {int(round(($cell_x - $core_left) / $site_width))}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [expr {[$core xMin] + $sites * round($site_width * $unit)}] $row_y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($unit) + $site_width}]
      }
    }
    incr cluster
  }
}

# Connect the new cells to the supplies
global_connect
puts [format "Spare cells: %d clusters of %d cells on a %.1f um grid, %d points skipped near macros or lanes" \
  $cluster $cluster_cells $pitch $skipped]
puts "Spare cells: $made cells and $cluster ties"
