Run 007: repair on the detailed routes and synchronizer pairs
=============================================================

Commit e94ce77 changed the tile queue, and ``make final`` rebuilt the block
from synthesis. Four faults of the flow showed on the new netlist, and each
was mended in the scripts before the last build.

- Lane clusters stopped on the new placement::

    Error: cts.tcl, 6 lane clusters: rebuffer6495 takes an inverted copy of tx_flag_1

  Placement's repair had hung a load on the inverted net between a launch
  flop and its port. Side loads of a launch flop now get a buffer or an
  inverter of their own, as their polarity asks. These side drivers were
  first placed where the flop stood before the lane was clustered, which
  left one of them 27 um away and put 9 ps on tx_data_3[1]. They now stand
  beside their flops and are kept from timing repair.
- The delay padding of core_clk overshot tx_clk by half a buffer, and tx_clk
  was then padded back over core_clk, so both grew by 25 ps. The first step
  of the padding now counts as 20 ps, and tx_clk, which core_clk was padded
  to meet, gets a buffer only when it is a whole buffer behind.
- The worst hold path was the two stages of a write-pointer synchronizer,
  whose net hold repair may not touch (+0.6 ps at FF on the flow's
  extraction). The stages had landed under different leaves. Each second
  stage now stands beside its first before the tree is built, and joins the
  first stage's leaf after it. Four pairs of 18 had been split.
- The last timing repair saw global routes. A repair on the detailed routes
  now follows in the route stage (``flow/detail_route.tcl``), with the wires
  extracted and a hold margin of 2 ps, and routes again only the nets that it
  changed. ``make eco`` shares the same procedure (``flow/routed_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - worst setup slack, SS, extracted
     - +64.8 ps
     - +64.9 ps (tx lane outputs)
   * - worst hold slack, FF, extracted
     - +2.2 ps
     - +7.2 ps (+6.2 before the routed repair)
   * - global route overflow, router violations
     - 0, 0
     - 0 (9 gcell edges over the adjusted capacity, none short of tracks), 0
   * - cells after repair (no fill or taps), hold buffers
     - 95,807, 3,913
     - 96,485, 3,728
   * - standard-cell area, utilization, SLVT share
     - 15,162 um2, 55.2%, 1.3%
     - 15,347 um2, 55.3%, 1.8%
   * - core
     - 268.2 x 191.4 um
     - 268.8 x 192.0 um

The routed repair changed 140 nets and routed them clean in the same stage. Clock tree synthesis took 3 minutes, global routing 39 s,
detailed routing with the routed repair 48 s, the final report 21 s and the
GDS merge 26 s, 8 minutes 18 seconds in all on a shared machine.

Clock figures from the project's clock report on the flow's extracted
parasitics, late arrivals in ps:

.. list-table::
   :header-rows: 1

   * - Domain
     - SS min / mean / max
     - SS spread
     - FF mean
     - FF spread
   * - core_clk (19,966 registers, 10 SRAMs)
     - 260 / 287 / 296
     - 36
     - 183
     - 22
   * - tx_clk (through the divider)
     - 280 / 285 / 291
     - 11
     - 175
     - 9
   * - cfg_clk
     - 299 / 301 / 302
     - 2
     - 174
     - 3
   * - rx_clk_0 to rx_clk_3
     - 96 to 105
     - 2.8 at most
     - 56 to 62
     - 2.5 at most
   * - divider and its reset synchronizer
     - 78
     - 0.0
     - 48
     - 0.0

.. list-table:: Lane table
   :header-rows: 1

   * - Lanes
     - Clock spread SS / FF
     - Bit spread SS / FF
     - Clock to data SS / FF
   * - rx_0 to rx_3
     - 0.4 to 0.7 / 0.4 to 0.8 ps
     - 1.3 to 2.1 / 0.7 to 1.1 ps
     -
   * - tx_0 to tx_3
     - 0.8 to 0.9 / 0.9 to 1.0 ps
     - 1.1 to 4.2 / 0.8 to 2.4 ps
     - 42.6 to 53.2 / 24.7 to 30.8 ps

Sign-off's slack, electrical and clock checks, run alone on this layout with
its own extraction, passed (42, 13 and 28 items; the clock check took 45
minutes)::

  figures: period_ns=1 setup_slack_ns=0.081157 hold_slack_ns=0.006908
  output_setup/func/SS 0.081157 ns (at least 0), u_tx_lane_1.launch_flag_n$_DFF_P_/QN to tx_flag_1
  setup/func/SS 0.16194 ns (at least 0), u_deblock.unit_phase[1]$_DFF_P_/QN to u_deblock.u_edge_filter.stage1_step[10]$_DFF_P_/D
  hold/func/FF 0.006908 ns (at least 0), u_blend.store[2012]$_DFFE_PP_/QN to u_blend.store[2552]$_DFFE_PP_/SI
  output_hold/shift/FF 0.021863 ns (at least 0), u_tx_lane_1.launch_data_n[4]$_DFF_P_/QN to tx_data_1[4]
  slew/func/TT 26.626 ps (at most 60), u_deblock.tile_luma[393]$_DFFE_PP_/CLK; 0 of 22114 pins over

Its mean clock arrivals at SS were 267 ps for core_clk, 264 ps for tx_clk and
280 ps for cfg_clk, and at FF 172, 164 and 163 ps.

Not checked here: the rest of sign-off on this layout, the scan shift
simulation on the routed netlist, and the project's clock report and lane
table on sign-off's parasitics.
