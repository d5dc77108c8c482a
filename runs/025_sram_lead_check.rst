Run 025: the SRAM clock lead judged on release 2.0's parasitics
===============================================================

Commit 4237045 makes ``scripts/clock_report.py`` fail an SRAM clock pin
whose lead over the mean of the core_clk registers at SS lies outside 12 ps
within 5 ps (the specification's Clocks section); at FF it reports the lead
only. Run 023's clock report had printed the lead table without judging it.
Nothing of the layout changed: run 025 ran the new clock report on the DEF
and the sign-off parasitics of run 023, and the clock and lane checks'
failing-input test on run 023's DEF and on the placed DEF of a working
build folder whose flow inputs equal commit dec8a6a's.

Clock report (``scripts/clock_report.py --layout build/final/mctnr.def
--parasitics build/signoff/mctnr/parasitics`` in run 023's clone; the same
run wrote ``doc/clock_report.rst`` with ``--rst``). Every other figure of the
table equals run 023's. SS rows of the lead table::

  SS      u_deblock.u_line_bank_0.u_ram/clk        239.8         252.4               12.6       pass
  SS      u_deblock.u_line_bank_2.u_ram/clk        236.6         252.4               15.8       pass
  SS      u_search.u_window.u_bank_2.u_ram/clk     241.8         252.4               10.6       pass
  ...
  CLOCK REPORT PASS

Failing-input test (``tests/timing_checks_fail.sh``), which now also puts ten
buffers ahead of the first SRAM's clock pin of the bad layout. On run 023's
routed DEF::

  detour: delaying the clock of u_rx_lane_0.capture_data[0]$_DFF_P_/CLK (104 s)
  detour: delaying the SRAM clock of u_deblock.u_line_bank_0.u_ram/clk (105 s)
  clock_report: SS func rx_clk_0: skew 197.9 ps between u_rx_lane_0.u_fifo.storage[4][5]$_DFFE_PP_/CLK and u_rx_lane_0.capture_data[0]$_DFF_P_/CLK is over 80 ps
  clock_report: SS func SRAM clock lead -263.4 ps at u_deblock.u_line_bank_0.u_ram/clk is outside 12 ps within 5 ps
  clock_report: SS func SRAM clock lead -42.6 ps at u_deblock.u_line_bank_1.u_ram/clk is outside 12 ps within 5 ps
  ...
  CLOCK REPORT FAIL: 17 of the limits missed
  timing_checks_fail: PASS, both checks reject the missing parasitics and constraints and the delayed clock pins

On the placed DEF (no clock tree) the same test passed, with leads of
1,363.7 to 4,601.5 ps. The bad layout is timed on the placement's estimate,
which puts every SRAM lead outside its tolerance, the undelayed ones too
(-38.3 to -49.8 ps on run 023's routed DEF). The test therefore asks for the
delayed pin's fault by name; it shows the check failing at that pin, not
that the estimate can tell an undelayed pin from a delayed one. The passing
input is the clock report above on sign-off's parasitics.

CI (``.ci/run``) in a fresh clone of commit 8b83c8f, with an empty HOME and
alone on the machine, passed in 19 minutes 18 seconds (``make ci`` 1,157 s);
its step ``test-timing_checks_fail`` ran the test above on the CI's placed
DEF and passed in 844 s.
