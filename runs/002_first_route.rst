Run 002: first routed layout with the planned clock trees
=========================================================

The first pass of ``make final`` (commit 4209fce with the RTL of the work
tree) took the placed block through the planned clock trees, global and
detailed routing, the final report and the GDS merge in 6 minutes 18 seconds
from synthesis on 8 threads. It routed clean, met setup by a wide margin and
showed two faults of the clock plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - worst setup slack, SS, extracted
     - +65.8 ps (tx lane outputs), core_clk +127.9 ps
   * - worst hold slack, FF, extracted
     - +0.45 ps (scan_clk)
   * - global route overflow
     - 0 (18 gcell edges over the adjusted capacity, none short of tracks)
   * - router violations
     - 0
   * - cells after repair (no fill or taps)
     - 99,874
   * - standard-cell area
     - 15,494 um2, 56% utilization with the macros
   * - core_clk insertion, SS, late
     - 252 to 299 ps, mean 265 ps
   * - tx_clk insertion, SS, late
     - mean 305 ps, 40 ps behind core_clk

Sign-off's slack check, run alone on this layout, failed on the scan budget
of the output lanes::

  fail output_hold/shift/TT: -0.007148 ns (at least 0), u_tx_lane_2.launch_data_n[5]$_DFF_P_/QN to tx_data_2[5]; 44 of 136 endpoints miss
  fail output_hold/shift/FF: -0.015203 ns (at least 0), u_tx_lane_2.launch_data_n[5]$_DFF_P_/QN to tx_data_2[5]; 44 of 136 endpoints miss

In shift mode the tx tree takes scan_clk straight through its clock
multiplexer, without the divider's 75 ps, while the port budget counts from
the mean arrival of scan_clk, which the core_clk trunk sets. The launch flops
were therefore clocked about 90 ps early, and their paths to the pins have no
cell that hold repair may lengthen. The flow never saw the check, because its
constraints give the functional outputs no scan budget. The fix puts delay
buffers ahead of the scan input of the tx and rx clock multiplexers until
their registers see scan_clk at its mean. The functional clocks do not pass
these buffers.

The second fault was the balance of tx_clk against core_clk. The divider's
flop, buffer and multiplexer take 110 ps that core_clk does not see, and the
balancing step could only delay tx_clk. The fix delays core_clk after its
multiplexer until it meets tx_clk, which costs about 20 ps of core_clk
insertion.
