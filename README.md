# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. Software reaches its registers over
AXI4-Lite. It is one flat block in ASAP7 at a 1.0 GHz core clock, with ten
SRAM macros, 54 clock gates and about 89,900 cells after layout.

![The routed block of release 2.4](doc/images/mctnr_release_2_4.png)

The picture is release 2.4's routed block, which the current sources build,
drawn by `make final` from the DEF of run 037 without wires: cells coloured
by unit (rx lanes red, assembler orange, fetcher blue, matcher green,
blender violet, deblocker teal, tx lanes yellow, control pink), the spare
clusters as grey dots on their grid, macros outlined, pins in white. The
nine 256x128 macros stand in a band along the north edge, window banks west
and line banks east, with the reference fetcher under the AXI pins between
them. The input lanes enter on the west edge and the output lanes leave on
the east edge.

## Status

**Release 2.4 is the hand-off release.** It is a new layout of the sources
with the same die, core, ports, pins and registers as every earlier
release, and one correction of the RTL: a run of dropped tiles in the input
queue's header ring keeps no frame height. It goes on across every row end
and frame boundary, and the queue head takes each block row after column
239 from core control, which holds the frame height in use. Frames whose
height changes during a read stall therefore no longer fill the ring. Every
tile that arrives while the three pixel slots are taken is dropped and
counted, every header keeps its place, and once the read port answers the
backlog drains and every tile comes out again, with each frame boundary,
frame done and shadow copy where it belongs. The ring can fill only after
at least eight frames cut by framing errors in one backlog, or a stall of
over 8.5 seconds, and a tile that finds it full cuts its frame.

The input contract now says what the mend rests on: each frame has the
height that FRAME_ROWS holds at the frame boundary before it, so software
that changes the height writes frame n+1's once FRAME_COUNT has risen to n
(the interface document, Input contract). Core control's count of queued
frame starts never falls below 0 and clears whenever the assembler waits
with nothing queued, so input that breaks the contract cannot keep the
core from stopping.

`make signoff` in a fresh clone of commit af3a260 with an empty build folder
(run 037) gave **SIGNOFF PASS** for `mctnr` (28 checks) with `--record`, and
its own checks had passed 15 of 18 when the session that ran them stopped
and its build folder was lost. A fresh clone of commit 876ed70, which holds
run 037's record, built the layout again with an empty build folder (DEF and
netlist equal to run 037's byte for byte), and `make signoff
SIGNOFF_ARGS=--release` on it (run 038) gave **SIGNOFF PASS** for the
release run (29 checks, the record's 17 figures within run 037's), with the
same figures and mutant survivors, and then passed every own check (18, in
2,531 s). Release 2.4 builds from commit af3a260; later commits change
tests, records and documents only. The pending list is empty.
`runs/037_release_2_4.rst` records the runs and the test that fails on
release 2.3's RTL.

Earlier releases build from the commits named in `doc/release_notes.rst`:
2.3 from 71d8ca5, 2.2 from 3e3df57, 2.0 and 2.1 from 4ebde95, and 1.0 and
1.1 from c4d1caf. The change scripts, patches and sign-off configurations
that made 1.1 and 2.1 on routed databases are kept in `changes/`, outside
the build and CI, and run at those commits. Release 2.4 needed none of
them.

Where the power goes on the workload is in `doc/power.rst`, written by
`make power-report` from run 038, whose power figures equal run 037's: of
81.9 mW, 28.2 mW is the SRAMs' own views (26.9 mW of it their clock pins,
charged on every edge whatever ce_in), 28.0 mW is the locked limits'
assumed SRAM power (3 mW for each 256x128 and 1 mW for the 256x32, which
sign-off adds to every macro), 11.9 mW the flip-flops' clock pins (a fitted
estimate) and 7.1 mW the clock tree buffers. By unit, the deblocker takes
33.5 mW and the motion search 31.3 mW (both mostly their SRAMs), the
blender 4.0 mW and the assembler with the input queue 2.7 mW. Every figure
that includes the SRAMs is an estimate.

## Targets and results

Figures of run 037, release 2.4's layout (run 038 built it again byte for
byte and measured the same figures). Timing, power, IR and layout figures
are sign-off's own. The clock, lane and cell-mix figures come from
`scripts/clock_report.py`, `scripts/lane_table.py` and `scripts/cell_mix.py`
on the parasitics that sign-off extracted in run 038, the port rows from
`scripts/port_slack.py` on its timing tables, and the window from the views
checks, all run by `make signoff` there. Release 2.3's figures (run 035) are
in `runs/035_release_2_3.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 at 1.0 GHz | +78.6 ps (func, SS, u_search.u_match.u_sad), +97.8 ps at TT, +106.3 ps at FF | sign-off |
| hold, every mode and corner | slack >= 0 | +4.9 ps (func and shift, FF, a line bank SRAM address pin), +12.7 ps at TT, +19.8 ps at SS | sign-off |
| core_clk insertion to every flop and macro | <= 350 ps | 272.2 to 305.1 ps at SS, 167.8 to 199.0 ps at FF; the divider's toggle flop 78.8 ps | clock report |
| tx_clk insertion through the divider | <= 420 ps | 303.0 ps at SS, 188.0 ps at FF at most | clock report |
| skew per domain, func | <= 80 ps | core 32.9, tx 14.0, rx 5.8, cfg 4.0 ps at most at SS; 31.2 ps at most at FF | clock report |
| core_clk skew over registers and SRAMs at SS | <= 40 ps | 32.9 ps (registers alone 25.8 ps) | clock report |
| SRAM clock lead over the registers' mean at SS | 12 ps within 5 ps | 11.5 to 15.1 ps | clock report |
| skew of scan_clk in shift mode | <= 80 ps | 56.5 ps at SS, 35.7 ps at FF | clock report |
| lane clock arrival spread | <= 15 ps | 0.9 ps at most at SS, 1.0 ps at FF | lane table |
| lane bit spread at the pins | <= 40 ps | 2.4 ps at most (rx_0 and rx_3, SS) | lane table |
| output clock-to-data skew | within +-200 ps | +44.4 to +52.3 ps SS, +25.2 to +29.8 ps FF | lane table |
| rx lane inputs (300 to 1,125 ps window) | slack >= 0 | setup +1,312.8 ps (FF), hold +219.5 ps (SS) | port budgets |
| tx lane outputs (+-800 ps around the clock) | slack >= 0 | setup +81.0 ps (SS), hold +211.2 ps (FF) | port budgets |
| AXI4 read, 450 ps in, 400 ps out | slack >= 0 | setup +274.6 ps (SS), hold +10.9 ps (FF) | port budgets |
| AXI4-Lite, 1,000 ps in, 900 ps out | slack >= 0 | setup +449.1 ps (SS), hold +5.7 ps (FF) | port budgets |
| scan ports, shift mode | slack >= 0 | setup +5,585.0 ps (SS), hold +16.5 ps (FF) | port budgets |
| cfg_clk window against core_clk at the pins | at least -19.9 to +25.1 ps | -21.6 to +31.5 ps | views checks |
| pins, die and core | equal to release 1.x | equal to `doc/pins_1x.csv` (539 pins) | views checks |
| scan chains | 16 of floor(N/16) or ceil(N/16) flops | 1,401 or 1,402 flops (N = 22,425), 6 lockup latches | floorplan check, scan shift |
| scan shift through 16 chains | every chain shifts | pass at SS and FF with routed delays | scan shift |
| spare cells | about 1% in clusters of about 16 | 736 (0.82%) in 46 clusters on a 26 um grid, none used | spare check |
| SLVT share | <= 35% of cells | 2.1% | cell mix |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.7% (the check allows 53 +-1), core 260.7 x 186.3 um | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met, no router or DRC violation | sign-off |
| static IR drop | <= 2.5% per rail | 0.77%, 5.4 mV (estimate: typical-only SRAM views) | sign-off |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.000 in every row of the 12-row worst case | bench `capacity` |
| two full 8K frames at capacity | <= 64 cycles a tile in every row | 64.000 in all 1,080 rows, all 259,200 tiles equal to the model | `make fullframe` on commit 103e1a7, whose RTL is release 2.4's (220 s in the simulator) |
| every frame counted after a read stall | no frame lost | FRAME_COUNT exact, every block row whole from row 61 after a 14-row stall, and from row 138 of frame 29 after 28 frames of two and one rows in turn | bench `long_stall`, `stall_frames`, `read_stall`, `height_stall` |
| control outputs after reset | none unknown | none unknown | four-state bench |
| power on the workload | none set | 81.9 mW, of it 56.2 mW SRAMs (28.0 mW the limits' assumption) and 9.0 mW clock (estimate) | sign-off, `doc/power.rst` |
| wire length | none set | 612,363 um | sign-off |
| cells | about 50,000 planned | 72,853 at synthesis, 89,940 after layout | sign-off |

Sign-off's own `clock_skew_ns` (207.8 ps, no limit) is the span of core_clk
with the divider's toggle flop, which alone takes core_clk from a branch at
the port so that tx_clk leaves the divider in time. `make doc-tables` wrote
the lane and clock tables in `doc/lane_table.rst` and `doc/clock_report.rst`
from run 038's parasitics, and the pin table from its views.

Against release 2.3 (run 035) the layout loses 0.8 ps of setup at SS
(+78.6 against +79.4 ps, now on a path of the matcher's SAD array) and 1.1
ps of hold at FF (+4.9 against +6.0 ps, now at an SRAM address pin). The
ring keeps no wrap rows, so synthesis gives 1,427 fewer cells and 104 um2
less area, the starting utilization fell from 53.9% to 53.7%, the wire is
1.0% longer and the workload takes 0.6 mW less.

## Open

Release 2.4 is signed off with no pending item. These weaknesses stay
listed with their figures (`doc/release_notes.rst` has those of earlier
releases):

- The starting utilization of the frozen core is 53.7% against the target
  of 53%, inside the floorplan check's one point. The die and core stay
  those of release 1.x so that the block drops into the same place at the
  top.
- The header ring still fills after at least eight frames cut by framing
  errors while one backlog waits, or a stall of over 8.5 seconds (eight
  full 24-bit runs at one tile every 64 ns), and then cuts a frame. No top
  test fills it so. The header ring testbench holds its core over two cut
  frames in a backlog and checks that the ring does not fill.
- Inside a run of dropped tiles the queue head places each boundary by the
  frame height in use. A frame of another height in a backlog breaks the
  input contract, and the output is then undefined until the first frame
  that starts after the backlog has drained. No test sends such a frame,
  so the clear of core control's frame count on that path is not
  exercised.
- The stall tests check which tiles were dropped only through DROP_COUNT
  equalling the tiles that did not come out, and the recovery bounds
  (block row 64, frame 32 and block row 149 of frame 29) leave the
  measured recovery (row 61, frame 31, row 138) little room
  but do not pin it. `long_stall` and `height_stall` compare positions and
  kept samples, not the model, because their stores overlap at address 0.
  `height_stall`'s memory model follows each frame's height from the
  bursts themselves, so a core that took the next height too early would
  pass its burst check; the spacing of its frame boundaries is checked.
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
- Hold at FF is +4.9 ps (func and shift, at an address pin of a line bank
  SRAM, whose views are typical only) on release 2.4's layout, against +6.0
  ps in release 2.3, +5.2 ps in release 2.2 and +4.1 ps in release 2.1.
- Three mutants of sign-off's default draw in control logic survive (98,
  103 and 105, explained in `tb/README.rst`): no port, register read or
  later tile shows them. Internal checks in `tb/state_checks.sv` catch
  hand-made copies of each in `make -f tools/bench.mk checked`, but
  sign-off's design check refuses a bench that reaches inside the design,
  so they are not part of the signed-off bench and CI does not run them.
- Mutant 18 of the draw over the whole design (the tx domain's toggle held)
  survives sign-off's bench, whose simulator orders the events of that edge
  one fixed way. The zero-delay netlist test catches a hand-made copy of
  it in three of its four event orders. That test is in CI and `make
  signoff`, but not in sign-off's draw.
- Mutant 4 (`tail_frame_ok` stuck at 0, so no run of dropped tiles
  crosses a frame boundary) survives sign-off's draw in run 037 and the release run 038:
  no test of sign-off's twelve bench runs holds the read port over enough
  frames to fill the ring then. Copies of it fail `read_stall` and
  `height_stall` in the simulator, and the header ring testbench rejects it
  in `tests/tile_queue_fails.sh`. These run in CI, and the stall tests in
  `make signoff`, but not in sign-off's draw.
- Mutant 109 (the rise of core control's count of queued frame starts
  stuck at 0) survives sign-off's draw in run 037 and the release run 038. With it the
  core stops at the boundary of the frame before a queued frame, which no
  test of the draw shows. The frame-end test `stop_queued`, added after run 038,
  clears the enable while the next frame's start tile waits behind a read
  stall; a copy of the RTL with the mutant fails it in Poppy (13 errors),
  and it runs in CI and `make signoff`, but not in sign-off's draw.
- The zero-delay netlist test builds its event orders into copies of a
  generic netlist of the RTL. It varies only a tx_clk register that reads a
  core_clk register, not the reverse, leaves out the scan step of
  `reset_core` and the tests of cut frames, stops and read stalls, and no
  kit-mapped, routed or timed gate-level simulation was made.
- The eight tests of cut frames, stops and read stalls are not among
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
- No spare cell has been used on release 2.4's layout, and no change has
  yet used a spare flop. A spare can stand up to 94 um from the north end
  of a channel (the specification's Spare cells section).
- The power report's failing-input test needs a whole sign-off run's power
  output, so it runs in `make signoff` and not in CI.
- The Liberty models give the tx lanes 28.2 ps less setup slack than flat
  timing in release 2.0, because the lane data and its forwarded clock
  share the divider's path, and AXI4-Lite 7.3 ps less. Both err on the
  safe side (`doc/integration.rst`). The views checks of run 037 held the
  models within their tolerance.
- Cells: 72,853 at synthesis against the plan's estimate of about 50,000.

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
| `make ci` | the test command, run by `.ci/run`: model self-checks, case and event-case reproduction, the bench with its unit benches, coverage and mutants through sign-off, the eight tests of cut frames, stops and read stalls, the zero-delay netlist test, the failing-input tests, the flow through placement with the floorplan and spare checks, equivalence and the early sign-off |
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
clone of commit 5c473a3, with an empty HOME and only the system PATH, it
passed in 728 s on the 15-core machine, beside run 038's sign-off. The
eight tests of cut frames, stops and read stalls took 620 s with their own
build of the bench. In a fresh clone of commit 328509d, alone on the
machine, it passed in 876 s. Later commits changed documents only.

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
  (generated by `make power-report` from run 038).
- `doc/release_notes.rst`: each release, its runs, the commit it builds
  from and its open weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the bench tests, the unit benches and the surviving
  mutants. `tests/events/README.rst` describes the event cases.
- `changes/`: the change files of releases 1.1 and 2.1, kept as they stood
  at the commits that build those releases, outside the build and CI.
- `runs/`: the run table (`runs.csv`), sign-off's recorded figures
  (`signoff.csv`) and a record of each run that decided something.
