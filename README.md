# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. Software reaches its registers over
AXI4-Lite. It is one flat block in ASAP7 at a 1.0 GHz core clock, with ten
SRAM macros, 54 clock gates and about 91,900 cells after layout.

![The routed block of release 2.3](doc/images/mctnr_release_2_3.png)

The picture is release 2.3's routed block, which the current sources build,
drawn by `make final` from the DEF of run 035 without wires: cells coloured
by unit (rx lanes red, assembler orange, fetcher blue, matcher green,
blender violet, deblocker teal, tx lanes yellow, control pink), the spare
clusters as grey dots on their grid, macros outlined, pins in white. The
nine 256x128 macros stand in a band along the north edge, window banks west
and line banks east, with the reference fetcher under the AXI pins between
them. The input lanes enter on the west edge and the output lanes leave on
the east edge.

## Status

**Release 2.3 is the hand-off release.** It is a new layout of the sources
with the same die, core, ports, pins and registers as every earlier
release, and one correction of the RTL: a run of dropped tiles in the input
queue's header ring goes on across row ends and frame boundaries. A long
read stall therefore no longer fills the ring and cuts the frame in
progress. Every tile that arrives while the three pixel slots are taken is
dropped and counted, every header keeps its place, and once the read port
answers the backlog drains and every tile comes out again, with each frame
boundary, frame done and shadow copy where it belongs. The ring can still
fill after at least eight cut frames or changes of frame height in one
backlog, or a stall of over 8.5 seconds, and a tile that finds it full cuts
its frame as in release 2.2.

Release 2.2's five corrections stand (`doc/release_notes.rst`). The
interface document (Receiver framing, Input queue, Where requests meet), the
block specification (Grid phase detector, Dropped tiles, Core control) and
the integration guide say what the block does now. `make signoff` in a
fresh clone of commit 430e284 with an empty build folder (run 035) gave
**SIGNOFF PASS** for `mctnr` (28 checks) with `--record`, and every own
check passed. Run 036 built the layout again in a fresh clone of commit
1c9699e, which adds run 035's record, with the DEF and netlist equal byte
for byte to run 035's, and `signoff run --release` gave **SIGNOFF PASS**
(29 checks, the figures within run 035's record). The pending list is
empty. Run 034 before it, on the first
form of the change, passed sign-off but failed two own checks: the starting
utilization of the frozen core rose to 54.4% (the floorplan check allows
53% +-1), and the power report met a cell that it could not class. The
ring was made smaller and the report mended. `runs/035_release_2_3.rst`
records the runs and the tests that fail on release 2.2's RTL.

Earlier releases build from the commits named in `doc/release_notes.rst`:
2.2 from 3e3df57, 2.0 and 2.1 from 4ebde95, and 1.0 and 1.1 from c4d1caf.
The change scripts, patches and sign-off configurations that made 1.1 and
2.1 on routed databases are kept in `changes/`, outside the build and CI,
and run at those commits. Release 2.3 needed none of them.

Where the power goes on the workload is in `doc/power.rst`, written by
`make power-report` from run 035: of 82.4 mW, 28.2 mW is the SRAMs' own
views (26.9 mW of it their clock pins, charged on every edge whatever
ce_in), 28.0 mW is the locked limits' assumed SRAM power (3 mW for each
256x128 and 1 mW for the 256x32, which sign-off adds to every macro), 12.1
mW the flip-flops' clock pins (a fitted estimate) and 7.4 mW the clock
tree. By unit, the deblocker takes 33.5 mW and the motion search 31.3 mW
(both mostly their SRAMs), the blender 4.0 mW and the assembler with the
input queue 2.9 mW. Every figure that includes the SRAMs is an estimate.

## Targets and results

Figures of run 035, release 2.3's layout (run 036's is equal to it byte
for byte). Timing, power, IR and layout
figures are sign-off's own. The clock, lane and cell-mix figures come from
`scripts/clock_report.py`, `scripts/lane_table.py` and
`scripts/cell_mix.py` on the parasitics that sign-off extracted in that run,
the port rows from `scripts/port_slack.py` on its timing tables, and the
window from the views checks, all run by `make signoff`. Release 2.2's
figures (run 031) are in `runs/031_release_2_2.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +79.4 ps (func, SS, tx_flag_3), +97.0 ps at TT, +105.9 ps at FF | sign-off |
| hold, every mode and corner | slack >= 0 | +6.0 ps (func and shift, FF), +12.6 ps at TT, +19.7 ps at SS | sign-off |
| core_clk insertion to every flop and macro | <= 350 ps | 278.4 to 316.9 ps at SS, 176.5 to 204.1 ps at FF; the divider's toggle flop 78.1 ps | clock report |
| tx_clk insertion through the divider | <= 420 ps | 308.9 ps at SS, 191.5 ps at FF at most | clock report |
| skew per domain, func | <= 80 ps | core 38.5, tx 11.9, rx 6.7, cfg 3.3 ps at most at SS; 27.6 ps at most at FF | clock report |
| core_clk skew over registers and SRAMs at SS | <= 40 ps | 38.5 ps (registers alone 32.0 ps) | clock report |
| SRAM clock lead over the registers' mean at SS | 12 ps within 5 ps | 9.5 to 14.2 ps | clock report |
| skew of scan_clk in shift mode | <= 80 ps | 31.9 ps at SS, 33.9 ps at FF | clock report |
| lane clock arrival spread | <= 15 ps | 1.3 ps at most at SS, 1.4 ps at FF | lane table |
| lane bit spread at the pins | <= 40 ps | 3.8 ps at most (tx_3, SS) | lane table |
| output clock-to-data skew | within +-200 ps | +44.1 to +53.3 ps SS, +24.3 to +30.0 ps FF | lane table |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1,315.8 ps (FF), hold +195.3 ps (SS) | port budgets |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +79.4 ps (SS), hold +210.2 ps (FF) | port budgets |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +262.3 ps (SS), hold +14.9 ps (FF) | port budgets |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +350.0 ps (SS), hold +7.5 ps (FF) | port budgets |
| scan ports, shift mode | slack >= 0 | setup +5,642.5 ps (SS), hold +16.6 ps (FF) | port budgets |
| cfg_clk window against core_clk at the pins | at least -19.9 to +25.1 ps | -22.5 to +32.2 ps | views checks |
| pins, die and core | equal to release 1.x | equal to `doc/pins_1x.csv` (539 pins) | views checks |
| scan chains | 16 of floor(N/16) or ceil(N/16) flops | 1,413 or 1,414 flops (N = 22,623), 6 lockup latches | floorplan check, scan shift |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | scan shift |
| spare cells | about 1% in clusters of about 16 | 736 (0.80%) in 46 clusters on a 26 um grid, none used | spare check |
| SLVT share | <= 35% of cells | 2.1% | cell mix |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.9% (the check allows 53 +-1), core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | sign-off |
| static IR drop | <= 2.5% per rail | 0.79%, 5.6 mV (estimate: typical-only SRAM views) | sign-off |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, all 259,200 tiles equal to the model | `make fullframe` on the current RTL, unchanged since commit 9ebb570 (230 s in the simulator) |
| every frame counted after a read stall | no frame lost | FRAME_COUNT exact, every block row whole from row 61 after a 14-row stall | bench `long_stall`, `stall_frames`, `read_stall` |
| control outputs after reset | none unknown | none unknown | four-state bench |
| power on the workload | none set | 82.4 mW, of it 56.2 mW SRAMs (28.0 mW the limits' assumption) and 9.4 mW clock (estimate) | sign-off, `doc/power.rst` |
| wire length | none set | 606,436 um | sign-off |
| cells | about 50,000 planned | 74,280 at synthesis, 91,888 after layout | sign-off |

Sign-off's own `clock_skew_ns` (223.7 ps, no limit) is the span of core_clk
with the divider's toggle flop, which alone takes core_clk from a branch at
the port so that tx_clk leaves the divider in time. `make doc-tables` wrote
the lane and clock tables in `doc/lane_table.rst` and `doc/clock_report.rst`
from run 035's parasitics, and the pin table from its views.

Against release 2.2 (run 031) the layout loses 1.9 ps of setup at SS (the
tx lane outputs, +79.4 against +81.3 ps) and gains 0.8 ps of hold at FF
(+6.0 against +5.2 ps). The mend adds about 560 flops to the input queue
(runs, wrap rows and the head's own registers), so synthesis gives 2,080
more cells and 260 um2 more area, the starting utilization rose from 53.3%
to 53.9%, the wire is 4.3% longer and the workload takes 1.4 mW more.

## Open

Release 2.3 is signed off with no pending item. These weaknesses stay
listed with their figures (`doc/release_notes.rst` has those of earlier
releases):

- The starting utilization of the frozen core is 53.9% against the target
  of 53%, inside the floorplan check's one point but near its edge. The
  die and core stay those of release 1.x so that the block drops into the
  same place at the top.
- The header ring still fills after at least eight cut frames or changes of
  frame height while one backlog waits, or a stall of over 8.5 seconds
  (eight full 24-bit runs at one tile every 64 ns), and then cuts a frame.
  No test fills it so: the header ring testbench and the stall tests check
  that a stall does not.
- The stall tests check which tiles were dropped only through DROP_COUNT
  equalling the tiles that did not come out, and the recovery bounds
  (block row 64 and frame 32) leave the measured recovery (row 61, frame
  31) little room but do not pin it. `long_stall` compares positions and
  kept samples, not the model, because its stores overlap at address 0.
- The SRAM power in sign-off's figure is an estimate twice over. The SRAMs'
  typical-only views charge 1.345 pJ at the clock pin on every edge whatever
  ce_in, so their power follows the clock and not the access duty, and
  sign-off adds the locked limits' 28.0 mW of assumed SRAM power on top.
  Power and IR drop therefore rest on estimates, and the SRAM cells of the
  GDS are their LEF abstracts, since the kit has no SRAM layout.
- The power tables split the flip-flops' internal power at the clock pin by
  a least-squares fit, and give cells without a unit prefix the unit of the
  cells they drive, so the split by kind and by unit is an estimate too.
  The duty figures describe the bench's workload (three frames of two block
  rows), not real video.
- Hold at FF is +6.0 ps (func and shift) on release 2.3's layout, against
  +5.2 ps in release 2.2 and +4.1 ps in release 2.1.
- Three mutants of sign-off's default draw in control logic survive (98,
  103 and 106, explained in `tb/README.rst`): no port, register read or
  later tile shows them. Internal checks in `tb/state_checks.sv` catch
  hand-made copies of each in `make -f tools/bench.mk checked`, but
  sign-off's design check refuses a bench that reaches inside the design,
  so they are not part of the signed-off bench and CI does not run them.
- Mutant 18 of the draw over the whole design (the tx domain's toggle held)
  survives sign-off's bench, whose simulator orders the events of that edge
  one fixed way. The zero-delay netlist test catches a hand-made copy of
  it in three of its four event orders. That test is in CI and `make
  signoff`, but not in sign-off's draw.
- Mutant 10 (`tail_frame_ok` stuck at 0, so no run of dropped tiles
  crosses a frame boundary) survives sign-off's draw in runs 035 and 036:
  no test of sign-off's twelve bench runs holds the read port over enough
  frames to fill the ring. `read_stall` fails on a copy of it (FRAME_COUNT
  52 where 57 frames were sent), and the header ring testbench, which
  holds the core over twenty one-row frames from commit 558834d, rejects it
  in `tests/tile_queue_fails.sh`; both run in CI, and `read_stall` in `make
  signoff`, but not in sign-off's draw.
- The zero-delay netlist test builds its event orders into copies of a
  generic netlist of the RTL. It varies only a tx_clk register that reads a
  core_clk register, not the reverse, leaves out the scan step of
  `reset_core` and the tests of cut frames, stops and read stalls, and no
  kit-mapped, routed or timed gate-level simulation was made.
- The six tests of cut frames, stops and read stalls are not among
  sign-off's twelve bench runs, so its coverage and mutants checks do not
  use them. They run in CI and in `make signoff`.
- The bench's `cut_frame` case matches its case A in history valid, index
  and vector of frame 2's first tile, but its SAD and samples come from the
  bench's own picture (the model's SAD 2,031).
- Verilator builds the kit's Verilog flop primitive with blocking
  assignments, which makes a two-flop synchronizer act as one. Local
  Verilator runs therefore use the project's own models of the eight kit
  cells that the RTL instantiates (`tb/models/asap7_cells.sv`); the
  four-state and scan benches keep the kit's models in the event-driven
  simulator.
- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB, two rows reach 64.042
  cycles a tile with no tile dropped (run 010, the specification's Tile
  slot section). Every 8K row gives 64.000.
- No spare cell has been used on release 2.3's layout, and no change has
  yet used a spare flop. A spare can stand up to 94 um from the north end
  of a channel (the specification's Spare cells section).
- The power report's failing-input test needs a whole sign-off run's power
  output, so it runs in `make signoff` and not in CI.
- The Liberty models give the tx lanes 28.2 ps less setup slack than flat
  timing in release 2.0, because the lane data and its forwarded clock
  share the divider's path, and AXI4-Lite 7.3 ps less. Both err on the
  safe side (`doc/integration.rst`). The views checks of run 035 held the
  models within their tolerance.
- Cells: 74,280 at synthesis against the plan's estimate of about 50,000.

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
| `make ci` | the test command, run by `.ci/run`: model self-checks, case and event-case reproduction, the bench with its unit benches, coverage and mutants through sign-off, the six tests of cut frames, stops and read stalls, the zero-delay netlist test, the failing-input tests, the flow through placement with the floorplan and spare checks, equivalence and the early sign-off |
| `make synth floorplan place cts route final` | the flow, stage by stage, each saved under `build/` and redone when its inputs' content changes |
| `make signoff` | the whole sign-off of `build/final`, recorded in `runs/signoff.csv`, then every own check on its parasitics, one at a time with logs and a summary in `build/own_checks` |
| `make power-report POWER_RUN='run N, commit C'` | the power tables of a sign-off run into `doc/power.rst`, with a run of the workload on the RTL with duty monitors bound in (`make power-duty`) |
| `make check`, `make check-test` | the floorplan check (chains, lockup latches, lane placement) and the spare check on the placed layout, and both on bad inputs |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from the routed database into `build/views`, each read back by the tool that consumes it |
| `make views-checks` | the views held to release 1.x and timed against sign-off: pins, die and core against `doc/pins_1x.csv`, the Liberty models at a top against flat timing, cfg_clk's window against core_clk (at least -19.9 to +25.1 ps), the standalone SDC against the committed constraints |
| `make doc-tables` | the pin, clock and lane tables in `doc/` from the views and sign-off's parasitics |
| `make events`, `make events-check` | the event cases of the loss counters and the FRAME_ROWS check, written by the model into `tests/events`, and made again and compared (run by CI) |
| `make fullframe` | two full 8K frames through the bench against the model, outside CI (about 15 minutes) |
| `make -f tools/bench.mk bench` | every top bench test and the three unit benches alone, outside sign-off |
| `make -f tools/bench.mk checked` | every top test with the internal state and tx crossing checks bound in, outside sign-off and CI |
| `make -f tools/zero_delay.mk zero-delay` | the bench on a zero-delay generic netlist of the RTL in four event orders of the tx_clk registers, each compared with the RTL lane word for lane word (`motion` in CI, eleven tests in `make signoff`) |

The scripts that compare a layout with the one it started from, for a later
metal-only change, stay and are tested in CI on changed copies of the
placed layout: the clock report comparison (`scripts/compare_clock_reports.py`),
the lane table's `--reference`, the spare check's `--reference` with its
count of used spares, and the change picture (`scripts/change_picture.py`).

`.ci/run` installs what CI needs (make, Python 3 with NumPy, diffutils and
coreutils, from Debian's packages or PyPI) and runs `make ci`. In a fresh
clone of commit ac059cf, with an empty HOME and only the system PATH, it
passed in 19 minutes 47 seconds (1,186 s for `make ci`) on the 15-core
machine, beside run 036's sign-off. The bench, coverage and mutants step was
the longest (1,168 s), and the six tests of cut frames, stops and read
stalls took 1,065 s with their own build of the bench. Later commits changed
documents and the run record only.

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
  (generated by `make power-report` from run 035).
- `doc/release_notes.rst`: each release, its runs, the commit it builds
  from and its open weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests, the unit benches and the surviving
  mutants. `tests/events/README.rst` describes the event cases.
- `changes/`: the change files of releases 1.1 and 2.1, kept as they stood
  at the commits that build those releases, outside the build and CI.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
