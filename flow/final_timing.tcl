# Final timing at each corner

# Annotate each corner with the extracted parasitics
# The final report reads the SPEF once, for the first corner only.
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
foreach scene $::env(CORNERS) {
  report_check_types -max_delay -min_delay -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene $::env(CORNERS) {
  report_clock_latency -clocks {core_clk cfg_clk tx_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} -scenes $scene
}
