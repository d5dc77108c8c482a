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

![The routed block of release 2.0](doc/images/mctnr_routed.png)

The picture is the routed block of release 2.0, drawn by `make final` from
the DEF of run 023 without wires: cells coloured by unit (rx lanes red,
assembler orange, fetcher blue, matcher green, blender violet, deblocker
teal, tx lanes yellow, control pink), the spare clusters as grey dots on
their grid, macros outlined, pins in white. The nine 256x128 macros stand
in a band along the north edge, window banks west and line banks east, with
the reference fetcher under the AXI pins between them. The input lanes
enter on the west edge and the output lanes leave on the east edge. Release
2.1 draws the same picture, since its change moved no cell and the picture
shows no wires.

![The metal-only change of release 2.1](doc/images/mctnr_change.png)

The second picture is release 2.1's change, drawn by `make change-picture`
from the DEF of run 026 against release 2.0's: the cells around cluster 3
in grey outline, the six spares in use in red, the eight cells whose pins
moved in blue, and the 14 rerouted nets on M2 (green), M3 (blue), M4
(yellow) and M5 (magenta). The spares sit between the register file's
write decode (south-west) and core_control's counters (north and east).

## Status

**Release 2.1** is declared on the layout of run 026. It is release 2.0's
routed layout with one register change made on the metal layers alone: a
write to DROP_COUNT (0x34) clears both loss counters (the interface
document's Loss counters section gives the cycles). `make signoff` in a
fresh clone of commit 82621f9 with an empty build folder built release 2.0
again (its DEF equal to run 023's byte for byte) and signed it off, then
made the change on it and signed that off: **SIGNOFF PASS** for `mctnr`
(28 checks) and **SIGNOFF PASS** for `mctnr-eco` (29 checks), both with
`--record`, and every own check passed on both layouts. The release run
`signoff run signoff/mctnr_eco.toml --release` on the same layout (run 027,
from commit acedce5, which records run 026's figures) ended **SIGNOFF
PASS** (30 checks, the record within its bars). The pending list is empty.
The commits after 82621f9 changed the bench's printed notes, failing-input
tests, documents, the record and a picture script, and no input of either
layout or netlist.

The change uses six spare cells of cluster 3 (two NAND2, an OAI21, an
inverter, a NOR2 and a BUFx4f), cuts their 11 inputs from the cluster's tie
net, and moves the counters' eight gate inputs off start's two nets, so a
write to 0x34 never restarts the frame. Sign-off's frozen check held ports,
pins, pin order, outline, placement, base layers, clock tree and every layer
from V5 to M9 to release 2.0's routed DEF: cells added, removed, moved and
resized 0, nets rerouted 14 (the estimate of the specification's Release 2.1
change section). The masks that change are M1, V1, M2, V2, M3, V3, M4, V4 and
M5. Setup and hold in functional mode are release 2.0's to the tenth of a
ps at every corner, hold at FF included (+4.1 ps).

Release 2.0 (run 023, a new layout of release 1.1's function with balanced
scan chains, SRAM clocks on one target, cfg_clk's window held, and 736
spare cells) stays buildable from the same commits: `make final` builds it,
and `make eco` makes the change on it. Releases 1.0 and 1.1 build and sign
off from commit c4d1caf. `doc/release_notes.rst` gives each release, its
runs and its weaknesses, and `runs/026_release_2_1.rst` compares release 2.1
with release 2.0 (run 023).

## Targets and results

Figures of run 026, release 2.1's layout. Timing, power, IR and layout
figures are sign-off's own (`mctnr-eco`). The clock, lane and cell-mix
figures come from `scripts/clock_report.py`, `scripts/lane_table.py` and
`scripts/cell_mix.py` on the parasitics that sign-off extracted in that run,
the port rows from `scripts/port_slack.py` on its timing tables, and the
window from the views checks, all run by `make change-checks`. Where a
figure differs from release 2.0's (run 023), the row gives both.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +82.7 ps (func, SS), +98.6 ps at TT, +106.7 ps at FF | sign-off |
| hold, every mode and corner | slack >= 0 | +4.1 ps (func, FF, AXI4-Lite), +19.6 ps at SS | sign-off |
| core_clk insertion to every flop and macro | <= 350 ps | 253.0 to 289.3 ps at SS, 157.6 to 190.2 ps at FF; the divider's toggle flop 77.7 ps | clock report |
| tx_clk insertion through the divider | <= 420 ps | 287.3 ps at SS, 177.6 ps at FF at most | clock report |
| skew per domain, func | <= 80 ps | core 36.3, tx 12.7, cfg 5.8, rx 6.4 ps at most at SS; 32.6 ps at most at FF | clock report |
| core_clk skew over registers and SRAMs at SS | <= 40 ps | 36.3 ps (registers alone 29.4 ps) | clock report |
| SRAM clock lead over the registers' mean at SS | 12 ps within 5 ps | 10.6 to 15.8 ps (mean of early and late arrivals) | clock report |
| skew of scan_clk in shift mode | <= 80 ps | 39.0 ps at SS, 34.6 ps at FF | clock report |
| lane clock arrival spread | <= 15 ps | 1.0 ps at most at SS, 1.2 ps at FF | lane table |
| lane bit spread at the pins | <= 40 ps | 2.5 ps at most (rx_3, SS) | lane table |
| output clock-to-data skew | within +-200 ps | +42.8 to +50.4 ps SS, +24.9 to +29.4 ps FF | lane table |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1,315.9 ps (SS), hold +215.1 ps (SS) | port budgets |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +82.7 ps (SS), hold +210.8 ps (FF) | port budgets |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +282.3 ps (SS), hold +8.9 ps (FF) | port budgets |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +423.4 ps (SS; 2.0 +423.8 ps), hold +4.1 ps (FF) | port budgets |
| scan ports, shift mode | slack >= 0 | setup +5,623.8 ps (SS), hold +15.1 ps (FF) | port budgets |
| cfg_clk window against core_clk at the pins | at least -19.9 to +25.1 ps | -24.4 to +30.6 ps | views checks |
| pins, die and core | equal to release 1.x | equal to `doc/pins_1x.csv` (539 pins) | views checks |
| scan chains | 16 of floor(N/16) or ceil(N/16) flops | 1,378 or 1,379 flops (N = 22,050), 6 lockup latches, 1,379 shifts a pattern | floorplan check, scan trace |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | scan shift |
| spare cells | about 1% in clusters of about 16 | 736 (0.85%) in 46 clusters on a 26 um grid, 6 of cluster 3 used by the change, every cell at 2.0's place | spare check |
| metal-only change on release 2.0 | cells added, removed, moved, resized 0; nets rerouted within the estimate (14); V5 to M9 held | 0, 0, 0, 0; 14; held | sign-off (frozen, goals) |
| clock tree against release 2.0 | equal | every cell, sink and wire equal; 5 of 272 times 0.1 ps off (coupling), counts equal | clock comparison |
| lane table against release 2.0 | within 0.5 ps | equal in every entry | lane comparison |
| SLVT share | <= 35% of cells | 2.2% | cell mix |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.1%, core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | sign-off |
| static IR drop | <= 2.5% per rail | 0.77%, 5.4 mV (estimate: typical-only SRAM views) | sign-off |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, all 259,200 tiles equal to the model | run 021, on release 1.1's RTL; the datapath is unchanged since, and release 2.1 was not run |
| control outputs after reset | none unknown | none unknown | four-state bench |
| power on the workload | none set | 81.3 mW, of it 56.2 mW SRAMs and 8.9 mW clock (estimate) | sign-off |
| wire length | none set | 599,593 um (2.0 599,448 um) | sign-off |
| cells | about 50,000 planned | 70,033 at synthesis of release 2.1's RTL (2.0 69,995), 86,545 after layout | sign-off |

Sign-off's own `clock_skew_ns` (193.2 ps, no limit) is the span of core_clk
with the divider's toggle flop, which alone takes core_clk from a branch at
the port so that tx_clk leaves the divider in time. The lane and clock
tables in `doc/lane_table.rst` and `doc/clock_report.rst` are release 2.0's
(run 023), written by `make doc-tables`. Release 2.1's lane table equals them
entry for entry, and its clock report differs from theirs in five times by
0.1 ps (`runs/026_release_2_1.rst` lists them).

## Open

Release 2.1 is signed off with no pending item. These weaknesses stay
listed with their figures (`doc/release_notes.rst` has those of earlier
releases):

- The clock tree of release 2.1 is release 2.0's, cell for cell and wire for
  wire, but its times are not all equal to the tenth of a ps: sign-off's
  extraction couples the change's new wires to 21 clock nets nearby, which
  moved five of the clock report's 272 times by 0.1 ps and single sinks by up
  to 0.2 ps. A route at twice the least spacing coupled to the same nets.
  The clock comparison of `make change-checks` therefore holds times within
  0.1 ps and counts and names exactly.
- The change used no spare flop. The spare flops' clock pins are tied low,
  so a change that uses one must also connect it to a core_clk leaf, which
  no change has done yet. A spare can stand up to 94 um from the north end
  of a channel (the specification's Spare cells section).
- Hold at FF is +4.1 ps (an AXI4-Lite input path), as in release 2.0,
  against +6.7 ps in release 1.1.
- Power and IR drop rest on the SRAMs' typical-only views and are
  estimates. The SRAM cells of the GDS are their LEF abstracts, since the
  kit has no SRAM layout.
- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB, two rows reach 64.042
  cycles a tile with no tile dropped (run 010, the specification's Tile
  slot section). Every 8K row gives 64.000.
- Three mutants survive with no test that can kill them (98, 102 and 104 of
  the default draw, explained in `tb/README.rst`), on release 2.1's RTL as
  on 2.0's. No mutant of the draw lies in the changed logic. The failing-input
  test of the directed bench puts four faults there, and the bench fails on
  each, and the top bench's `drop_count` run failed on 2.0's RTL and on RTL
  whose register file reset clears the counters in one run by hand, which
  CI does not repeat (it tests the bench against faulty cases instead).
- Sign-off builds a bench with its functions split, and a fork inside a
  task of a long initial block then fails to compile there while the plain
  build passes. The directed bench was written without fork for that reason.
- `tools/bench.mk` runs neither the directed bench nor the patched
  `drop_count` test outside sign-off.
- The Liberty models give the tx lanes 28.2 ps less setup slack than flat
  timing, because the lane data and its forwarded clock share the divider's
  path, and AXI4-Lite 7.3 ps less. Both err on the safe side, and no
  interface is more than 2.8 ps more optimistic (`doc/integration.rst`).
- Cells: 69,995 at synthesis against the plan's estimate of about 50,000
  (70,033 for release 2.1's RTL, whose change the spares carry instead).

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
| `make ci` | the test command, run by `.ci/run`: model self-checks, case and event-case reproduction, the bench, coverage and mutants through sign-off, release 2.1's patches with its model, event cases, bench and failing-input tests, the flow through placement with the floorplan and spare checks, equivalence and the early sign-off |
| `make synth floorplan place cts route final` | the flow, stage by stage, each saved under `build/` and redone when its inputs' content changes |
| `make signoff` | the whole sign-off of release 2.0 (`build/final`) and of release 2.1's change (`build/eco/layout`), each recorded in `runs/signoff.csv`, with every own check of each on its sign-off's parasitics, the views and the views checks |
| `make eco-src`, `make eco-synth` | release 2.1's sources: `rtl/`, `tb/`, `model/` and `design.json` copied to `build/eco/src` with the patches of `eco/` applied, and their synthesis into `build/eco/synth` |
| `make eco` | the metal-only change of release 2.1 on release 2.0's routed database (`flow/metal_change.tcl`), its final report and GDS, into `build/eco/layout` |
| `make signoff-eco`, `make change-checks` | release 2.1's whole sign-off (`signoff/mctnr_eco.toml`) and its own checks alone, the clock report and lane table compared with release 2.0's |
| `make eco-cases`, `make eco-cases-check` | the event cases of release 2.1, written by the patched model into `eco/cases`, and made again and compared (run by CI) |
| `make check`, `make check-test` | the floorplan check (chains, lockup latches, lane placement) and the spare check on the placed layout, and both on bad inputs |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from the routed database into `build/views`, each read back by the tool that consumes it |
| `make views-checks` | the views held to release 1.x and timed against sign-off: pins, die and core against `doc/pins_1x.csv`, the Liberty models at a top against flat timing, cfg_clk's window against core_clk (at least -19.9 to +25.1 ps), the standalone SDC against the committed constraints |
| `make doc-tables` | the pin, clock and lane tables in `doc/` from the views and sign-off's parasitics |
| `make events`, `make events-check` | the event cases of the loss counters and the FRAME_ROWS check, written by the model into `tests/events`, and made again and compared (run by CI) |
| `make fullframe` | two full 8K frames through the bench against the model, outside CI (about 15 minutes) |
| `make -f tools/bench.mk bench` | every bench test alone, outside sign-off |

`.ci/run` installs what CI needs (make, patch, Python 3 with NumPy,
diffutils and coreutils, from Debian's packages or PyPI) and runs `make ci`.
In a fresh clone of commit aa5edee, with an empty HOME and only the system
PATH, it passed in 13 minutes 43 seconds (822 s for `make ci`) on the
15-core machine with nothing else running. The bench, coverage and mutants
step was the longest (818 s), beside the failing-input test of the clock and
lane checks (593 s, one thread) and release 2.1's step (572 s: patches,
model, event cases, lock, design and bench of `mctnr-eco`, most of it one
compile of the bench). Later commits changed documents only.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan,
  clocks, spare cells, modes and scan chains, and release 2.1's change
  (gate change table, spares, nets, masks and the rerouting estimate).
- `doc/interface.rst`: ports, lanes, registers, memory format, resets and
  the outcome wherever requests meet.
- `doc/integration.rst`: the integration guide, with the views, pins, clocks,
  budgets, resets, bring-up, power and scan. Its pin table is
  `doc/pin_table.rst`, and `make doc-tables` writes the clock and lane tables
  of the signed-off run as `doc/clock_report.rst` and `doc/lane_table.rst`.
- `doc/release_notes.rst`: each release, its runs and its open weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests and the surviving mutants. Release 2.1's
  tests (the directed DROP_COUNT clear bench and the patched `drop_count`
  run) are described in the copy that `make eco-src` patches, and
  `eco/cases/README.rst` describes its event cases.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
