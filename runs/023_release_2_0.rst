Runs 023 and 024: release 2.0
=============================

Run 023
-------

A fresh clone of commit dec8a6a with an empty build folder ran ``make
signoff`` in 6,165 s (1 hour 43 minutes) on the 15-core machine: the flow from synthesis to
``build/final`` at eight threads, the whole ``signoff run`` with
``--record``, then every own check on its parasitics, the views and their
checks.

::

  PASS  slack        42 of 42 items passed, 337 s
  PASS  bench        21 of 21 items passed, 1910 s
  PASS  mutants      2 of 2 items passed, 2841 s
  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  CLOCK REPORT PASS
  LANE TABLE PASS
  CELL MIX PASS: SLVT share 2.2% (limit 35%), utilization 56.8%
  FOURSTATE PASS
  SCAN CHAINS PASS: 16 chains of 1378 to 1379 flops, 22050 scan flops
  SCAN SHIFT PASS: 16 chains of 1378 to 1379 flops, 2830 shifts
  port_slack: every interface has positive slack
  check_spares: 4 checks, 0 failed
  check_floorplan: 9 checks, 0 failed
  pin_reference: PASS, 539 pins (561 shapes), size, die and core equal to doc/pins_1x.csv
  top_check: PASS, the models give at most +2.8 ps more slack than flat timing (AXI4 read, hold), within 5.0 ps
  clock_window: cfg_clk may arrive from 24.4 ps before to 30.6 ps after core_clk at the pins, window [-24.4, +30.6] ps
  sdc_compare: PASS, the largest difference is -1.3 ps (func FF m_axi_araddr[18] setup), within 5.0 ps
  signoff: signed off and every own check passed

The failing-input tests of the same target passed too: the four-state
bench without reset, the scan trace on chains swapped across trees and on a
spare flop on a chain, the shift simulation on swapped chains of one tree,
the clock and lane checks without parasitics or constraints and on a
delayed clock pin, and the cell mix on two bad layouts. The record renewed
the figures of ``runs/signoff.csv``. Its DEF equals the
one that ``make final THREADS=8`` built from the same commit in the working
tree, byte for byte.

Scan chains
~~~~~~~~~~~

The stitch balances the 22,050 scan flops over the 16 chains and crosses
from one clock tree to another six times, each through a lockup latch. Each
rx lane and cfg start a chain that core flops fill, the tx tree fills chain
13 and starts chain 8, and nine chains hold core flops alone. A pattern now
takes 1,379 shifts, against 2,010 in release 1.1. On the global placement
the scan wire from each scan_in pin to its scan_out gate is 35,612 um,
against 79,079 um for the release 1 stitch on the same placement. Shift-mode
timing keeps +4,645.9 ps of setup slack at SS and +5.5 ps of hold slack at
FF, and the scan shift simulation passes through all 16 chains at SS and FF
with the latches in the netlist.

SRAM clock pins
~~~~~~~~~~~~~~~

The first route of release 2.0 (commit 5188dc2) aimed the routing step 2 ps
further ahead than the tree step and landed only pins more than 5 ps early.
Its pins led the register mean by 11.9 to 19.3 ps at SS on sign-off's
parasitics, as the mean of early and late arrivals, so four pins were
outside 12 ps within 5 ps, and core_clk spread 39.3 ps over registers and
SRAMs against the target of 40 ps. The routing step now lands every pin that
is more than 2 ps early on the target itself (commit 2337794). Sign-off's
extraction reads the leads within -0.6 to +1.6 ps of the step's own.

.. list-table:: SRAM clock at SS, sign-off parasitics
   :header-rows: 1

   * - Figure
     - First route
     - Run 023
   * - lead over the register mean, mean of early and late arrivals
     - 11.9 to 19.3 ps
     - 10.6 to 15.8 ps
   * - core_clk skew over registers and SRAMs, late arrivals
     - 39.3 ps
     - 36.3 ps
   * - core_clk skew over registers alone
     - 29.4 ps
     - 29.4 ps
   * - worst setup slack, func, SS / worst hold slack, func, FF
     - +82.7 / +4.1 ps
     - +82.7 / +4.1 ps

At FF the leads are 4.0 to 8.2 ps, because the registers' deeper trees
shrink more than the SRAM branch. The SRAM inputs keep their hold at FF in
sign-off.

Spare cells
~~~~~~~~~~~

46 clusters of 16 spares (736 cells, 0.85% of the 86,545 placed cells) and
one tie cell each sit on a 26 um grid, every member within 1.68 um of its
point. The spare flops' clock pins are tied low, and sign-off's structure,
electrical, slack, constrained and clocks checks accepted them. Three own
checks had not allowed for spares and failed on the first route: the clock
report stopped at a spare flop without a clock, the scan trace counted the
138 spare scan flops as flops on no chain, and the netlist read-back of the
views warned on every spare output without a net. Commit b4e4426 leaves the
spares out of the first two, with a failing input for the trace (a chain
flop renamed as a spare), and takes an output without a net as unloaded in
the third.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Run 019 (1.1)
     - Run 023 (2.0)
   * - scan chain lengths, shifts a pattern
     - 107 to 2,010 flops, 2,010
     - 1,378 or 1,379 flops, 1,379
   * - lockup latches
     - none
     - 6
   * - scan wire length, global placement
     - 79,079 um (release 1 stitch on 2.0's placement)
     - 35,612 um
   * - spare cells
     - none
     - 736 and 46 ties
   * - core_clk skew at SS, with SRAMs / registers alone
     - 58.6 ps / 29.2 ps in run 015
     - 36.3 / 29.4 ps
   * - worst setup slack, func, SS / TT / FF
     - +78.8 / +96.4 / +105.3 ps
     - +82.7 / +98.6 / +106.7 ps
   * - worst hold slack, func, FF / SS
     - +6.7 / +20.2 ps
     - +4.1 / +19.6 ps
   * - cells at synthesis, placed cells
     - 69,995, 86,701
     - 69,995, 86,545
   * - standard cell area, utilization
     - 14,473.8 um2, not measured
     - 14,425.6 um2, 56.8%
   * - wire length
     - 645,014 um
     - 599,448 um
   * - power on the workload, of it SRAMs, clock (estimate)
     - 81.8, 56.3, 9.5 mW
     - 81.3, 56.2, 8.9 mW
   * - static IR drop (estimate)
     - 0.77%, 5.4 mV
     - 0.77%, 5.4 mV
   * - lane clock spread, bit spread at SS
     - 1.0, 3.8 ps at most
     - 1.0, 2.5 ps at most
   * - output clock to data, SS / FF
     - +44.8 to +54.2 / +25.0 to +30.7 ps
     - +42.8 to +50.4 / +24.9 to +29.4 ps
   * - cfg_clk window against core_clk at the pins
     - -20.3 to +25.7 ps
     - -24.4 to +30.6 ps

Hold at FF fell from +6.7 to +4.1 ps, still positive.

Run 024
-------

After commit 51ef650 had committed run 023's record, ``signoff run
signoff/mctnr.toml --release --out build/signoff/mctnr_release`` ran in the
same clone on run 023's layout and ended SIGNOFF PASS in 3,232 s, with the
record check holding every main figure within 2% of run 023's.

::

  PASS  slack        42 of 42 items passed, 523 s
  PASS  bench        21 of 21 items passed, 2119 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mctnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` in a fresh clone of commit dec8a6a with an empty HOME) ran
beside the own checks of run 023 and this run, and passed in 1,396 s.
Alone on the machine, in a fresh clone of commit d3be3af, it passed in
1,187 s, the bench step taking 1,181 s.

Not run
~~~~~~~

- ``make fullframe`` was not run on release 2.0. Its RTL equals the
  patched copy of release 1.1 that run 021 sent through two full 8K frames
  (64.000 cycles a tile in every row).
- ``make views-checks-fails`` ran on run 023's views in its clone after the
  run, outside ``make signoff``, and passed (every check rejects its bad
  input, the cfg_clk window check among them).
- ``make signoff`` builds the views without ``VIEWS_RUN``, so the views of
  run 023 name their commit but not their run.
- No metal-only change has been made on the spares. That is a later
  release.
