# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. It is one flat block in ASAP7 at a
1.0 GHz core clock, with ten SRAM macros, 54 clock gates and about 86,000
cells after layout.

![Floorplan of the routed block](doc/images/mctnr_routed.png)

The picture is the routed block of run 015, drawn by `make final` from its
DEF without wires: cells coloured by unit (rx lanes red, assembler orange,
fetcher blue, matcher green, blender violet, deblocker teal, tx lanes
yellow, control pink), macros outlined, pins in white. The nine 256x128
macros stand in a band along the north edge, window banks west and line
banks east, with the reference fetcher under the AXI pins between them.
The input lanes enter on the west edge and the output lanes leave on the
east edge.

## Status

Release 1.0 is declared on the layout of run 015. The flow built it with
`make signoff` in a fresh clone of commit a61b51c with an empty build
folder, and the whole `signoff run` ended **SIGNOFF PASS** (28 checks
passed, none failed), with its figures recorded in `runs/signoff.csv`.
Every project check passed on that run's parasitics: the clock report in
func and shift mode, the per-lane table, the cell mix, the port budgets,
the floorplan check, the four-state reset bench, and the scan shift
simulation through all 16 chains at SS and FF. The pending list is empty,
so `signoff/pending` is removed. Later commits changed the timing scripts'
handling of an unclocked arrival, the timing checks' test, documents and
records, and no input of the layout.

Weaknesses that stay listed, with their figures:

- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB (REF_BASE 0x100, 0x400 or
  0xC00) every refill group splits, and two rows reach 64.042 cycles a tile
  with no tile dropped. Every 8K row, with the bases tried, gives 64.000
  (run 010; the specification's Tile slot section gives the frames).
- Three mutants survive with no test that can kill them (98, 102 and 104 of
  the default draw, explained in `tb/README.rst`).
- Power and IR drop rest on the SRAMs' typical-only views and are estimates.
  The SRAM cells of the GDS are their LEF abstracts, since the kit has no
  SRAM layout.
- The tree step still pads the SRAM clock pins on the placement's estimate.
  In run 015 three SRAMs took no delay buffer and lead the registers, so
  they set the earliest sink of core_clk (261.5 ps at SS) and of scan_clk
  in shift mode (295.0 ps). The registers alone span 29.2 ps and 34.6 ps.
- The Liberty models give the tx lanes 28.4 ps less setup slack than flat
  timing, and AXI4-Lite 16.5 ps less, and the cause of the second is not
  found. Both err on the safe side (`doc/integration.rst`).
- Cells: 68,073 at synthesis against the plan's estimate of about 50,000.

The RTL was frozen after the clock gates (finding C-1) and the two changes
of the burst order for 4 KB splits (C-2), with a die of 265.0 x 190.6 um
(core 260.7 x 186.3 um) that 53% starting utilization at 1.4 to 1 gives.
`doc/design_review.rst` lists the findings of the closure review (C-1 to
C-7) and of the release review (R-1 to R-5) with the run or test that
covers each.

## Release 1.0

| Item | Value |
|---|---|
| layout | run 015, built by `make signoff` from commit a61b51c in a fresh clone |
| sign-off | whole `signoff run` with `--record`: SIGNOFF PASS, 28 checks (`runs/015_release.rst`) |
| release run | `signoff run signoff/mctnr.toml --release` on the same layout from commit de1b52d: SIGNOFF PASS, 29 checks, the recorded figures within their bars (run 016) |
| own checks | every one passed on run 015's parasitics |
| pending items | none |
| views | `make views` from run 015's database, built and read back in 109 s; `make views-checks` passed |

Closed for this release: scan_clk in shift mode spreads 63.9 ps at SS and
35.1 ps at FF in the clock report (34.4 and 27.7 ps in sign-off's sink
table), against 88.0 ps on run 013's parasitics, because the routing step
now balances the rx lane trees' scan inputs on extracted wires. The
divider's reset synchronizer hangs on a branch delayed to the core tree
(284.4 ps at SS against 77.7 ps). The Liberty models were timed at a top
against flat timing (no interface more than 1.5 ps more optimistic), the
skew that the block tolerates between cfg_clk and core_clk at its pins is
-19.9 to +25.1 ps, and the standalone SDC stays within 0.7 ps of the
committed constraints at every port but the resets (`doc/integration.rst`).

## Targets and results

Timing, power, IR and layout figures are sign-off's own in run 015.
Clock, lane and cell-mix figures come from the project's own scripts
(`scripts/clock_report.py`, `scripts/lane_table.py`, `scripts/cell_mix.py`)
on the parasitics that sign-off extracted in that run, and the port budget
rows from `scripts/port_slack.py` on sign-off's timing tables.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +78.8 ps (func, SS), +96.4 ps at TT, +105.3 ps at FF | run 015 |
| hold, every mode and corner | slack >= 0 | +6.7 ps (FF), +20.2 ps at SS | run 015 |
| core_clk insertion to every flop and macro | <= 350 ps | 261.5 to 320.1 ps at SS, 170.5 to 206.7 ps at FF; the divider's toggle flop 80.2 ps | run 015 |
| tx_clk insertion through the divider | <= 420 ps | 309.4 ps at SS, 193.0 ps at FF at most | run 015 |
| skew per domain, func | <= 80 ps | core 58.6 (registers alone 29.2), tx 13.0, cfg 2.3, rx 6.9 ps at most at SS; 36.2 ps at most at FF | run 015 |
| skew of scan_clk in shift mode | <= 80 ps | 63.9 ps at SS, 35.1 ps at FF (registers and macros, late arrivals) | run 015 |
| lane clock arrival spread | <= 15 ps | 1.0 ps at most at SS, 1.1 ps at FF | run 015 |
| lane bit spread at the pins | <= 40 ps | 3.8 ps at most (tx_3, SS) | run 015 |
| output clock-to-data skew | within +-200 ps | +44.8 to +54.2 ps SS, +25.0 to +30.7 ps FF | run 015 |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1316.4 ps (SS), hold +208.7 ps (SS) | run 015 |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +78.8 ps (SS), hold +211.0 ps (FF) | run 015 |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +280.1 ps (SS), hold +15.1 ps (FF) | run 015 |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +426.4 ps (SS), hold +8.0 ps (FF) | run 015 |
| scan ports, shift mode | slack >= 0 | setup +5582.6 ps (SS), hold +14.0 ps (FF) | run 015 |
| SLVT share | <= 35% of cells | 2.2% | run 015 |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.0%, core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | run 015 |
| static IR drop | <= 2.5% per rail | 0.77%, 5.4 mV (estimate: typical-only SRAM views) | run 015 |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, every tile equal to the model | run 010 |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | run 015 |
| control outputs after reset | none unknown | none unknown (four-state) | run 015 |
| power on the workload | none set | 81.8 mW, of it 56.3 mW SRAMs and 9.4 mW clock (estimate) | run 015 |
| cells | about 50,000 planned | 68,073 at synthesis, 86,380 after layout | run 015 |

Only the divider's toggle flop hangs on a branch of core_clk taken at the
port, 80.2 ps at SS, so that tx_clk leaves the divider in time to meet
core_clk at the registers. The clock report counts it apart from core_clk.
Sign-off's own `clock_skew_ns` (219.0 ps, no limit) is the span of core_clk
with it.

The per-lane table at both corners, the project's measured deliverable, is
`doc/lane_table.rst`, beside the clock table `doc/clock_report.rst`; both are
generated from run 015 by `make doc-tables`.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator 5, Python 3.11 with NumPy,
KLayout's Python module, and the team's synthesis, layout, simulation and
equivalence tools, described with their versions and steps in
`tools/README.rst`. Sign-off is the installed `signoff` command, configured
in `signoff/mctnr.toml` with the locked limits in `signoff/mctnr.limits.toml`.
Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, case reproduction, the bench, coverage and mutants through sign-off, the flow through placement with its checks, equivalence and the early sign-off |
| `make synth floorplan place cts route final` | the flow, stage by stage, each saved under `build/` and redone when its inputs' content changes |
| `make signoff` | the whole sign-off of `build/final`, recorded in `runs/signoff.csv`, then the project's own checks on sign-off's parasitics |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from the routed database into `build/views`, each read back by the tool that consumes it |
| `make doc-tables` | the pin, clock and lane tables in `doc/` from the views and sign-off's parasitics |
| `make views-checks` | the views timed against sign-off: the Liberty models at a top against flat timing, the skew window of cfg_clk against core_clk, and the standalone SDC against the committed constraints |
| `make fullframe` | two full 8K frames through the bench against the model, outside CI (about 15 minutes) |
| `make -f tools/bench.mk bench` | every bench test alone, outside sign-off |
| `make eco` | an ECO round on the routed database, not part of the released build |

The released database is `build/final`, which `make final` builds from a
clean checkout and `make signoff` signs off. The ECO stage (`make eco`) reads
the parasitics of an earlier sign-off run and writes `build/eco`; closure did
not need it, so it is not part of the released build and no sign-off run
reads its output.

`.ci/run` installs what CI needs and runs `make ci`. In a fresh clone of
commit ab38569, with an empty HOME, it passed in 17 minutes 0 seconds on a
15-core machine. The failing-input test of the clock and lane checks was the
longest step (937 s, one thread), since the clock report now times both
modes at both corners, and the bench, coverage and mutants step through
sign-off took 811 s beside it.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan,
  clocking and clock gating.
- `doc/interface.rst`: ports, lanes, registers, memory format, resets and
  the outcome wherever requests meet.
- `doc/integration.rst`: the integration guide, with the views, pins, clocks,
  budgets, resets, bring-up, power and scan. Its pin table is
  `doc/pin_table.rst`, and `make doc-tables` writes the clock and lane tables
  of the signed-off run as `doc/clock_report.rst` and `doc/lane_table.rst`.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests and the surviving mutants.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
