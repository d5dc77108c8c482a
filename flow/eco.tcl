# Engineering change round on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set_propagated_clock [all_clocks]

# Read the sign-off parasitics where a sign-off run left them, or extract afresh
# Each corner gets its own file. A sign-off run names them by corner, so the slow one holds ss and the fast
# one ff.
# Files older than the routed database belong to an earlier layout and are left out.
set layout_time [file mtime $::env(RESULTS_DIR)/6_final.odb]
set files [lmap file [glob -nocomplain -directory $::env(ECO_PARASITICS) *.spef] {
  expr {[file mtime $file] > $layout_time ? $file : [continue]}
}]
set read 0
foreach scene $::env(CORNERS) {
  set pattern [dict get {slow {ss|slow} fast {ff|fast}} $scene]
  set found [lsearch -all -inline -regexp -nocase [lmap file $files { file tail $file }] $pattern]
  if {[llength $found] == 1} {
    puts "ECO: $scene corner from [lindex $found 0]"
    read_spef -corner $scene [file join $::env(ECO_PARASITICS) [lindex $found 0]]
    incr read
  }
}
if {$read != [llength $::env(CORNERS)]} {
  puts "ECO: no sign-off parasitics for every corner, extracting"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_extracted.spef
  foreach scene $::env(CORNERS) {
    read_spef -corner $scene $results/eco_extracted.spef
  }
}

# Report what is left to mend
proc report_state {label} {
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

# Note every cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Repair slew, capacitance, setup and hold
# The main flow's hold margin covers what routing will change. Here the wires are final, so only the ECO's
# own small margin is aimed at. Fill cells go first, so that new and larger cells find room, and come
# back after.
set ::env(HOLD_SLACK_MARGIN) 2
set ::env(SETUP_SLACK_MARGIN) 0
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Unroute every net whose cells moved, changed or are new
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
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

# Route the changed nets and fill the rows again
if {[dict size $changed]} {
  detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result and write it as the fill stage of the ECO variant
if {[dict size $changed]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_extracted.spef
  foreach scene $::env(CORNERS) {
    read_spef -corner $scene $results/eco_extracted.spef
  }
}
report_state "after repair"
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
