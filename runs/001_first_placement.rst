Run 001: first synthesis and placement
======================================

The first synthesis of the full RTL (commit e123f82, ``make place``) and its
placement at 53% starting utilization with 16 scan chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells after synthesis
     - about 50,000
     - 84,928 (21,957 flip-flops)
   * - standard-cell area before scan
     - about 9,000 um2 with scan
     - 12,615 um2 (25,342 um2 with the macros)
   * - core
     - about 240 x 172 um
     - 268.1 x 191.4 um (die 272.4 x 195.8 um)
   * - utilization at the floorplan
     - 53%
     - 53.0%
   * - worst setup slack after placement, SS, ideal clocks
     - at least -50 ps
     - +30 ps, TNS 0
   * - hold violations before the clock tree
     -
     - 22

The count is 1.7 times the plan. Most of the difference is in the
flip-flops that hold whole tiles (the three-tile input queue, three tile
registers in the blender, the deblocker's tile, the eight-beat refill buffer
and the output tile register) and in the hold multiplexers in front of them:
ASAP7 has no flip-flop with an enable, so each enabled bit gets an AO32
(16,267 of them). The plan's estimate counted only the tiles. The
specification's sizes were corrected to the measured count, and the design
was neither padded nor cut.

The worst placed paths at SS are reset synchronizer and vector RAM input
paths with about 30 ps of slack. No path needed an RTL change to reach the
placed target.

Not checked in this run: the clock tree, routing and every sign-off check
after placement.

Placed timing of the frozen RTL
-------------------------------

The same flow on the frozen RTL (commit e94ce77, ``make place
BUILD=build/rel``) gave these lines of the placed report at SS
(``3_detailed_place.rpt``, ideal clocks, in ps)::

  detailed place report_tns
  tns max 0.00
  detailed place report_wns
  wns max 0.00
  detailed place report_worst_slack
  worst slack max 42.37

The picture of the placed block of this run is ``doc/images/mctnr_placed.png``.
