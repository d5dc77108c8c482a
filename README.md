# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. It is one flat block in ASAP7 at a
1.0 GHz core clock, with ten SRAM macros and about 96,000 cells after layout.

![Routed layout](doc/images/mctnr_routed.png)

The picture is the routed block of run 005, drawn by `make final` and scaled
to 640 pixels. The nine 256x128 macros stand in a band along the north edge,
window banks west and line banks east, with the reference fetcher under the
AXI pins between them. The input lanes enter on the west edge and the output
lanes leave on the east edge.

## Status

The block is **not signed off**. The routed layout of run 005 (built from the
RTL of commit 6c4b57e) went through one whole `signoff run` (run 006), which
passed 26 checks, timing, layout, decks and function among them, and ended
SIGNOFF FAIL on `structure`, `crossings` and `record`. The first two needed
entries in the configuration (fixed AXI bits, crossing schemes), which a run
of those two checks on the same layout then passed. `record` needs a whole
run with `--record` and stands in `signoff/pending`. After run 006 the RTL
changed once (commit e94ce77: runs of dropped tiles share one queue entry,
after a test found headers lost in a long read stall). Run 007 rebuilt the
layout from that frozen RTL with the flow's mends (+64.9 ps setup at SS and
+7.2 ps hold at FF on the flow's extraction, no overflow, no router
violation, every clock and lane figure within its target), but it has not
yet been through a whole sign-off. That run, with `--record`, is the next
step. Details are in `runs/006_first_signoff.rst` and
`runs/007_routed_repair.rst`.

The RTL is frozen at commit e94ce77, with a die of 273.1 x 196.3 um (core
268.8 x 192.0 um) that 53% starting utilization at 1.4 to 1 gives.

## Targets and results

Timing, IR and layout figures are sign-off's own in run 006. Clock, lane and
cell-mix figures come from the project's own scripts (`scripts/clock_report.py`,
`scripts/lane_table.py`, `scripts/cell_mix.py`) on the parasitics that
sign-off extracted in that run, recorded as run 008.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +81.4 ps (worst: a tx lane output at SS) | run 006 |
| hold, every mode and corner | slack >= 0 | +2.3 ps (FF, a write-pointer synchronizer) | run 006 |
| core_clk insertion to every flop and macro | <= 350 ps at SS | 295.0 ps at most | run 008 |
| tx_clk insertion through the divider | <= 420 ps | 298.6 ps at most | run 008 |
| skew per domain | <= 80 ps | core 31.6, tx 11.5, cfg 3.0, rx 2.2 ps at SS; 18.2 ps at most at FF | run 008 |
| lane clock arrival spread | <= 15 ps | 1.1 ps at most (SS and FF) | run 008 |
| lane bit spread at the pins | <= 40 ps | 3.0 ps at most | run 008 |
| output clock-to-data skew | within +-200 ps | +43.0 to +51.8 ps SS, +24.6 to +29.8 ps FF | run 008 |
| input lane and AXI port budgets | as the specification | met | run 006 |
| SLVT share | <= 35% of cells | 1.3% | run 008 |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.0%, core 268.1 x 191.4 um | run 001 |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | run 006 |
| static IR drop | <= 2.5% per rail | 0.97% (estimate: typical-only SRAM views) | run 006 |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.0, no drop | bench `capacity` |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | run 009 |
| control outputs after reset | none unknown | none unknown (four-state, lane clocks idle at power-up) | run 009 |
| cells | about 50,000 planned | 84,928 at synthesis, 95,807 after layout | runs 001, 005 |

The per-lane table at both corners, the project's measured deliverable, is
in `runs/008_own_checks.rst` with the clock table. Every lane is within its
budgets at SS and FF.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator 5, Python 3.11, and the
team's synthesis, layout, simulation and equivalence tools, described with
their versions in `tools/README.rst`. Sign-off is the installed `signoff`
command, configured in `signoff/mctnr.toml` with the locked limits in
`signoff/mctnr.limits.toml`. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, case reproduction, the bench, coverage and mutants through sign-off, the flow through placement with its checks, equivalence and the early sign-off |
| `make synth floorplan place cts route final` | the flow, stage by stage, each saved under `build/` and redone when its inputs' content changes |
| `make eco` | the ECO stage on the routed database |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from the routed database into `build/views`, each read back by the tool that consumes it |
| `make doc-tables` | the pin, clock and lane tables in `doc/` from the views and sign-off's parasitics |
| `signoff run signoff/mctnr.toml` | the whole sign-off of `build/final` |
| `make -f tools/bench.mk bench` | every bench test in Verilator (`poppy` for the four-state simulator) |

`.ci/run` installs what CI needs and runs `make ci`, which took 32 minutes in
a fresh clone of commit 470bc83, the mutants being the longest step.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and
  clocking.
- `doc/interface.rst`: ports, lanes, registers, memory format, resets and
  the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integration guide, with the views, pins, clocks,
  budgets, resets, bring-up, power and scan. Its pin table is
  `doc/pin_table.rst`, and `make doc-tables` adds the clock and lane tables
  of the signed-off run as `doc/clock_report.rst` and `doc/lane_table.rst`.
- `tb/README.rst`: the bench tests.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided
  something.
