# Engineering change round on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] routed_repair.tcl]

# Read the sign-off parasitics where a sign-off run left them, or extract afresh
# Each corner gets its own file. A sign-off run names them by corner, so the slow one holds ss and the fast
# one ff. Files older than the routed database belong to an earlier layout and are left out.
set layout_time [file mtime $::env(RESULTS_DIR)/6_final.odb]
set files [lmap file [glob -nocomplain -directory $::env(ECO_PARASITICS) *.spef] {
  expr {[file mtime $file] > $layout_time ? $file : [continue]}
}]
set read 0
foreach scene $::env(CORNERS) {
  set pattern [dict get {slow {ss|slow} fast {ff|fast}} $scene]
  set found [lmap file $files { expr {[regexp -nocase $pattern [file tail $file]] ? $file : [continue]} }]
  if {[llength $found] == 1} {
    puts "ECO: $scene corner from [lindex $found 0]"
    read_spef -corner $scene [lindex $found 0]
    incr read
  }
}
if {$read != [llength $::env(CORNERS)]} {
  puts "ECO: no sign-off parasitics for every corner, extracting"
  extract_corners $results/eco_extracted.spef
}
report_routed "before the ECO"

# Repair and route again
# Fill cells go first, so that new and larger cells find room, and come back after.
remove_fillers
set changed [repair_routed 2 $results/eco_congestion.rpt $results/eco_route_drc.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result and write it as the fill stage of the ECO variant
if {$changed} {
  extract_corners $results/eco_extracted.spef
}
report_routed "after the ECO"
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
