Run 004: hold margin of 5 ps
============================

Run 003 aimed hold repair 15 ps past zero, which put 14,307 hold buffers in
the layout. 11,165 of them ended at a scan input: a link from one flop's
output to the next flop's scan input has about 15 ps of hold slack at FF, so
a margin of that size buys a buffer on nearly every link. The margin had been
raised because the SRAM address pins missed hold after routing, but the
cause was their late clock, which the SRAM branch of run 003 removed.

A trial in a flow variant from the same placement, with the margin at 5 ps,
ended with more hold slack than run 003, and the main flow followed it
(``HOLD_SLACK_MARGIN`` in ``flow/config.mk``). The clock trees were unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (15 ps)
     - Run 004 (5 ps)
   * - hold buffers
     - 14,307
     - 4,127
   * - of them ending at a scan input
     - 11,165
     - 1,511
   * - worst hold slack, SS / FF, extracted
     - +15.3 / +2.2 ps
     - +14.2 / +2.3 ps
   * - worst setup slack, SS, extracted
     - +64.9 ps
     - +64.8 ps (tx lane outputs), core_clk +104.5 ps
   * - cells after repair (no fill or taps)
     - 106,225
     - 96,044
   * - standard-cell area, utilization
     - 15,930 um2, 57%
     - 15,174 um2, 55%
   * - global route overflow, router violations
     - 0, 0
     - 0 (22 gcell edges over the adjusted capacity, none short of tracks), 0

The worst hold paths at FF are core_clk and scan_clk paths into the SRAM
inputs and between the trees' leaves, at +2.3 ps on the flow's extraction.
``make eco`` repairs whatever sign-off's own parasitics show below zero.
The clock figures and the lane table are those of run 003 within 0.5 ps.
Clock tree synthesis to GDS took 5 minutes 50 seconds on a loaded machine.
