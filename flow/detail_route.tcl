# Repair on the detailed routes

source [file join [file dirname [info script]] routed_repair.tcl]

# Time the extracted wires and mend what the estimates missed
# The last timing repair saw global routes, and detailed routing moves hold by a few ps against them, the
# most on short paths between the trees' leaves and into the SRAMs.
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route.spef
extract_corners $spef
report_routed "after detailed routing"
if {[repair_routed 2 $::env(REPORTS_DIR)/congestion_routed_repair.rpt $::env(REPORTS_DIR)/5_route_repair_drc.rpt]} {
  extract_corners $spef
  report_routed "after repair"
}
