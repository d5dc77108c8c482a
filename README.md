# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. It is one flat block in ASAP7 at a
1.0 GHz core clock, with ten SRAM macros, 54 clock gates and about 85,000
cells after layout.

![Floorplan of the routed block](doc/images/mctnr_routed.png)

The picture is the routed block of run 013, drawn by `make final` from its
DEF without wires: cells coloured by unit (rx lanes red, assembler orange,
fetcher blue, matcher green, blender violet, deblocker teal, tx lanes
yellow, control pink), macros outlined, pins in white. The nine 256x128
macros stand in a band along the north edge, window banks west and line
banks east, with the reference fetcher under the AXI pins between them.
The input lanes enter on the west edge and the output lanes leave on the
east edge.

## Status

The whole `signoff run` of run 013, on the layout that `make final` built
from commit 8680e0f, ended **SIGNOFF PASS** (28 checks passed, none failed),
and its figures are recorded in `runs/signoff.csv`. The project's own checks
on that run's parasitics pass: the clock report, the per-lane table, the cell
mix, the four-state reset bench, and the scan shift simulation through all
16 chains at SS and FF. The RTL, constraints, flow and bench of this checkout
are those of commit 8680e0f; later commits changed documents, records and
the project's own check scripts.

One target is still missed, one that neither sign-off nor the project's
clock report judges: the spread of scan_clk in shift mode, read from
sign-off's own table of clock arrivals. It stands in `signoff/pending`, so
release 1.0 is not declared (see below).

Open, with their figures:

- scan_clk spreads 81.4 ps over its registers in shift mode at SS (50.0 ps
  at FF), against 80 ps a domain. The rx lane trees take scan_clk from 254.5
  ps, against a mean of 312.2 ps, because the flow pads their scan inputs on
  the placement's estimate of the long scan_clk wire. Shift-mode setup and
  hold pass with margin. Listed in `signoff/pending` (run 013).
- Capacity in frames that no 8K picture gives: in scratch cases of 8 block
  rows with REF_BASE 0x100, 0x400 or 0xC00 every refill group splits at 4 KB,
  and two rows lose up to 10 cycles (64.042 cycles a tile, no drop). Every
  8K row, with the bases tried, gives 64.000 (run 010).
- Three mutants survive with no test that can kill them (numbers of the
  signed-off run's draw in `tb/README.rst`, with the reason for each).
- Power and IR drop rest on the SRAMs' typical-only views and are estimates.
- Cells: 68,073 at synthesis against the plan's estimate of about 50,000.

The RTL was frozen again after the clock gates (finding C-1) and the two
changes of the burst order for 4 KB splits (C-2), with a die of 265.0 x
190.6 um (core 260.7 x 186.3 um) that 53% starting utilization at 1.4 to 1
gives. `doc/design_review.rst` lists the findings of the closure review
(C-1 to C-7) with the run or test that covers each.

## Release 1.0

Release 1.0 is **not declared**. `signoff run signoff/mctnr.toml --release`
on the layout of run 013, from commit 6b3d58c, passed (SIGNOFF PASS, 29
checks, the recorded figures within their bars; run 014 in `runs/runs.csv`,
recorded in `runs/013_frozen_signoff.rst`). Its bars do not read the
project's own rows of `signoff/pending`, and one target of the specification
stays open there: scan_clk spreads 81.4 ps over its registers in shift mode
at SS, against 80 ps a domain (cause above). The hand-off views
(`make views`: GDS, LEF, Liberty at SS and FF, netlists, SPEF, standalone
SDC for func and shift) and the integration guide are handed over from the
signed-off database of run 013 (commit 8680e0f), whose views were built and
read back in 105 s.
`make views-checks` on those views and the sign-off run found that the
Liberty models at a top give no interface more than 1.5 ps more slack than
flat timing, a skew window of -24.2 to +25.2 ps for cfg_clk against core_clk at the pins,
and the standalone SDC within 0.7 ps of the committed constraints at every
port but the resets (see the integration guide).

## Targets and results

Timing, power, IR and layout figures are sign-off's own in run 013.
Clock, lane and cell-mix figures come from the project's own scripts
(`scripts/clock_report.py`, `scripts/lane_table.py`, `scripts/cell_mix.py`)
on the parasitics that sign-off extracted in that run, and the port budget
rows from `scripts/port_slack.py` on sign-off's timing tables (run
013).

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +78.6 ps (func, SS), +96.2 ps at TT, +105.2 ps at FF | run 013 |
| hold, every mode and corner | slack >= 0 | +6.8 ps (FF), +19.4 ps at SS | run 013 |
| core_clk insertion to every flop and macro | <= 350 ps | 280.8 to 321.1 ps at SS, 180.2 to 205.4 ps at FF; the divider's three flops 77.7 ps | run 013 |
| tx_clk insertion through the divider | <= 420 ps | 305.1 ps at SS, 189.7 ps at FF at most | run 013 |
| skew per domain, func | <= 80 ps | core 40.2, tx 12.2, cfg 2.5, rx 6.9 ps at most at SS; 25.1 ps at most at FF (the divider's early branch counted apart, see below) | run 013 |
| skew of scan_clk in shift mode | <= 80 ps | 81.4 ps at SS (open), 50.0 ps at FF | run 013 |
| lane clock arrival spread | <= 15 ps | 1.0 ps at most at SS, 1.1 ps at FF | run 013 |
| lane bit spread at the pins | <= 40 ps | 3.8 ps at most (tx_3, SS) | run 013 |
| output clock-to-data skew | within +-200 ps | +45.0 to +54.6 ps SS, +25.1 to +30.8 ps FF | run 013 |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1316.3 ps (SS), hold +208.6 ps (SS) | run 013 |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +78.6 ps (SS), hold +211.1 ps (FF) | run 013 |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +253.4 ps (SS), hold +10.3 ps (FF) | run 013 |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +424.6 ps (SS), hold +8.7 ps (FF) | run 013 |
| scan ports, shift mode | slack >= 0 | setup +5573.5 ps (SS), hold +13.8 ps (FF) | run 013 |
| SLVT share | <= 35% of cells | 2.4% | run 013 |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.0%, core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | run 013 |
| static IR drop | <= 2.5% per rail | 0.81%, 5.6 mV (estimate: typical-only SRAM views) | run 013 |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, every tile equal to the model | run 010 |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | run 013 |
| control outputs after reset | none unknown | none unknown (four-state) | run 013 |
| power on the workload | none set | 81.6 mW, of it 56.3 mW SRAMs and 9.3 mW clock (estimate) | run 013 |
| cells | about 50,000 planned | 68,073 at synthesis, 85,114 after layout | run 013 |

The divider's toggle flop and its reset synchronizer hang on a branch of
core_clk taken at the port, 77.7 ps at SS, so that tx_clk leaves the divider
in time to meet core_clk at the registers. The clock report counts these
three flops apart from core_clk; with them, core_clk would span 243 ps at
SS. Sign-off's own `clock_skew_ns` (222.9 ps, no limit) is that span on its
extraction.

The per-lane table at both corners, the project's measured deliverable, is
`doc/lane_table.rst`, beside the clock table `doc/clock_report.rst`; both are
generated from run 013 by `make doc-tables`.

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
commit e7728ec, with an empty HOME, it passed in 12 minutes 14 seconds on a
15-core machine that other jobs shared; the bench, coverage and mutants step
through sign-off was the longest (734 s).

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
