Runs 026 and 027: release 2.1
=============================

Release 2.1 makes a write to DROP_COUNT clear both loss counters, on release
2.0's routed database with spare cells and metal alone. The specification's
Release 2.1 change section gives the gate change and the masks.

Making the change
-----------------

The gate change was derived by hand from the RTL difference and the 2.0
netlist. The counters take start only through two nets, ``_036789_``
(!start) and ``_046025_`` (!start with the core reset released), whose eight
loads that feed nothing but the counters move to the change's nets. The
write decode reads two nets that synthesis left for other registers
(``_045070_``, the commit with address bits 7, 6, 1 and 0 low, and
``_036844_``, bit 2 high with bits 3, 1 and 0 low) and the positive address
bits 4 and 5. Before the first run this gave six spare cells, 11 spare
inputs cut from ``spare_3_tie_low`` and an estimate of 14 rerouted nets.

The first run of ``flow/metal_change.tcl`` on the 2.0 database took about
two minutes. The router left every other net's wiring as it was: of the
DEF's sections only NETS differs from 2.0's, in exactly the 14 nets, and no
new wire lies above M5. The flow's extraction read these slacks::

  Clock window: cfg_to_core 215 path ends under 60 ps, 0 under 22.7 ps
  Clock window: core_to_cfg 34 path ends under 60 ps, 0 under 27.9 ps
  new path, setup at SS: write_data_held -> u_loss_counter.count[8], +316.4 ps
  new path, hold at FF:  write_address[5] -> u_drop_counter.count[0], +50.1 ps
  worst hold, all paths, FF: +3.79 ps before, +3.59 ps after the change

start's other cfg_clk to core_clk path ends moved by -0.3 to +0.5 ps and
kept 28.5 ps at least, against the aim of 22.7 ps. ``make eco`` then built
the same DEF byte for byte. A quick sign-off of that layout (``--only
frozen,goals,equiv,structure,slack,electrical``) passed frozen with
nets_rerouted 14 and every cell figure 0, proved the change equal to the
patched RTL's synthesis, and timed it at +82.7 ps setup (SS) and +4.1 ps
hold (FF), both release 2.0's figures.

The clock report on that run's parasitics moved five of its 272 times by
0.1 ps (cfg_clk's earliest sink at SS 275.2 to 275.1 ps, its latest at FF
164.0 to 163.9 ps and its skew at FF 3.6 to 3.5 ps, scan_clk's skew without
macros at SS 34.0 to 33.9 ps), and single sinks by up to 0.2 ps. Sign-off's
extraction couples the new wires to 21 clock nets nearby, such as the
cfg_clk leaf ``clknet_leaf_1__023257_`` (3.26 to 3.49 fF). A second route
with the change's nets at twice the least spacing (a non-default rule on
M1 to M5) still coupled to the same 21 clock nets (that leaf 3.45 fF), so it
was not kept. Every sign-off time carries such hundredths of a ps, so the
clock comparison of ``make change-checks`` holds times within one printed
digit (0.1 ps) and counts and names exactly. The lane table was equal to
2.0's in every entry.

Run 026
-------

A fresh clone of commit 82621f9 with an empty build folder ran ``make
signoff`` on the 15-core machine, in 8,902 s (2 hours 28 minutes): the flow from
synthesis to ``build/final`` at eight threads (five minutes), whose DEF
equals run 023's byte for byte, the whole sign-off of ``mctnr`` with
``--record``, then release 2.0's own checks beside the change's layout
(``make eco``, about two minutes) and the whole sign-off of ``mctnr-eco``
with ``--record``, then the change's own checks (``make change-checks``).
Two CI runs (19:10 to 19:32 and 20:23 to 20:45) and a mutant run of the
bench (until 19:45) shared the machine.

::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       15 of 15 items passed, 363 s
  PASS  equiv        6 of 6 items passed, 594 s
  PASS  mutants      2 of 2 items passed, 2830 s
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS mctnr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures of ``mctnr-eco`` are cells added, removed, moved and
resized 0 and nets rerouted 14, the estimate made before the first run.
Release 2.0's own checks passed as in run 023 (clock report, lane table,
cell mix, four-state bench, scan shift at SS and FF, port budgets, spare
and floorplan checks, views and views checks, and the failing-input
tests). The change's own checks gave:

::

  CLOCK REPORT PASS
  CLOCK COMPARISON PASS: every clock tree figure equal to build/eco/release_2_0/clock_report, 5 of 272 times within 0.1 ps
  lane_table: every figure within 0.5 ps of build/eco/release_2_0/lane_table/lane_table.csv
  LANE TABLE PASS
  CELL MIX PASS: SLVT share 2.2% (limit 35%), utilization 56.8%
  port_slack: every interface has positive slack
  FOURSTATE PASS
  SCAN SHIFT PASS: 16 chains of 1378 to 1379 flops, 2830 shifts
  PASS used: 6 used spares in cluster 3, every used input in control of its cell's output
  check_spares: 6 checks, 0 failed
  check_floorplan: 9 checks, 0 failed
  pin_reference: PASS, 539 pins (561 shapes), size, die and core equal to doc/pins_1x.csv
  top_check: PASS, the models give at most +2.8 ps more slack than flat timing (AXI4 read, hold), within 5.0 ps
  clock_window: cfg_clk may arrive from 24.4 ps before to 30.6 ps after core_clk at the pins, window [-24.4, +30.6] ps
  sdc_compare: PASS, the largest difference is +1.7 ps (func SS m_axi_araddr[17] setup), within 5.0 ps
  change-checks: PASS, 20 checks in 2697 s
  signoff: both releases signed off and every own check passed

The scan shift passed at SS and FF, and the failing-input tests of the
clock, lane, cell-mix, scan and spare checks and of both comparisons
rejected their bad inputs. The lane tables of the two layouts are equal
file for file. The clock comparison's five times are those of the quick
run above, and its largest sink move is 0.2 ps (cfg_clk's register file
leaves).

The record wrote release 2.1's figures to ``runs/signoff.csv`` under
``mctnr-eco`` and left ``mctnr``'s as they were, and commit acedce5 holds
it.

Run 027
-------

``signoff run signoff/mctnr_eco.toml --release`` ran from commit acedce5,
which holds run 026's record, on run 026's layout, netlist and start
database (``-D`` to that build folder) and the patched sources of commit
0a2f371, in 1,996 s. Commit 0a2f371 changed only the bench's printed notes,
documents and a failing-input test against the sources that run 026 signed
off.

::

  PASS  frozen       15 of 15 items passed, 226 s
  PASS  mutants      2 of 2 items passed, 1962 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mctnr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed on commit 0a2f371 in
1,315 s beside run 026's sign-off of ``mctnr-eco``, and on commit aa5edee in
823 s with nothing else running (``make ci`` 822 s; bench, coverage and
mutants 818 s, release 2.1's step 572 s).

Before and after
----------------

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Run 023 (2.0)
     - Run 026 (2.1)
     - Source
   * - worst setup slack, func, SS / TT / FF
     - +82.7 / +98.6 / +106.7 ps
     - +82.7 / +98.6 / +106.7 ps
     - sign-off
   * - worst hold slack, func, FF / SS
     - +4.1 / +19.6 ps
     - +4.1 / +19.6 ps
     - sign-off
   * - shift mode, setup at SS / hold at FF
     - +4,645.9 / +5.5 ps
     - +4,645.8 / +5.5 ps
     - sign-off
   * - cells at synthesis, placed cells
     - 69,995, 86,545
     - 70,033, 86,545
     - sign-off
   * - cells added, removed, moved, resized; nets rerouted
     - none
     - 0, 0, 0, 0; 14 (estimate 14)
     - sign-off, frozen
   * - spares used
     - none of 736
     - 6 of cluster 3
     - spare check
   * - wire length, of it M2 / M3 / M4 / M5 / M6 / M7
     - 599,448 um; 83,812 / 149,908 / 125,365 / 96,186 / 100,661 / 43,516 um
     - 599,593 um; 83,819 / 149,937 / 125,418 / 96,241 / 100,661 / 43,516 um
     - sign-off
   * - power on the workload, static IR drop (estimates)
     - 81.3 mW, 0.77%
     - 81.3 mW, 0.77%
     - sign-off
   * - core_clk insertion at SS, skew with SRAMs
     - 253.0 to 289.3 ps, 36.3 ps
     - 253.0 to 289.3 ps, 36.3 ps
     - clock report
   * - cfg_clk at SS (earliest to latest), skew at FF
     - 275.2 to 280.9 ps, 3.6 ps
     - 275.1 to 280.9 ps, 3.5 ps
     - clock report
   * - scan_clk skew in shift mode at SS, without macros
     - 34.0 ps
     - 33.9 ps
     - clock report
   * - SRAM clock leads at SS
     - 10.6 to 15.8 ps
     - 10.6 to 15.8 ps
     - clock report
   * - lane table
     - run 023's
     - equal in every entry
     - lane table
   * - AXI4-Lite setup slack at SS, hold at FF
     - +423.8 ps, +4.1 ps
     - +423.4 ps, +4.1 ps
     - port budgets
   * - cfg_clk window against core_clk at the pins
     - -24.4 to +30.6 ps
     - -24.4 to +30.6 ps
     - views checks
   * - largest difference of the standalone SDC
     - -1.3 ps
     - +1.7 ps
     - views checks

Not checked
-----------

- The 2.0 picture stands for 2.1, since no cell moved and the picture draws
  no wires.
- The full-frame run (``make fullframe``) was not repeated on release 2.1's
  RTL. Its datapath is release 2.0's, and the bench's capacity run passed.
- ``tools/bench.mk`` does not run the directed bench or the patched
  ``drop_count`` test, which only sign-off runs.
- With the kit's Verilog cell models, which only local runs use, restart
  lasts two core_clk cycles after core_rst_n is released, and one with
  sign-off's models, so the directed bench asks for at least one cycle of
  restart there rather than exactly one.
- The failing-input test of the event cases checks the top bench against
  faulty cases. Its runs against faulty RTL (2.0's RTL fails at step 24,
  RTL whose register file reset clears the counters at step 28) were made
  once by hand, since each top bench build takes over 12 minutes.
