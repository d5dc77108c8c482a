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

The picture is the routed block of release 1.1 (run 019), drawn by `make
eco` from its DEF without wires: cells coloured by unit (rx lanes red,
assembler orange, fetcher blue, matcher green, blender violet, deblocker
teal, tx lanes yellow, control pink), macros outlined, pins in white. It
differs from release 1.0's layout (run 015) only by the cells of the change.
The nine 256x128 macros stand in a band along the north edge, window banks
west and line banks east, with the reference fetcher under the AXI pins
between them. The input lanes enter on the west edge and the output lanes
leave on the east edge.

## Status

Release 1.1 adds the DROP_COUNT register and the FRAME_ROWS range check as
an engineering change on the routed layout of release 1.0 (run 015). The
change stands as patches in `eco/`, `make eco` makes it on release 1.0's
database, and `signoff/mctnr_eco.toml` signs it off with the same locked
limits, a [frozen] table and the change's own goals. Release 1.1 is
declared on the layout of run 019. `make signoff` in a fresh clone of
commit c4d1caf with an empty build folder (run 022, 3 hours 0 minutes)
built release 1.0's layout, signed it off (**SIGNOFF PASS**, 28 checks),
made the change on it and signed that off (**SIGNOFF PASS** for
mctnr-eco, 29 checks), both with `--record` and with `runs/signoff.csv`
unchanged, and every project check of both releases passed on their
parasitics. The two DEFs it built are byte for byte those of runs 015 and
019, and the GDS files differ only in their write times. The release run
`signoff run signoff/mctnr_eco.toml --release` had ended **SIGNOFF PASS**
on run 019's layout (30 checks). The project checks are the clock report
in func and shift mode, the lane table (equal to release 1.0's within 0.5
ps), the cell mix, the port budgets, the floorplan check, the four-state
bench, the scan shift simulation through all 16 chains at SS and FF, and
the views checks.

Release 1.0 is declared on the layout of run 015. The flow built it with
`make signoff` in a fresh clone of commit a61b51c with an empty build
folder, and the whole `signoff run` ended **SIGNOFF PASS** (28 checks
passed, none failed), with its figures recorded in `runs/signoff.csv`.
Every project check passed on that run's parasitics: the clock report in
func and shift mode, the per-lane table, the cell mix, the port budgets,
the floorplan check, the four-state reset bench, and the scan shift
simulation through all 16 chains at SS and FF. The pending list is empty,
so `signoff/pending` is removed. rtl/, tb/, model/, the constraints and the
layout scripts of release 1.0 are unchanged by the change, and `make final`
still builds run 015's layout.

Weaknesses that stay listed, with their figures:

- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB (REF_BASE 0x100, 0x400 or
  0xC00) every refill group splits, and two rows reach 64.042 cycles a tile
  with no tile dropped. Every 8K row, with the bases tried, gives 64.000
  (run 010 on release 1.0's RTL; the specification's Tile slot section gives
  the frames). Release 1.1's RTL gives the same 64.000 in all 1,080 rows of
  two 8K frames (run 021).
- Three mutants survive with no test that can kill them (98, 102 and 104 of
  the default draw, explained in `tb/README.rst`), in release 1.0 and in the
  patched RTL alike. The counters' saturation is tested by a unit testbench
  (an extra bench of the change's configuration), which the mutants check
  runs but a release run does not count.
- The release 1.1 bench checks DROP_COUNT and the FRAME_ROWS responses
  against event cases that the patched model writes into `eco/cases/`, and
  CI makes them again and fails on any difference. Which tiles an overflow
  drops depends on the RTL's timing, which the model does not follow, so at
  those steps the bench adds the tiles that it saw go missing in the windows
  that the model counts. The reset value of DROP_COUNT and the OKAY answer
  to a write of all ones, in the register-port check at the start of every
  test, still come from the specification. The test of a broken RTL copy
  (a loss counter that counts every framing error, which fails framing and
  drop_count) was run by hand, not in CI, since each bench build takes
  about 13 minutes. `tests/eco_cases_fails.sh` runs the changed case with
  the bench command that CI's change step leaves in its sign-off folder, so
  it runs only after that step and fails when the command is missing.
- Power and IR drop rest on the SRAMs' typical-only views and are estimates.
  The SRAM cells of the GDS are their LEF abstracts, since the kit has no
  SRAM layout.
- The tree step still pads the SRAM clock pins on the placement's estimate.
  In run 015, and unchanged in run 019, three SRAMs took no delay buffer and
  lead the registers, so they set the earliest sink of core_clk (261.5 ps
  at SS, 261.6 ps in run 019) and of scan_clk in shift mode (295.0 ps). The
  registers alone span 29.2 ps and 34.6 ps in run 015.
- Release 1.0's Liberty models give the tx lanes 28.4 ps less setup slack
  than flat timing, and AXI4-Lite 16.5 ps less, and the cause of the second
  is not found. Both err on the safe side (`doc/integration.rst`).
- Cells: 69,995 at synthesis (68,073 in release 1.0) against the plan's
  estimate of about 50,000.

The RTL was frozen after the clock gates (finding C-1) and the two changes
of the burst order for 4 KB splits (C-2), with a die of 265.0 x 190.6 um
(core 260.7 x 186.3 um) that 53% starting utilization at 1.4 to 1 gives.
`doc/design_review.rst` lists the findings of the closure review (C-1 to
C-7), of the release review (R-1 to R-5) and of the review of the release
1.1 change (E-R1 to E-R7) with the run or test that covers each.

## Release 1.1

| Item | Value |
|---|---|
| change | DROP_COUNT at 0x34 (dropped tiles, losses of lane alignment) and the FRAME_ROWS range check, as patches in `eco/` (interface specification, registers) |
| layout | run 019, built by `make eco` from commit 842cf44 on run 015's database as `make final` rebuilds it |
| sign-off | run 018 (commit 8dd8724, one delay buffer fewer): whole `signoff run signoff/mctnr_eco.toml` with `--record`, SIGNOFF PASS, 29 checks; run 019: `--release`, SIGNOFF PASS, 30 checks, the figures within run 018's record; run 020: `--record` on run 019's layout, SIGNOFF PASS, 29 checks; run 022: `make signoff` in a fresh clone of c4d1caf, SIGNOFF PASS, 29 checks, record unchanged |
| [frozen] figures | cells_added 529 (goal 580), cells_removed 208 (208), cells_moved 0 (0), cells_resized 0 (0), nets_rerouted 1,397 (1,900); ports, pins, pin order, outline, placement and clock tree kept, with the removed cells and the new registers and leaves as exceptions |
| own checks | every one passed on run 019's parasitics and again on run 022's (`make eco-signoff-scripts`) |
| views | `make eco-views` from run 019's database; `make eco-views-checks` passed: models at most +1.7 ps more optimistic than flat timing, cfg_clk window -20.3 to +25.7 ps, standalone SDC within 3.7 ps |
| fresh clone | run 022: `make signoff` in a fresh clone of c4d1caf with an empty build folder built and signed off both releases (SIGNOFF PASS for mctnr and mctnr-eco, every own check passed, `runs/signoff.csv` unchanged, the same DEFs as runs 015 and 019), 10,816 s |

The change script (`flow/eco.tcl`, from edits that `scripts/eco_patch.py`
writes) copies the cones of the 44 changed and 34 new registers from the
patched netlist and sweeps the 208 cells of the old read and write logic.
The new registers are scan flops on two new leaf buffers of an ungated core
tree branch, stitched into two chains. Start cells are locked and held, and
the change's figures stay within the goals that the specification derives
(cells added at most 580, removed 208, none moved or resized, nets rerouted
at most 1,900). The lane table equals release 1.0's within 0.5 ps, and
cfg_clk's window against core_clk holds release 1.0's -19.9 to +25.1 ps.
`runs/017_eco.rst` records runs 017 to 020, and `doc/design_review.rst` lists the
review findings E-R1 to E-R7 with what covers each.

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

The figures are release 1.1's, from run 019: timing, power, IR and layout
figures are sign-off's own, clock, lane and cell-mix figures come from the
project's own scripts (`scripts/clock_report.py`, `scripts/lane_table.py`,
`scripts/cell_mix.py`) on the parasitics that sign-off extracted in that
run, and the port budget rows from `scripts/port_slack.py` on sign-off's
timing tables. Release 1.0's figures stand in `runs/015_release.rst`, and
`runs/017_eco.rst` compares the two. Run 022 rebuilt the same layout from
a fresh clone and gave the same sign-off record, clock report, lane table
and views figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +78.8 ps (func, SS), +96.4 ps at TT, +105.3 ps at FF | run 019 |
| hold, every mode and corner | slack >= 0 | +6.7 ps (FF), +20.2 ps at SS | run 019 |
| core_clk insertion to every flop and macro | <= 350 ps | 261.6 to 320.2 ps at SS, 170.5 to 206.7 ps at FF; the divider's toggle flop 80.4 ps | run 019 |
| tx_clk insertion through the divider | <= 420 ps | 309.6 ps at SS, 193.1 ps at FF at most | run 019 |
| skew per domain, func | <= 80 ps | core 58.6, tx 13.0, cfg 2.5, rx 6.9 ps at most at SS; 36.2 ps at most at FF | run 019 |
| skew of scan_clk in shift mode | <= 80 ps | 64.8 ps at SS, 35.1 ps at FF (registers and macros, late arrivals) | run 019 |
| lane clock arrival spread | <= 15 ps | 1.0 ps at most at SS, 1.1 ps at FF | run 019 |
| lane bit spread at the pins | <= 40 ps | 3.8 ps at most (tx_3, SS) | run 019 |
| output clock-to-data skew | within +-200 ps | +44.8 to +54.2 ps SS, +25.0 to +30.7 ps FF | run 019 |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1316.4 ps (SS), hold +208.7 ps (SS) | run 019 |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +78.8 ps (SS), hold +211.0 ps (FF) | run 019 |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +278.7 ps (SS), hold +14.7 ps (FF) | run 019 |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +280.7 ps (SS), hold +8.6 ps (FF) | run 019 |
| scan ports, shift mode | slack >= 0 | setup +5581.6 ps (SS), hold +16.7 ps (FF) | run 019 |
| SLVT share | <= 35% of cells | 2.2% | run 019 |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.0%, core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | run 019 |
| static IR drop | <= 2.5% per rail | 0.77%, 5.4 mV (estimate: typical-only SRAM views) | run 019 |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload`, run 019 |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity`, run 019 |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, all 259,200 tiles equal to the model | run 021 (release 1.1's RTL), run 010 (release 1.0's) |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | run 019 |
| control outputs after reset | none unknown | none unknown (four-state) | run 019 |
| power on the workload | none set | 81.8 mW, of it 56.3 mW SRAMs and 9.5 mW clock (estimate) | run 019 |
| cells | about 50,000 planned | 69,995 at synthesis, 86,701 after layout | run 019 |

Only the divider's toggle flop hangs on a branch of core_clk taken at the
port, 80.4 ps at SS, so that tx_clk leaves the divider in time to meet
core_clk at the registers. The clock report counts it apart from core_clk.
Sign-off's own `clock_skew_ns` (218.9 ps, no limit) is the span of core_clk
with it.

The per-lane table at both corners, the project's measured deliverable, is
`doc/lane_table.rst`, beside the clock table `doc/clock_report.rst`; both are
generated from run 015 by `make doc-tables`, and run 019's lane table equals
it within 0.5 ps.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator 5, Python 3.11 with NumPy,
KLayout's Python module, and the team's synthesis, layout, simulation and
equivalence tools, described with their versions and steps in
`tools/README.rst`. Sign-off is the installed `signoff` command, configured
in `signoff/mctnr.toml` (release 1.0) and `signoff/mctnr_eco.toml` (release
1.1's change) with the locked limits in `signoff/mctnr.limits.toml`.
Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, case reproduction, the bench, coverage and mutants through sign-off, the flow through placement with its checks, equivalence and the early sign-off |
| `make synth floorplan place cts route final` | the flow, stage by stage, each saved under `build/` and redone when its inputs' content changes |
| `make signoff` | the whole sign-off of `build/final`, recorded in `runs/signoff.csv`, then the project's own checks on sign-off's parasitics; then the same for release 1.1's change |
| `make eco` | release 1.1: the patches of `eco/` applied to a copy in `build/eco/src`, synthesized, and made as a change on the routed database of `make final` into `build/eco/layout` |
| `make eco-signoff-run`, `make eco-signoff-scripts` | the whole sign-off of the change with `signoff/mctnr_eco.toml`, and the own checks on its parasitics, the lane table against release 1.0's and the views checks included |
| `make eco-views`, `make eco-views-checks` | the hand-off views of release 1.1 into `build/eco/views`, and their checks against the change's sign-off |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from the routed database into `build/views`, each read back by the tool that consumes it |
| `make doc-tables` | the pin, clock and lane tables in `doc/` from the views and sign-off's parasitics |
| `make views-checks` | the views held to release 1.x and timed against sign-off: the abstract's pins and the layout's die and core against `doc/pins_1x.csv`, the Liberty models at a top against flat timing, the skew window of cfg_clk against core_clk, at least release 1.x's, and the standalone SDC against the committed constraints |
| `make fullframe` | two full 8K frames through the bench against the model, outside CI (about 15 minutes) |
| `make eco-fullframe` | the same two frames through release 1.1's patched bench against its patched model (about 10 minutes) |
| `make eco-cases`, `make eco-cases-check` | the event cases of release 1.1's bench written by the patched model into `eco/cases`, and made again and compared (run by CI) |
| `make -f tools/bench.mk bench` | every bench test alone, outside sign-off |

Release 1.0's database is `build/final`, which `make final` builds from a
clean checkout. Release 1.1's is `build/eco/layout`, which `make eco` builds
on it. rtl/, tb/ and model/ hold release 1.0, and `make eco-src` writes the
patched copy that release 1.1's sign-off reads.

`.ci/run` installs what CI needs and runs `make ci`, which also applies the
patches of `eco/` and runs the change's lock, design and bench checks and
its model's tests, and makes the change's event cases again from the
patched model. In a fresh clone of commit e1458ec, with an empty HOME, it
passed in 17 minutes 25 seconds (1,045 s) on a 15-core machine, while
another build ran beside it. The failing-input test of the clock and lane
checks was the longest step (958 s, one thread), beside release 1.0's
bench, coverage and mutants step (829 s) and the change's step (799 s).
Later commits changed documents and records only.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan,
  clocking and clock gating.
- `doc/interface.rst`: ports, lanes, registers (DROP_COUNT and the
  FRAME_ROWS range from release 1.1), memory format, resets and the outcome
  wherever requests meet.
- `eco/`: the RTL, model and testbench patches of release 1.1, applied by
  `make eco-src` to a copy under `build/eco/src`.
- `doc/integration.rst`: the integration guide, with the views, pins, clocks,
  budgets, resets, bring-up, power and scan. Its pin table is
  `doc/pin_table.rst`, and `make doc-tables` writes the clock and lane tables
  of the signed-off run as `doc/clock_report.rst` and `doc/lane_table.rst`.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests and the surviving mutants.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
