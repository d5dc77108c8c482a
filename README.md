# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. Software reaches its registers over
AXI4-Lite. It is one flat block in ASAP7 at a 1.0 GHz core clock, with ten
SRAM macros, 54 clock gates and about 88,200 cells after layout.

![The routed block of release 2.2](doc/images/mctnr_release_2_2.png)

The picture is release 2.2's routed block, which the current sources build,
drawn by `make final` from the DEF of run 031 without wires: cells coloured by unit
(rx lanes red, assembler orange, fetcher blue, matcher green, blender
violet, deblocker teal, tx lanes yellow, control pink), the spare clusters
as grey dots on their grid, macros outlined, pins in white. The nine
256x128 macros stand in a band along the north edge, window banks west and
line banks east, with the reference fetcher under the AXI pins between
them. The input lanes enter on the west edge and the output lanes leave on
the east edge.

## Status

**Release 2.2 is the hand-off release.** It is a new layout of the sources
with the same die, core, ports, pins and registers as every earlier
release, and five corrections of the RTL:

- after a framing error, the core begins block row 0 again once the cut
  frame's queued tiles are done, so the next frame never reads the cut
  row's window or runs as the wrong row;
- clearing CTRL enable stops the core at once when no frame is in
  progress, and STATUS running then clears without another frame;
- no frame start tile is taken while the enable is clear, so the input
  queue is empty whenever the core has stopped and nothing of an earlier
  frame comes out after the next enable;
- a tile that finds the header ring full is lost with the rest of its
  frame, each counted as a drop, and no header is lost out of order;
- the tx serializer takes each tile from a register that changes only at
  core_clk edges without a tx_clk edge, so its tx_clk registers no longer
  depend on a zero-delay simulation's order of events (the zero-delay
  netlist test below).

The interface document (Receiver framing, Input queue, Shadowed
parameters) and the block specification (Core control, Dropped tiles, Grid
phase detector, Clocks) say what the block does now. `make signoff` in a
fresh clone of commit 77f9c6a with an empty build folder (run 031) gave
**SIGNOFF PASS** for `mctnr` (28 checks) with `--record`, and every own
check passed. Run 033 built the layout again in a fresh clone of commit
3e3df57, which adds the new bench tests and run 031's record, with the DEF
and netlist equal byte for byte to run 031's, and `signoff run --release`
gave **SIGNOFF PASS** (29 checks, the figures within run 031's record). The pending list is empty. Run 032 before it failed the
design check, because the four new tests had made sixteen runs of sign-off's
bench where twelve is the most; they now run in CI and `make signoff` as a
step of their own. `runs/031_release_2_2.rst` records the runs and the tests
that fail on the former RTL.

Earlier releases build from the commits named in `doc/release_notes.rst`:
2.0 and 2.1 from 4ebde95, and 1.0 and 1.1 from c4d1caf. The change scripts,
patches and sign-off configurations that made 1.1 and 2.1 on routed
databases are kept in `changes/`, outside the build and CI, and run at those
commits.

Where the power goes on the workload is in `doc/power.rst`, written by
`make power-report` from run 031: of 81.0 mW, 28.2 mW is the SRAMs' own
views (26.9 mW of it their clock pins, charged on every edge whatever
ce_in), 28.0 mW is the locked limits' assumed SRAM power (3 mW for each
256x128 and 1 mW for the 256x32, which sign-off adds to every macro), 11.4
mW the flip-flops' clock pins (a fitted estimate) and 6.9 mW the clock
tree. By unit, the deblocker takes 33.4 mW and the motion search 31.3 mW
(both mostly their SRAMs), and the blender 3.8 mW. Every figure that
includes the SRAMs is an estimate.

## Targets and results

Figures of run 031, release 2.2's layout (run 033's is equal to it byte
for byte). Timing, power, IR
and layout figures are sign-off's own. The clock, lane and cell-mix figures
come from `scripts/clock_report.py`, `scripts/lane_table.py` and
`scripts/cell_mix.py` on the parasitics that sign-off extracted in that run,
the port rows from `scripts/port_slack.py` on its timing tables, and the
window from the views checks, all run by `make signoff`. Release 2.1's
figures (run 026) are in `runs/026_release_2_1.rst`, and the power
baseline's (run 030) in `runs/028_power_baseline.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +81.3 ps (func, SS), +97.9 ps at TT, +106.4 ps at FF | sign-off |
| hold, every mode and corner | slack >= 0 | +5.2 ps (func and shift, FF), +11.5 ps at TT, +19.9 ps at SS | sign-off |
| core_clk insertion to every flop and macro | <= 350 ps | 279.7 to 316.7 ps at SS, 168.2 to 207.1 ps at FF; the divider's toggle flop 77.9 ps | clock report |
| tx_clk insertion through the divider | <= 420 ps | 303.2 ps at SS, 189.9 ps at FF at most | clock report |
| skew per domain, func | <= 80 ps | core 37.0, tx 13.5, cfg 7.4, rx 5.8 ps at most at SS; 38.8 ps at most at FF | clock report |
| core_clk skew over registers and SRAMs at SS | <= 40 ps | 37.0 ps (registers alone 33.3 ps) | clock report |
| SRAM clock lead over the registers' mean at SS | 12 ps within 5 ps | 7.5 to 12.9 ps (mean of early and late arrivals) | clock report |
| skew of scan_clk in shift mode | <= 80 ps | 57.1 ps at SS, 43.3 ps at FF | clock report |
| lane clock arrival spread | <= 15 ps | 1.1 ps at most at SS, 1.2 ps at FF | lane table |
| lane bit spread at the pins | <= 40 ps | 2.2 ps at most (rx_2, SS) | lane table |
| output clock-to-data skew | within +-200 ps | +44.4 to +51.7 ps SS, +24.9 to +29.6 ps FF | lane table |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1,312.4 ps (FF), hold +202.5 ps (SS) | port budgets |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +81.3 ps (SS), hold +210.9 ps (FF) | port budgets |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +270.2 ps (SS), hold +23.9 ps (FF) | port budgets |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +406.5 ps (SS), hold +8.2 ps (FF) | port budgets |
| scan ports, shift mode | slack >= 0 | setup +5,589.0 ps (SS), hold +16.7 ps (FF) | port budgets |
| cfg_clk window against core_clk at the pins | at least -19.9 to +25.1 ps | -24.2 to +32.0 ps | views checks |
| pins, die and core | equal to release 1.x | equal to `doc/pins_1x.csv` (539 pins) | views checks |
| scan chains | 16 of floor(N/16) or ceil(N/16) flops | 1,379 or 1,380 flops (N = 22,065), 6 lockup latches | floorplan check, scan shift |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | scan shift |
| spare cells | about 1% in clusters of about 16 | 736 (0.83%) in 46 clusters on a 26 um grid, none used | spare check |
| SLVT share | <= 35% of cells | 1.9% | cell mix |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.3%, core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | sign-off |
| static IR drop | <= 2.5% per rail | 0.83%, 5.8 mV (estimate: typical-only SRAM views) | sign-off |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, all 259,200 tiles equal to the model | run 021, on release 1.1's RTL; the datapath is unchanged since, and the current RTL was not run |
| control outputs after reset | none unknown | none unknown | four-state bench |
| power on the workload | none set | 81.0 mW, of it 56.2 mW SRAMs (28.0 mW the limits' assumption) and 8.7 mW clock (estimate) | sign-off, `doc/power.rst` |
| wire length | none set | 581,659 um | sign-off |
| cells | about 50,000 planned | 72,200 at synthesis, 88,208 after layout | sign-off |

Sign-off's own `clock_skew_ns` (218.8 ps, no limit) is the span of core_clk
with the divider's toggle flop, which alone takes core_clk from a branch at
the port so that tx_clk leaves the divider in time. `make doc-tables` wrote
the lane and clock tables in `doc/lane_table.rst` and `doc/clock_report.rst`
from run 031's parasitics, and the pin table from its views.

Against the power baseline (run 030) the layout keeps setup within 0.5 ps
and hold within 0.7 ps at every corner (hold at FF +5.2 against +5.7 ps).
The new netlist placed differently: the wire is 5.6% shorter (581,659
against 615,871 um), core_clk arrives about 4 ps earlier, and scan_clk's
skew in shift mode grew from 41.5 to 57.1 ps at SS, within its 80 ps.

## Open

Release 2.2 is signed off with no pending item. These weaknesses stay
listed with their figures (`doc/release_notes.rst` has those of earlier
releases):

- The SRAM power in sign-off's figure is an estimate twice over. The SRAMs'
  typical-only views charge 1.345 pJ at the clock pin on every edge whatever
  ce_in, so their 28.2 mW follows the clock and not the access duty (ce_in
  is high in 2% to 25% of the workload's cycles, `doc/power.rst`), and
  sign-off adds the locked limits' 28.0 mW of assumed SRAM power on top.
  Power and IR drop therefore rest on estimates, and the SRAM cells of the
  GDS are their LEF abstracts, since the kit has no SRAM layout.
- The power tables split the flip-flops' internal power at the clock pin by
  a least-squares fit (0.59 fJ a clock transition for the main scan flop),
  and give 62,427 cells without a unit prefix the unit of the cells they
  drive, so the split by kind and by unit is an estimate too. The duty
  figures describe the bench's workload (three frames of two block rows),
  not real video.
- Hold at FF is +5.2 ps (func and shift) on release 2.2's layout, against
  +5.7 ps in run 030, +4.1 ps in release 2.1 and +6.7 ps in release 1.1.
- Three mutants of sign-off's default draw in control logic survive (98,
  103 and 106, the former 98, 102 and 104 at their new line numbers,
  explained in `tb/README.rst`): no port, register read or later tile shows
  them. Internal checks in `tb/state_checks.sv` catch hand-made copies of
  each in `make -f tools/bench.mk checked`, but sign-off's design check
  refuses a bench that reaches inside the design, so they are not part of
  the signed-off bench and CI does not run them.
- Mutant 18 of the draw over the whole design (the tx domain's toggle held,
  so the serializer's offer register changes at every core_clk edge)
  survives sign-off's bench, whose simulator orders the events of that edge
  one fixed way. The zero-delay netlist test catches a hand-made copy of
  it: with the toggle held, three of its four event orders fail `motion`
  (152,388 to 237,888 lane words differ from the RTL). That test is in CI
  and `make signoff`, but not in sign-off's draw.
- The zero-delay netlist test (`make -f tools/zero_delay.mk zero-delay`)
  builds its event orders into copies of a generic netlist of the RTL, with
  tx_clk registers that take their inputs from before the edge. It varies
  only a tx_clk register that reads a core_clk register, not the reverse,
  leaves out the scan step of `reset_core` and the four newest tests, and
  no kit-mapped, routed or timed gate-level simulation was made.
- The four new bench tests (`cut_frame`, `stop_idle`, `stop_late`,
  `read_stall`) are not among sign-off's twelve bench runs, so its
  coverage and mutants checks do not use them. They run in CI and in `make
  signoff`.
- The bench's `cut_frame` case matches the issue's case A in history
  valid, index and vector of frame 2's first tile, but its SAD and samples
  come from the bench's own picture (the model's SAD 2,031). `read_stall`
  bounds FRAME_COUNT without predicting it, and does not compare the frames
  whose reads returned unwritten data during the backlog.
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
- No spare cell has been used on release 2.2's layout, and no change has yet used
  a spare flop. A spare can stand up to 94 um from the north end of a
  channel (the specification's Spare cells section).
- The power report's failing-input test needs a whole sign-off run's power
  output, so it runs in `make signoff` and not in CI.
- The Liberty models give the tx lanes 28.2 ps less setup slack than flat
  timing in release 2.0, because the lane data and its forwarded clock
  share the divider's path, and AXI4-Lite 7.3 ps less. Both err on the
  safe side (`doc/integration.rst`). The views checks of run 031 held the
  models within their tolerance.
- Cells: 72,200 at synthesis against the plan's estimate of about 50,000.
  The mended RTL maps to 2,167 more cells than run 030's for 78 um2 (0.3%)
  more area, most of them inverters (`runs/031_release_2_2.rst`).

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
| `make ci` | the test command, run by `.ci/run`: model self-checks, case and event-case reproduction, the bench with its unit benches, coverage and mutants through sign-off, the four tests of cut frames and stops, the zero-delay netlist test, the failing-input tests, the flow through placement with the floorplan and spare checks, equivalence and the early sign-off |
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
| `make -f tools/zero_delay.mk zero-delay` | the bench on a zero-delay generic netlist of the RTL in four event orders of the tx_clk registers, each compared with the RTL lane word for lane word (`motion` in CI, eleven tests in `make signoff`) |

The scripts that compare a layout with the one it started from, for a later
metal-only change, stay and are tested in CI on changed copies of the
placed layout: the clock report comparison (`scripts/compare_clock_reports.py`),
the lane table's `--reference`, the spare check's `--reference` with its
count of used spares, and the change picture (`scripts/change_picture.py`).

`.ci/run` installs what CI needs (make, Python 3 with NumPy, diffutils and
coreutils, from Debian's packages or PyPI) and runs `make ci`. In a fresh
clone of commit 3e3df57, with an empty HOME and only the system PATH, it
passed in 17 minutes 55 seconds (1,075 s for `make ci`) on the 15-core
machine, beside run 033's sign-off. The bench, coverage and mutants step was
the longest (1,064 s), and the four tests of cut frames and stops took 867
s with their own build of the bench. Later commits changed documents and
the run record only.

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
  (generated by `make power-report` from run 031).
- `doc/release_notes.rst`: each release, its runs, the commit it builds
  from and its open weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests, the unit benches and the surviving
  mutants. `tests/events/README.rst` describes the event cases.
- `changes/`: the change files of releases 1.1 and 2.1, kept as they stood
  at the commits that build those releases, outside the build and CI.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
