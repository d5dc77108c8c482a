# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. Software reaches its registers over
AXI4-Lite. It is one flat block in ASAP7 at a 1.0 GHz core clock, with ten
SRAM macros, 54 clock gates and about 86,500 cells after layout.

![The routed block built from the current sources](doc/images/mctnr_baseline.png)

The picture is the routed block that the current sources build, drawn by
`make final` from the DEF of run 030 without wires: cells coloured by unit
(rx lanes red, assembler orange, fetcher blue, matcher green, blender
violet, deblocker teal, tx lanes yellow, control pink), the spare clusters
as grey dots on their grid, macros outlined, pins in white. The nine
256x128 macros stand in a band along the north edge, window banks west and
line banks east, with the reference fetcher under the AXI pins between
them. The input lanes enter on the west edge and the output lanes leave on
the east edge.

## Status

**Release 2.1 is the hand-off release.** It is release 2.0's routed layout
(run 023) with one register change made on the metal layers alone: a write
to DROP_COUNT (0x34) clears both loss counters. It was signed off in run
026 (**SIGNOFF PASS** for `mctnr` and for the change's configuration
`mctnr-eco`, every own check passing on both layouts) and run 027 (the
release run, **SIGNOFF PASS**, 30 checks). Releases 2.0 and 2.1 build from
commit 4ebde95: in a fresh clone of it with an empty build folder, `make
final` and `make eco` wrote DEFs equal byte for byte to run 026's.
`doc/release_notes.rst` gives every release with its runs and weaknesses,
and releases 1.0 and 1.1 build from commit c4d1caf.

**The sources now carry release 2.1's function** (commit 7a81ef1 folded the
change's patches into `rtl/`, `model/`, `tb/` and `design.json`), and `make
final` lays them out anew with release 2.0's flow. That layout is the
**power baseline** for the next full-layer release, not a release. `make
signoff` in a fresh clone of commit 4531a3d with an empty build folder (run
030) gave **SIGNOFF PASS** for `mctnr` (28 checks) with `--record`, and
every own check passed. The pending list is empty. Two runs before it
found two faults of the project's own, now fixed: in run 028 the four-state
check read the simulator's warning of duplicate cell models as its verdict
and the make target then skipped the other own checks, and the routing
step's cfg_clk window repair left scan inputs out, so the views checks
found the window at -17.4 ps against the promised -19.9 ps
(`runs/028_power_baseline.rst`). Commits after 4531a3d change documents
and the run record only.

Where the power goes on the workload is in `doc/power.rst`, written by
`make power-report` from run 030: of 81.5 mW, 28.2 mW is the SRAMs' own
views (26.9 mW of it their clock pins, charged on every edge whatever
ce_in), 28.0 mW is the locked limits' assumed SRAM power (3 mW for each
256x128 and 1 mW for the 256x32, which sign-off adds to every macro), 11.4
mW the flip-flops' clock pins (a fitted estimate) and 7.2 mW the clock
tree. By unit, the deblocker takes 33.6 mW and the motion search 31.3 mW
(both mostly their SRAMs), and the blender 4.0 mW. Every figure that includes the SRAMs is an
estimate.

## Targets and results

Figures of run 030, the layout of the current sources. Timing, power, IR
and layout figures are sign-off's own. The clock, lane and cell-mix figures
come from `scripts/clock_report.py`, `scripts/lane_table.py` and
`scripts/cell_mix.py` on the parasitics that sign-off extracted in that run,
the port rows from `scripts/port_slack.py` on its timing tables, and the
window from the views checks, all run by `make signoff`. Release 2.1's
figures (run 026) are in `runs/026_release_2_1.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +80.8 ps (func, SS), +97.9 ps at TT, +106.6 ps at FF | sign-off |
| hold, every mode and corner | slack >= 0 | +5.7 ps (func and shift, FF), +10.8 ps at TT, +19.9 ps at SS | sign-off |
| core_clk insertion to every flop and macro | <= 350 ps | 283.9 to 320.3 ps at SS, 176.7 to 205.3 ps at FF; the divider's toggle flop 79.0 ps | clock report |
| tx_clk insertion through the divider | <= 420 ps | 307.1 ps at SS, 190.4 ps at FF at most | clock report |
| skew per domain, func | <= 80 ps | core 36.3, tx 13.2, cfg 4.1, rx 5.5 ps at most at SS; 28.6 ps at most at FF | clock report |
| core_clk skew over registers and SRAMs at SS | <= 40 ps | 36.3 ps (registers alone 34.3 ps) | clock report |
| SRAM clock lead over the registers' mean at SS | 12 ps within 5 ps | 7.6 to 12.0 ps (mean of early and late arrivals) | clock report |
| skew of scan_clk in shift mode | <= 80 ps | 41.5 ps at SS, 40.8 ps at FF | clock report |
| lane clock arrival spread | <= 15 ps | 0.9 ps at most at SS, 1.0 ps at FF | lane table |
| lane bit spread at the pins | <= 40 ps | 2.2 ps at most (rx_2, SS) | lane table |
| output clock-to-data skew | within +-200 ps | +44.7 to +52.6 ps SS, +25.1 to +29.6 ps FF | lane table |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1,314.1 ps (FF), hold +203.0 ps (SS) | port budgets |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +80.8 ps (SS), hold +211.3 ps (FF) | port budgets |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +271.9 ps (SS), hold +13.6 ps (FF) | port budgets |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +407.9 ps (SS), hold +6.0 ps (FF) | port budgets |
| scan ports, shift mode | slack >= 0 | setup +5,643.7 ps (SS), hold +14.9 ps (FF) | port budgets |
| cfg_clk window against core_clk at the pins | at least -19.9 to +25.1 ps | -21.7 to +34.3 ps | views checks |
| pins, die and core | equal to release 1.x | equal to `doc/pins_1x.csv` (539 pins) | views checks |
| scan chains | 16 of floor(N/16) or ceil(N/16) flops | 1,378 or 1,379 flops (N = 22,050), 6 lockup latches, 1,379 shifts a pattern | floorplan check, scan trace |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | scan shift |
| spare cells | about 1% in clusters of about 16 | 736 (0.85%) in 46 clusters on a 26 um grid, none used | spare check |
| SLVT share | <= 35% of cells | 2.2% | cell mix |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.1%, core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | sign-off |
| static IR drop | <= 2.5% per rail | 0.84%, 5.9 mV (estimate: typical-only SRAM views) | sign-off |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, all 259,200 tiles equal to the model | run 021, on release 1.1's RTL; the datapath is unchanged since, and the current RTL was not run |
| control outputs after reset | none unknown | none unknown | four-state bench |
| power on the workload | none set | 81.5 mW, of it 56.2 mW SRAMs (28.0 mW the limits' assumption) and 9.0 mW clock (estimate) | sign-off, `doc/power.rst` |
| wire length | none set | 615,870 um | sign-off |
| cells | about 50,000 planned | 70,033 at synthesis, 86,556 after layout | sign-off |

Sign-off's own `clock_skew_ns` (222.8 ps, no limit) is the span of core_clk
with the divider's toggle flop, which alone takes core_clk from a branch at
the port so that tx_clk leaves the divider in time. The lane and clock
tables in `doc/lane_table.rst` and `doc/clock_report.rst` are release 2.0's
(run 023), written by `make doc-tables`, and hold for release 2.1.

Against release 2.0's layout (run 026) the new layout keeps setup and hold
within 2 ps at every corner (setup at SS +80.8 against +82.7 ps, hold at FF
+5.7 against +4.1 ps), but its clock tree is longer: core_clk reaches its
sinks 26 to 31 ps later at SS (283.9 to 320.3 ps against 253.0 to 289.3 ps),
its register skew is 34.3 against 29.4 ps, and the SRAM leads are 7.6 to
12.0 ps against 10.6 to 15.8 ps. The placement of a slightly different
netlist moved the registers and the tree with them, and the wire grew by
2.7% (615,870 against 599,447 um).

## Open

The power baseline (run 030) is signed off with no pending item, and release
2.1 stays signed off as recorded in run 026. These weaknesses stay listed
with their figures (`doc/release_notes.rst` has those of earlier releases):

- The SRAM power in sign-off's figure is an estimate twice over. The SRAMs'
  typical-only views charge 1.345 pJ at the clock pin on every edge whatever
  ce_in, so their 28.2 mW follows the clock and not the access duty (ce_in
  is high in 2% to 25% of the workload's cycles, `doc/power.rst`), and
  sign-off adds the locked limits' 28.0 mW of assumed SRAM power on top.
  Power and IR drop therefore rest on estimates, and the SRAM cells of the
  GDS are their LEF abstracts, since the kit has no SRAM layout.
- The power tables split the flip-flops' internal power at the clock pin by
  a least-squares fit (0.59 fJ a clock transition for the main scan flop),
  and give 60,635 cells without a unit prefix the unit of the cells they
  drive, so the split by kind and by unit is an estimate too. The duty
  figures describe the bench's workload (three frames of two block rows),
  not real video.
- Hold at FF is +5.7 ps (func and shift) on the new layout and +4.1 ps in
  release 2.1, against +6.7 ps in release 1.1.
- The tile serializer's tx_clk registers read the deblocker's output at
  core_clk edges that are also tx_clk edges. Hold is met there, so the block
  takes the values from before the edge, while every zero-delay simulation
  (RTL, and sign-off's gate-level runs of both netlists) takes those after
  it. Only the latency of some tiles differs (48 of the 1,440 of the
  workload are loaded a tx_clk cycle later on silicon than in simulation),
  as the specification's Clocks section states. `make -f tools/bench.mk
  checked` notes each such load and fails on any other difference there;
  no timed gate-level run was made.
- Three mutants of sign-off's default draw survive (98, 102 and 104,
  explained in `tb/README.rst`): no port, register read or later tile shows
  them. Internal checks in `tb/state_checks.sv` catch hand-made copies of
  each in `make -f tools/bench.mk checked`, but sign-off's design check
  refuses a bench that reaches inside the design, so they are not part of
  the signed-off bench and CI does not run them.
- Verilator builds the kit's Verilog flop primitive with blocking
  assignments, which makes a two-flop synchronizer act as one. Local
  Verilator runs therefore use the project's own models of the eight kit
  cells that the RTL instantiates (`tb/models/asap7_cells.sv`), written from
  the cell functions; the four-state and scan benches keep the kit's models
  in the event-driven simulator. Earlier local Verilator results with the
  kit's models are no evidence of synchronizer latency.
- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB, two rows reach 64.042
  cycles a tile with no tile dropped (run 010, the specification's Tile
  slot section). Every 8K row gives 64.000.
- No spare cell has been used on the new layout, and no change has yet used
  a spare flop. A spare can stand up to 94 um from the north end of a
  channel (the specification's Spare cells section).
- The power report's failing-input test needs a whole sign-off run's power
  output, so it runs in `make signoff` and not in CI.
- The Liberty models give the tx lanes 28.2 ps less setup slack than flat
  timing in release 2.0, because the lane data and its forwarded clock
  share the divider's path, and AXI4-Lite 7.3 ps less. Both err on the
  safe side (`doc/integration.rst`). The views checks of run 030 held the
  models within their tolerance.
- Cells: 70,033 at synthesis against the plan's estimate of about 50,000.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator 5, Python 3.11 with NumPy,
KLayout's Python module, and the team's synthesis, layout, simulation and
equivalence tools, described with their versions and steps in
`tools/README.rst`. Sign-off is the installed `signoff` command, configured
in `signoff/mctnr.toml` with the locked limits in
`signoff/mctnr.limits.toml`. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model self-checks, case and event-case reproduction, the bench with its unit benches, coverage and mutants through sign-off, the failing-input tests, the flow through placement with the floorplan and spare checks, equivalence and the early sign-off |
| `make synth floorplan place cts route final` | the flow, stage by stage, each saved under `build/` and redone when its inputs' content changes |
| `make signoff` | the whole sign-off of `build/final`, recorded in `runs/signoff.csv`, then every own check on its parasitics, one at a time with logs and a summary in `build/own_checks` |
| `make power-report POWER_RUN='run N, commit C'` | the power tables of a sign-off run into `doc/power.rst`, with a run of the workload on the RTL with duty monitors bound in (`make power-duty`) |
| `make check`, `make check-test` | the floorplan check (chains, lockup latches, lane placement) and the spare check on the placed layout, and both on bad inputs |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from the routed database into `build/views`, each read back by the tool that consumes it |
| `make views-checks` | the views held to release 1.x and timed against sign-off: pins, die and core against `doc/pins_1x.csv`, the Liberty models at a top against flat timing, cfg_clk's window against core_clk (at least -19.9 to +25.1 ps), the standalone SDC against the committed constraints |
| `make doc-tables` | the pin, clock and lane tables in `doc/` from the views and sign-off's parasitics |
| `make events`, `make events-check` | the event cases of the loss counters and the FRAME_ROWS check, written by the model into `tests/events`, and made again and compared (run by CI) |
| `make fullframe` | two full 8K frames through the bench against the model, outside CI (about 15 minutes) |
| `make -f tools/bench.mk bench` | every top bench test and both unit benches alone, outside sign-off |
| `make -f tools/bench.mk checked` | every top test with the internal state and tx crossing checks bound in, outside sign-off and CI |

The scripts that compare a layout with the one it started from, for a later
metal-only change, stay and are tested in CI on changed copies of the
placed layout: the clock report comparison (`scripts/compare_clock_reports.py`),
the lane table's `--reference`, the spare check's `--reference` with its
count of used spares, and the change picture (`scripts/change_picture.py`).

`.ci/run` installs what CI needs (make, Python 3 with NumPy, diffutils and
coreutils, from Debian's packages or PyPI) and runs `make ci`. In a fresh
clone of commit 67af3ba, with an empty HOME and only the system PATH, it
passed in 13 minutes 18 seconds (797 s for `make ci`) on the 15-core
machine with nothing else running. The bench, coverage and mutants step was
the longest (787 s). On commit 4531a3d, beside run 030's sign-off, it
passed in 881 s. Later commits changed documents only.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan,
  clocks, spare cells, resets, modes and scan chains, and what each release
  changed.
- `doc/interface.rst`: ports, lanes, registers, memory format, resets and
  the outcome wherever requests meet.
- `doc/integration.rst`: the integration guide, with the views, pins, clocks,
  budgets, resets, bring-up, power and scan. Its pin table is
  `doc/pin_table.rst`, and `make doc-tables` writes the clock and lane tables
  of the signed-off run as `doc/clock_report.rst` and `doc/lane_table.rst`.
- `doc/power.rst`: where the power goes on the workload, by figure, kind of
  cell and unit, with the SRAMs' access duty and the registers' load duty
  (generated by `make power-report` from run 030).
- `doc/release_notes.rst`: each release, its runs, the commit it builds
  from and its open weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests, the unit benches and the surviving
  mutants. `tests/events/README.rst` describes the event cases.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
