# Repair of a routed layout

# Read one SPEF into every corner
proc read_corner_parasitics {spef} {
  foreach scene $::env(CORNERS) {
    read_spef -corner $scene $spef
  }
}

# Extract the routed wires and time every corner with them
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_parasitics $spef
}

proc report_routed {label} {
  puts "Routed repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair slew, capacitance, setup and hold on final wires, then route what changed
# The margins are small, because the wires no longer move. Every net whose cells are new, moved or
# resized loses its wires and is routed again. A command given as edits runs ahead of the repair. Returns
# the count of such nets.
proc repair_routed {hold_margin congestion_report drc_report {edits {}}} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }

  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  set ::env(SETUP_SLACK_MARGIN) 0
  global_route -start_incremental
  if {[llength $edits]} {
    {*}$edits
  }
  repair_design_helper
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routed repair: [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $congestion_report
  if {[dict size $changed]} {
    detailed_route -output_drc $drc_report -verbose 1
  }
  return [dict size $changed]
}
