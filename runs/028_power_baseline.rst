Runs 028 to 030: the power baseline
===================================

Release 2.1's change (a write to DROP_COUNT clears both loss counters) was
folded from its patches into the sources in commit 7a81ef1, and the
patches, the gate change script, its make files, its sign-off configuration
and its own checks were retired in commit 9bc9d7f. The layout of the folded
sources, built by release 2.0's flow, is the power baseline of the next
full-layer release. It is not a release: the hand-off release stays 2.1
(runs 026 and 027).

Releases 2.0 and 2.1 from commit 4ebde95
----------------------------------------

A fresh clone of commit 4ebde95, the last before the fold, ran ``make
final`` and ``make eco`` at eight threads with an empty build folder, in
288 s. Both DEFs and the synthesized netlist equal run 026's byte for byte.
The GDS files differ from run 026's, as they did in earlier rebuilds, in the
structures' date fields.

::

  final/mctnr.def       sha256 346dd03d1b42dfb0...  equal to run 026
  eco/layout/mctnr.def  sha256 96abd73214a70e18...  equal to run 026
  synth/mctnr.v         sha256 35cb409b5a157928...  equal to run 026

Run 028
-------

A fresh clone of commit 2949511 with an empty build folder ran ``make
signoff``. Synthesis of the folded RTL gave 70,033 cells, the count of run
026's patched synthesis. The whole sign-off passed::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.08077 hold_slack_ns=0.005682 ...

The four-state bench then passed in the simulator, but its check failed:
``tb/bench.f`` had just taken the project's own cell models
(``tb/models/asap7_cells.sv``), the four-state list took every file of
``tb/models`` beside the kit's models, and the simulator's last line was its
warning of modules declared twice, not the bench's verdict. The make target
stopped there and ran none of the other own checks, although it claimed to
go on past a failure. The four-state and scan lists now leave the own
models out and are written again whenever they change (commits a9e3806 and
a6bc6c0), and ``make signoff`` runs each own check as a target of its own
and fails after all of them (commit ed0867c).

The remaining own checks then ran on run 028's layout from commit ed0867c.
All passed but the views checks, whose cfg_clk window was -17.4 to +34.3 ps,
short of the promised -19.9 ps:

::

  | cfg to core (scan_lockup_6_4/Q to u_blend.current[899]$_DFF_P_/SI) | hold | +17.4 | FF | early cfg_clk |
  clock_window: FAIL, the window is narrower than [-19.9, +25.1] ps

The routing step's window repair left scan inputs out, while the functional
constraints time them and the views check counts them. With them counted
(commit 030f862), that endpoint took one delay buffer (18.9 to 28.7 ps on
the flow's extraction), and a quick check of the new layout on sign-off's
parasitics (slack and electrical only) gave the window -21.7 to +34.3 ps,
setup +80.8 ps and hold +5.7 ps as before.

Run 029
-------

A fresh clone of commit ed0867c started ``make signoff`` on run 028's
layout. It was stopped in its sign-off run once the window failure above
was found, since the layout was to change.

Run 030
-------

A fresh clone of commit 4531a3d with an empty build folder ran ``make
signoff`` on the 15-core machine in 4,604 s (1 hour 17 minutes): the flow
from synthesis to ``build/final`` at eight threads, the whole sign-off with
``--record``, and the 16 own checks one at a time (2,515 s). CI ran beside
it for its first 15 minutes.

::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_tile_cycles=128 bench_capacity_tile_cycles=64 synth_cells=70033 ... wire_length_um=6.1587e+05
    power_mw=81.472 period_ns=1 setup_slack_ns=0.08077 hold_slack_ns=0.005682
  CLOCK REPORT PASS
  LANE TABLE PASS
  CELL MIX PASS: SLVT share 2.2% (limit 35%), utilization 56.8%
  FOURSTATE PASS
  SCAN SHIFT PASS: 16 chains of 1378 to 1379 flops, 2830 shifts        (SS and FF)
  port_slack: every interface has positive slack
  check_spares: 5 checks, 0 failed
  check_floorplan: 9 checks, 0 failed
  pin_reference: PASS, 539 pins (561 shapes), size, die and core equal to doc/pins_1x.csv
  top_check: PASS, the models give at most +4.2 ps more slack than flat timing (AXI4 read, setup), within 5.0 ps
  clock_window: cfg_clk may arrive from 21.7 ps before to 34.3 ps after core_clk at the pins, window [-21.7, +34.3] ps
  sdc_compare: PASS, the largest difference is -2.3 ps (func SS m_axi_araddr[13] hold), within 5.0 ps
  power_report_fails: PASS, the report rejects every bad input
  own checks: PASS, 16 checks in 2515 s
  signoff: signed off and every own check passed

The failing-input tests run by the own checks (scan, timing checks, cell
mix, four-state, power report) rejected their bad inputs. The record wrote
the layout's figures to ``runs/signoff.csv`` under ``mctnr`` in place of
release 2.0's (run 026), and left ``mctnr-eco``'s. ``make power-report
POWER_RUN='run 030, commit 4531a3d'`` then wrote ``doc/power.rst`` from
that run's output.

Where the power goes
--------------------

``doc/power.rst`` holds the tables. Of sign-off's 81.472 mW on the
workload (193,075 core_clk edges, mode func, TT):

.. list-table:: Largest shares
   :header-rows: 1

   * - By kind
     - mW
     - By unit
     - mW
   * - SRAM views (26.9 mW of it at the clock pins)
     - 28.240 (34.7%)
     - ``u_deblock``
     - 33.558 (41.2%)
   * - SRAM power assumed by the locked limits
     - 28.000 (34.4%)
     - ``u_search``
     - 31.317 (38.4%)
   * - flip-flops' clock pins (fitted)
     - 11.398 (14.0%)
     - ``u_blend``
     - 3.990 (4.9%)

The macro part is 56.240 mW and the clock part 9.036 mW. Sign-off adds the
locked limits' ``power.macro_mw`` (3 mW for each 256x128 macro and 1 mW for
the 256x32, the requirements' full-access assumption for the IR drop) to
each macro on top of the power its view gives, so 28.0 mW of ``power_mw``
is that assumption, and ``internal``, ``switching`` and ``leakage`` add up
to 53.472 mW without it. The views charge 1.345 pJ at the clock pin on
every core_clk edge whatever ce_in, while ce_in is high in 25.3% of the
edges for each window bank, 4.8% for each line bank and 2.2% for the vector
memory. Every figure that includes the SRAMs is therefore an estimate, as
are the flip-flops' clock pin split (a fit of 0.592 fJ a clock transition
for SDFHx1, against a median of 0.627 fJ for 1,800 flops whose data never
toggles) and the units of 60,635 cells without a unit prefix, given the unit
that most of the cells they drive belong to.

The duty tables come from ``make power-duty``: the workload test on the RTL
and bench of the run's commit, with the monitors of ``tb/power_monitor.sv``
bound in, whose window equals sign-off's (193,075 edges, ending at
193,075.5 ns) and whose ce_in shares equal sign-off's activity to 0.1%.

The review finding on restart
-----------------------------

Restart after core_rst_n lasted two core_clk cycles with the kit's Verilog
cell models and one with sign-off's (run 026, Not checked). Verilator
builds the kit's flop primitive with a blocking assignment, so both reset
synchronizer flops and then core control's registers took the release at
the first edge, each block by its compile order. Sign-off's models in
Verilator and in the four-state simulator, the kit's models in the
four-state simulator, and models whose flops change with nonblocking
assignments in Verilator all gave one count: restart high for exactly one
core_clk cycle after the third edge that samples core_rst_n high. The RTL
has no race there. The specification's Resets section states the count,
``drop_count_clear_tb`` asks for exactly that edge (and ran in run 030's
sign-off), and ``tb/bench.f`` now takes the project's own models of the
eight kit cells that the RTL instantiates, so local Verilator runs keep
both synchronizer stages. ``make -f tools/bench.mk bench`` passed every top
test and both unit benches with them.

The synthesis warning on the divider's reset synchronizer pointed at a
second difference between simulation and silicon: the tile serializer's
tx_clk registers read the deblocker's output at core_clk edges that are
also tx_clk edges. A copy of the RTL that samples them as silicon does gave
the same tiles and figures, and ``tb/tx_crossing_checks.sv`` (in ``make -f
tools/bench.mk checked``) found only loads that silicon makes a tx_clk cycle
later, 48 of the 1,440 tiles of workload. The specification's Clocks
section states it.

Mutants
-------

Sign-off's mutants check on the folded sources left the survivors 98, 102
and 104 of the default draw, as on release 2.0 (control 85%). They were
reviewed again: no port shows them. ``tb/state_checks.sv`` checks the
internal rules that they break, and catches hand-made copies of each in
``make -f tools/bench.mk checked``, which passed every top test on the
current RTL. Sign-off's design check fails a bench that binds into the
design (a run with the checks listed in the bench failed it), so they stay
outside the signed-off bench. In that run the mutants check caught 102 and
left 98 and 104.

Before and after
----------------

.. list-table:: Power baseline against release 2.0's layout
   :header-rows: 1

   * - Figure
     - Run 026 (2.0 layout)
     - Run 030 (baseline)
     - Source
   * - worst setup slack, func, SS / TT / FF
     - +82.7 / +98.6 / +106.7 ps
     - +80.8 / +97.9 / +106.6 ps
     - sign-off
   * - worst hold slack, func, FF / TT / SS
     - +4.1 / +12.9 / +19.6 ps
     - +5.7 / +10.8 / +19.9 ps
     - sign-off
   * - cells at synthesis, placed cells
     - 69,995, 86,545
     - 70,033, 86,557
     - sign-off
   * - wire length
     - 599,448 um
     - 615,871 um
     - sign-off
   * - power on the workload, macro, clock; IR drop
     - 81.3, 56.2, 8.9 mW; 0.77%
     - 81.5, 56.2, 9.0 mW; 0.84%
     - sign-off
   * - core_clk insertion at SS, register skew
     - 253.0 to 289.3 ps, 29.4 ps
     - 283.9 to 320.3 ps, 34.3 ps
     - clock report
   * - SRAM clock leads at SS
     - 10.6 to 15.8 ps
     - 7.6 to 12.0 ps
     - clock report
   * - cfg_clk window
     - -24.4 to +30.6 ps
     - -21.7 to +34.3 ps
     - views checks
   * - AXI4-Lite setup at SS, hold at FF
     - +423.8, +4.1 ps
     - +407.9, +6.0 ps
     - port budgets

Synthesis of the folded RTL has 38 cells more than release 2.0's, but the
placement of the new netlist differs throughout, which moved the registers and the clock
tree with them: insertion grew by about 30 ps at SS, within the 350 ps
limit, and every clock figure stayed within its limit.

CI
--

``.ci/run`` in a fresh clone of commit 4531a3d with an empty HOME passed in
881 s beside run 030's sign-off. Its bench step now runs
``drop_count_clear_tb`` as an extra bench, and the failing-input tests of
the directed bench, the event cases and the change picture run on the
folded sources and the placed layout.

Not checked
-----------

- No timed gate-level simulation was made, so the tx crossing's silicon
  order rests on static timing and on an RTL copy that emulates it.
- The full-frame run (``make fullframe``) was not repeated on the folded
  RTL, whose datapath is release 2.0's.
- The power report's failing-input test runs only in ``make signoff``,
  since it needs a whole sign-off run's power output.
- The kit's clock gate latch model was not examined in Verilator; the
  project's own models replace it there.
- Runs 028 to 030 are the same layout but for one delay buffer; only run
  030's figures are recorded.
