# Global route report

# Report timing on the global routes at each corner
estimate_parasitics -global_routing
foreach scene $::env(CORNERS) {
  report_check_types -max_delay -min_delay -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Report the clock arrivals at each corner
foreach scene $::env(CORNERS) {
  report_clock_latency -clocks {core_clk cfg_clk tx_clk} -scenes $scene
}
