# mctnr: motion-compensated temporal noise reducer

`mctnr` is the temporal noise reducer of an 8K TV SoC. One instance cleans a
1,920-pixel stripe of 8K60 video in 10-bit 4:2:2. It takes 8x8 tiles from four
source-synchronous input lanes, finds each tile's motion vector with a
recursive-search block matcher against the previous cleaned frame (read over
a 256-bit AXI4 port), blends the motion-aligned history into every sample,
filters across the detected coding grid, and sends the cleaned tiles with
their vectors on four output lanes. It is one flat block in ASAP7 at a
1.0 GHz core clock, with ten SRAM macros.

![Placed layout](doc/images/mctnr_placed.png)

The picture is the placed block of run 001 (commit e123f82), drawn by
`make picture` and scaled to 640 pixels: the nine
256x128 macros stand in a band along the north edge, window banks west and
line banks east, with the fetcher under the AXI pins between them.

## Targets and results

Figures come from the runs named in the last column; `runs/` holds their
records. Nothing is signed off yet: the block has been placed, not routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.0 GHz | +30 ps after placement, ideal clocks | 001 |
| hold at SS and FF | slack >= 0 | open: needs the clock tree | |
| output tiles, sustained workload | <= 128 cycles a tile | 128.0 | bench `workload` |
| output tiles, capacity | <= 64 cycles a tile, no drop | 64.0, no drop | bench `capacity` |
| input lane budget | data changes 300 to 1,125 ps after rx_clk_N | constrained; open until routed | |
| output lane budget | valid -800 to +800 ps around tx_clk_N | constrained; open until routed | |
| per-lane clock spread / bit spread / clock-to-data skew | 15 ps / 40 ps / +-200 ps | open: needs the clock tree | |
| core_clk insertion | <= 350 ps | open: needs the clock tree | |
| tx_clk insertion through the divider | <= 420 ps | open: needs the clock tree | |
| skew per domain | <= 80 ps | open: needs the clock tree | |
| SLVT share | <= 35% of cells | 2.6% after placement | 001 |
| starting utilization, aspect | 53%, about 1.4 to 1 | 53.0%, 268.1 x 191.4 um core | 001 |
| static IR drop | <= 2.5% per rail | open: needs the routed grid | |
| cells | about 50,000 planned | 84,928 at first synthesis | 001 |

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 platform, Verilator 5, Python 3.11, and the team's
synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`. Sign-off is the installed `signoff` command, configured in
`signoff/mctnr.toml` with the locked limits in `signoff/mctnr.limits.toml`;
only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, case reproduction, the bench through sign-off, the flow through placement with its checks, equivalence and the early sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place picture check` | the flow stages through placement, and the floorplan and scan check |
| `make -f tools/bench.mk bench` | every bench test in Verilator |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and
  clocking.
- `doc/interface.rst`: ports, lanes, registers, memory format, resets and
  the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.
