Run 005: scan_clk repeaters and the layout handed to sign-off
=============================================================

Sign-off's clock check on run 003 passed, but showed the rx registers
105 ps ahead of the mean arrival of scan_clk in shift mode::

  port_skew/shift/SS/scan_clk pass 0.10503 ns (at most 0.5), u_rx_lane_1.u_fifo.storage[1][10]$_DFFE_PP_/CLK at 0.1909, mean 0.2959

The flow had padded the scan inputs of the rx multiplexers to that mean, but
judged them on placement estimates, and the one long scan_clk net from the
port to the west edge was priced at 105 ps where the extracted layout gave
45 ps. Two repeaters now split that net, one beside the rx multiplexers and
one beside the divider. The estimate of the same stage still reads 60 ps
long, so the rx registers remain about 60 ps ahead in shift mode. Shift mode
has no skew target, and its hold checks pass, so the balance was left there.
A measurement on the global routes would judge it better.

This is the layout in ``build/final``, built by ``make final`` from commit
c3b8f17 (the RTL of 6c4b57e). Clock tree synthesis took 2 minutes 26 seconds,
global routing with its repair 47 seconds, detailed routing 27 seconds, the
final report 27 seconds and the GDS merge 34 seconds, on 8 threads of a
shared machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - worst setup slack, SS, extracted
     - +64.8 ps
     - +64.8 ps (tx lane outputs), core_clk +123.3 ps
   * - worst hold slack, SS / FF, extracted
     - +14.2 / +2.3 ps
     - +21.5 / +2.2 ps
   * - global route overflow, router violations
     - 0, 0
     - 0 (15 gcell edges over the adjusted capacity, none short of tracks), 0
   * - cells after repair (no fill or taps), hold buffers
     - 96,044, 4,127
     - 95,807, 3,913
   * - standard-cell area, utilization, SLVT share
     - 15,174 um2, 55%
     - 15,162 um2, 55.2%, 1.3% of cells

Clock figures from the project's clock report on the flow's extracted
parasitics, late arrivals in ps:

.. list-table::
   :header-rows: 1

   * - Domain
     - SS min / mean / max
     - SS spread
     - FF mean
     - FF spread
   * - core_clk (19,799 registers, 10 SRAMs)
     - 256 / 282 / 293
     - 37
     - 181
     - 23
   * - tx_clk (through the divider)
     - 288 / 296 / 300
     - 13
     - 182
     - 9
   * - cfg_clk
     - 290 / 293 / 294
     - 4
     - 168
     - 5
   * - rx_clk_0 to rx_clk_3
     - 99 to 108
     - 2.3 at most
     - 59 to 64
     - 3.8 at most
   * - divider and its reset synchronizer
     - 79
     - 0.1
     - 49
     - 0.1

The lane table is that of run 003 within 0.3 ps: clock spread at most 1.1 ps,
bit spread at most 3.1 ps, and clock to data 43 to 53 ps at SS and 25 to
30 ps at FF.

Sign-off's slack, electrical and clock checks, run alone on this layout with
its own extraction, passed (42, 13 and 28 items; the clock check took 49
minutes)::

  figures: period_ns=1 setup_slack_ns=0.081422 hold_slack_ns=0.002251
  slack output_setup/func/SS 0.081422 ns (at least 0), u_tx_lane_1.launch_data_n[7]$_DFF_P_/QN to tx_data_1[7]
  slack hold/func/FF 0.002251 ns (at least 0), u_rx_lane_0.u_fifo.u_write_pointer_sync.g_bit[0].u_stage1/QN to u_rx_lane_0.u_fifo.u_write_pointer_sync.g_bit[0].u_stage2/D
  clocks slew/func/TT 26.652 ps (at most 60), u_deblock.tile_luma[129]$_DFFE_PP_/CLK; 0 of 21957 pins over
  clocks port_skew/shift/SS/scan_clk 0.06492 ns (at most 0.5), u_rx_lane_2.u_fifo.storage[4][1]$_DFFE_PP_/CLK at 0.2293, mean 0.2942

The worst hold path joins the two stages of a write-pointer synchronizer,
whose net hold repair may not touch. The figure clock_skew_ns of 0.199 ns
matches the divider's reset synchronizer, which the early branch clocks
200 ps ahead of the core_clk registers, as the plan places it, and which the
project's clock report keeps as a domain of its own. Sign-off's report does
not name the pins behind that figure.

Not checked here: DRC and LVS of the GDS, IR drop, power and the rest of
sign-off.
