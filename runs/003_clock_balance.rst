Run 003: balanced clock trees and the scan budget of the lanes
==============================================================

Three passes of ``make cts`` to ``make final`` on the netlist of commit
6c4b57e mended the faults of run 002. The last one is the layout that
sign-off reads from ``build/final``. Clock tree synthesis, routing and the
final report took 4 minutes 5 seconds on 8 threads.

Changes
-------

- The core_clk trunk gets delay buffers after its multiplexer until its
  registers' mean arrival meets that of tx_clk at SS. The divider, its buffer
  and the clock multiplexers were taken from RVT to SLVT, which cut the tx
  path by about 70 ps and the core trunk by 20 ps.
- The tx and rx clock multiplexers get delay buffers ahead of their scan
  inputs, so that in shift mode their registers see scan_clk at its mean.
- The SRAM clock pins first hung on copies of the nearest leaf buffers, one
  level up. Where that came late, the script moved them further up, and the
  long wires to the macro band then slowed the whole tree by 25 ps. They now
  have a branch of their own at the core_clk tap: one root buffer, one buffer
  for each half of the macro band and a leaf buffer at each pin, set to
  arrive up to one delay buffer ahead of the registers' mean.
- The hold margin rose from 10 to 15 ps. With 10 ps, the extracted layout
  missed hold by 8.1 ps at FF on the line banks' address pins::

    Startpoint: u_deblock.bank_address[1]$_DFF_P_
    Endpoint: u_deblock.u_line_bank_4.u_ram
                           -8.1   slack (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - worst setup slack, SS, extracted
     - +65.8 ps
     - +64.9 ps (tx lane outputs), core_clk +103.2 ps
   * - worst hold slack, SS / FF, extracted
     - +10.5 / +0.45 ps
     - +15.3 / +2.2 ps
   * - global route overflow
     - 0
     - 0 (18 gcell edges over the adjusted capacity, none short of tracks)
   * - router violations
     - 0
     - 0
   * - cells after repair (no fill or taps)
     - 99,874
     - 106,225, of them 14,307 hold buffers
   * - standard-cell area, utilization
     - 15,494 um2, 56%
     - 15,930 um2, 57%
   * - core_clk insertion at SS (min, mean, max)
     - 252, 265, 299 ps
     - 256, 282, 293 ps
   * - core_clk spread at SS / FF
     - 47 / 45 ps
     - 38 / 23 ps
   * - tx_clk mean against core_clk, SS / FF
     - +40 / +18 ps
     - +12 / 0 ps
   * - cfg_clk mean against core_clk, SS / FF
     - -4 / -21 ps
     - +11 / -12 ps
   * - sign-off slack check
     - 40 of 42 items
     - 42 of 42 items

The insertion figures are late arrivals at the register and SRAM clock pins,
taken with the project's clock report on the flow's extracted parasitics. The
SRAM pins are the earliest core_clk sinks, by design.

The lane table on the same parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - Clock spread SS / FF
     - Bit spread SS / FF
     - Clock to data SS / FF
   * - rx_0 to rx_3
     - 0.5 to 0.7 / 0.6 to 0.8
     - 1.4 to 1.7 / 0.7 to 0.8
     -
   * - tx_0 to tx_3
     - 0.9 to 1.0 / 1.0 to 1.1
     - 2.2 to 3.2 / 1.1 to 1.5
     - 43 to 53 / 25 to 30

Of the 14,307 hold buffers, 11,165 end at a scan input. A chain link from a
flop's output to the next flop's scan input has about the hold margin to
spare at FF, so nearly every link got a buffer once the margin reached 15 ps.

Not checked in this run: the clock check of sign-off (it had not finished),
DRC and LVS of the GDS, IR drop and power.
