Release notes
=============

Every release of ``mctnr`` keeps the block's function, die, core, ports and
pin shapes, so that each drops into the place of the one before it at the
top. This document lists what each release changed, the runs that signed it
off and the weaknesses that stayed open. The README gives the current
release.

Release 2.4
-----------

Release 2.4 is a new layout of the sources with one correction of the RTL
(the block specification, Dropped tiles and Release changes). A run of
dropped tiles in the input queue's header ring no longer keeps a frame
height. It goes on across every row end and frame boundary, and the queue
head takes each block row after column 239 from core control, which holds
the frame height in use. Frames whose height changes during a read stall
therefore keep every header, every boundary and every tile that arrives
after the backlog has drained. The ring can fill only after at least eight
frames cut during one backlog, or a stall of over 8.5 seconds. Die, core,
ports, pin shapes and registers are those of every earlier release.
``runs/037_release_2_4.rst`` records the runs, and the test that fails on
release 2.3's RTL.

.. list-table:: Release 2.4
   :header-rows: 1

   * - Item
     - Value
   * - layout
     - run 037, built by ``make signoff`` in a fresh clone of commit af3a260 with an empty build folder
   * - sign-off
     - whole ``signoff run`` with ``--record``: SIGNOFF PASS, 28 checks (run 037)
   * - release run
     - ``signoff run signoff/mctnr.toml --release`` on the same layout built again from commit 876ed70 (DEF and netlist equal to run 037's byte for byte): SIGNOFF PASS, 29 checks, record 17 of 17 (run 038)
   * - own checks
     - every one passed on run 038's layout and parasitics (18 checks); run 037's own checks had passed 15 of 18 when the session that ran them stopped
   * - pending items
     - none

Weaknesses of release 2.4 (the README lists them with their figures): the
starting utilization of the frozen core is 53.7% against 53%, inside the
floorplan check's one point; hold at FF +4.9 ps; power and IR rest on
typical-only SRAM views; a frame of another height than the FRAME_ROWS value
in use for it, which breaks the input contract, leaves the output undefined
until the first frame after the backlog; capacity 64.042 in non-8K frames;
mutants 98, 103 and 105 of control logic, mutant 18, mutant 4 of the header
ring and mutant 109 of core control's frame count survive sign-off's draw,
though copies of 4 and 109 fail frame-end tests outside it; 72,853 cells at
synthesis against about 50,000 planned.

Release 2.4 builds from commit af3a260. Release 2.3 builds from commit
71d8ca5.

Release 2.3
-----------

Release 2.3 is a new layout of the sources with one correction of the RTL
(the block specification, Dropped tiles and Release changes). A run of
dropped tiles in the input queue's header ring goes on across row ends and
frame boundaries, so a read stall shorter than 8.5 seconds no longer fills
the ring and cuts the frame in progress. Every tile that arrives while the
three pixel slots are taken is dropped and counted, every header keeps its
place, and every frame keeps its boundary, frame done and shadow copy. Die,
core, ports, pin shapes and registers are those of every earlier release.
``runs/035_release_2_3.rst`` records the runs, and the tests that fail on
release 2.2's RTL.

.. list-table:: Release 2.3
   :header-rows: 1

   * - Item
     - Value
   * - layout
     - run 035, built by ``make signoff`` in a fresh clone of commit 430e284 with an empty build folder
   * - sign-off
     - whole ``signoff run`` with ``--record``: SIGNOFF PASS, 28 checks (run 035)
   * - release run
     - ``signoff run signoff/mctnr.toml --release`` on the same layout built again from commit 1c9699e: SIGNOFF PASS, 29 checks, the figures within run 035's record (run 036)
   * - own checks
     - every one passed on run 035's parasitics
   * - pending items
     - none

Weaknesses of release 2.3 (the README lists them with their figures): the
starting utilization of the frozen core is 53.9% against 53%, inside the
floorplan check's one point; the header ring still fills after at least
eight cut frames or changes of frame height in one backlog (changes of
height no longer count from release 2.4), or a stall of over 8.5 seconds;
hold at FF +6.0 ps; power and IR rest on typical-only SRAM views; capacity
64.042 in non-8K frames; mutants 98, 103 and 106 of control logic, mutant 18
and mutant 10 of the header ring survive sign-off's draw, the last caught by
``read_stall`` and the ring's unit bench outside it; 74,280 cells at
synthesis against about 50,000 planned.

Release 2.2 builds from commit 3e3df57.

Release 2.2
-----------

Release 2.2 is a new layout of the sources with five corrections of the
RTL (the block specification, Release changes). After a framing error or a
tile lost to a full header ring, the core begins block row 0 again once the
cut frame's queued tiles are done. Clearing CTRL enable stops the core at
once when no frame is in progress, no frame start tile is taken while the
enable is clear, and the input queue is empty whenever the core has stopped.
A tile that finds the header ring full is lost with the rest of its frame,
each counted as a drop. The tx serializer takes each tile from a register
that changes only at core_clk edges without a tx_clk edge, so every
zero-delay simulation sends the same lane words as silicon. Die, core, ports,
pin shapes and registers are those of every earlier release.
``runs/031_release_2_2.rst`` records the runs, and the tests that fail on the
former RTL.

.. list-table:: Release 2.2
   :header-rows: 1

   * - Item
     - Value
   * - layout
     - run 031, built by ``make signoff`` in a fresh clone of commit 77f9c6a with an empty build folder
   * - sign-off
     - whole ``signoff run`` with ``--record``: SIGNOFF PASS, 28 checks (run 031)
   * - release run
     - ``signoff run signoff/mctnr.toml --release`` on the same layout built again from commit 3e3df57: SIGNOFF PASS, 29 checks, the figures within run 031's record (run 033)
   * - own checks
     - every one passed on run 031's parasitics, the zero-delay netlist test among them
   * - pending items
     - none

Weaknesses of release 2.2 (the README lists them with their figures): hold
at FF +5.2 ps; power and IR rest on typical-only SRAM views; capacity 64.042
in non-8K frames; mutants 98, 103 and 106 of control logic survive
sign-off's draw, as in release 2.1, and mutant 18 of the whole design
survives it too, caught only by the zero-delay netlist test; that test
builds its event orders and runs no kit-mapped or timed gate-level
simulation; the full-frame run was not repeated on the current RTL; 72,200
cells at synthesis against about 50,000 planned.

The change files of releases 1.1 and 2.1 are kept in ``changes/``, as they
stood at commits c4d1caf and 4ebde95, outside the build and CI.

Release 2.1
-----------

Release 2.1 makes a write to DROP_COUNT (0x34) clear both loss counters,
whatever its data and strobes, without restarting the frame (the interface
document, Loss counters). It is made on release 2.0's routed database with
six spare cells of cluster 3 and new wiring on M1 to M5, so only the masks
M1, V1, M2, V2, M3, V3, M4, V4 and M5 change. ``runs/026_release_2_1.rst``
records the runs.

Releases 2.0 and 2.1 build from commit 4ebde95. There ``rtl/``, ``tb/``,
``model/`` and the flow scripts are release 2.0's, the RTL, model and bench
change stands as patches in ``eco/``, ``make final`` builds release 2.0,
``make eco`` makes the change with ``flow/metal_change.tcl``, and
``signoff/mctnr_eco.toml`` signs it off with the locked limits and a
[frozen] table that holds everything but the changed nets on M1 to M5. In a
fresh clone of 4ebde95 with an empty build folder, ``make final`` and
``make eco`` (THREADS=8) wrote DEFs equal byte for byte to run 026's. From
commit 7a81ef1 the change stands in the sources, and the patches, the
change script, its make files and its sign-off configuration are retired.

.. list-table:: Release 2.1
   :header-rows: 1

   * - Item
     - Value
   * - layout
     - run 026, built by ``make signoff`` in a fresh clone of commit 82621f9 with an empty build folder, on release 2.0's layout built again in the same run
   * - sign-off
     - whole ``signoff run`` of ``mctnr`` and of ``mctnr-eco``, each with ``--record``: SIGNOFF PASS for both (run 026)
   * - release run
     - ``signoff run signoff/mctnr_eco.toml --release`` on the same layout: SIGNOFF PASS, 30 checks, the figures within run 026's record, commit acedce5 (run 027)
   * - frozen figures
     - cells added, removed, moved and resized 0, nets rerouted 14 (estimate 14), layers V5 to M9 unchanged
   * - own checks
     - every one passed on both layouts, on each one's sign-off parasitics
   * - pending items
     - none

Weaknesses of release 2.1, besides those of release 2.0 below that it keeps
(hold at FF +4.1 ps, power and IR estimates, capacity 64.042 in non-8K
frames, mutants 98, 102 and 104, the Liberty models' pessimism, cells):

- The clock tree is release 2.0's, but five of the clock report's 272 times
  moved by 0.1 ps through the coupling of the new wires to nearby clock
  nets, so the comparison holds times within 0.1 ps.
- The change used no spare flop, so the connection of a spare flop to a
  core_clk leaf is still unproven.
- No mutant of the default draw lies in the changed logic. The directed
  bench fails on four faults placed there by its failing-input test.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function. Its change of the
DROP_COUNT register and the FRAME_ROWS range check is folded into ``rtl/``,
``model/`` and ``tb/``, and the patches, the change script and the change's
sign-off configuration are retired. The layout balances the scan chains
through lockup latches, clocks every SRAM on one target ahead of the core
registers, holds cfg_clk's window against core_clk in the routing step, and
places spare cells for later metal-only changes. Die, core, ports, pin
shapes, layers and order are release 1.x's, which ``make views-pins`` holds
to ``doc/pins_1x.csv``. ``runs/023_release_2_0.rst`` records the runs.

Releases 1.0 and 1.1 build and sign off from commit c4d1caf: ``make signoff``
in a clone of that commit builds release 1.0's layout, signs it off, makes
the change of release 1.1 on it and signs that off (run 022, 3 hours 0
minutes, SIGNOFF PASS for both with every own check passing).

.. list-table:: Release 2.0
   :header-rows: 1

   * - Item
     - Value
   * - layout
     - run 023, built by ``make signoff`` in a fresh clone of commit dec8a6a with an empty build folder
   * - sign-off
     - whole ``signoff run`` with ``--record``: SIGNOFF PASS, 28 checks (run 023)
   * - release run
     - ``signoff run signoff/mctnr.toml --release`` on the same layout: SIGNOFF PASS, 29 checks, the figures within run 023's record, commit 51ef650 (run 024)
   * - own checks
     - every one passed on run 023's parasitics
   * - pending items
     - none

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Run 019 (1.1)
     - Run 023 (2.0)
     - Source
   * - scan chain lengths
     - 107 to 2,010 flops
     - 1,378 or 1,379 flops
     - own scan chain trace
   * - shift cycles a pattern
     - 2,010
     - 1,379
     - own scan chain trace
   * - lockup latches
     - none
     - 6
     - own scan chain trace
   * - scan wire length from each scan_in pin to its scan_out gate, global placement
     - 79,079 um (release 1 stitch on 2.0's placement)
     - 35,612 um
     - stitch report
   * - spare cells
     - none
     - 736 in 46 clusters, 46 ties
     - spare check, cell mix
   * - core_clk skew at SS, with SRAMs / registers alone
     - 58.6 ps / 29.2 ps in run 015
     - 36.3 / 29.4 ps
     - clock report
   * - SRAM clock lead over the registers' mean at SS
     - 3 SRAMs without a delay buffer, earliest sinks of core_clk
     - 10.6 to 15.8 ps (target 12 within 5)
     - clock report
   * - worst setup slack, func, SS / TT / FF
     - +78.8 / +96.4 / +105.3 ps
     - +82.7 / +98.6 / +106.7 ps
     - sign-off
   * - worst hold slack, func, FF / SS
     - +6.7 / +20.2 ps
     - +4.1 / +19.6 ps
     - sign-off
   * - cells at synthesis, placed cells
     - 69,995, 86,701
     - 69,995, 86,545
     - sign-off
   * - standard cell area, utilization
     - 14,473.8 um2, not measured
     - 14,425.6 um2, 56.8%
     - sign-off
   * - wire length
     - 645,014 um
     - 599,448 um
     - sign-off
   * - power on the workload, of it SRAMs, clock (estimate)
     - 81.8 mW, 56.3 mW, 9.5 mW
     - 81.3 mW, 56.2 mW, 8.9 mW
     - sign-off
   * - static IR drop (estimate)
     - 0.77%, 5.4 mV
     - 0.77%, 5.4 mV
     - sign-off
   * - lane clock spread, bit spread at SS
     - 1.0, 3.8 ps at most
     - 1.0, 2.5 ps at most
     - lane table
   * - output clock to data, SS / FF
     - +44.8 to +54.2 / +25.0 to +30.7 ps
     - +42.8 to +50.4 / +24.9 to +29.4 ps
     - lane table
   * - cfg_clk window against core_clk at the pins
     - -20.3 to +25.7 ps
     - -24.4 to +30.6 ps
     - views checks

Weaknesses of release 2.0:

- A metal-only change on the spares had not been made. Release 2.0 only
  made one possible (finding S-R1 of ``doc/design_review.rst``); release
  2.1 is the first.
- The spare flops' clock pins are tied low, so a change that uses one must
  also connect it to a core_clk leaf. A spare can stand up to 94 um from the
  north end of a channel (the specification's Spare cells section).
- The SRAM clock lead was reported by run 023's clock report and not
  judged there. Since commit 4237045 the clock report fails a lead at SS
  outside 12 ps within 5 ps; run 025 ran it on run 023's parasitics and it
  passed (10.6 to 15.8 ps). The tree and routing steps land the lead on
  their own extraction, which read the leads within -0.6 to +1.6 ps of
  sign-off's at SS. At FF the leads are 4.0 to 8.2 ps, reported only, since
  the specification sets the lead at SS.
- Hold at FF is +4.1 ps (an AXI4-Lite input path), against +6.7 ps in
  release 1.1.
- Power and IR drop rest on the SRAMs' typical-only views and are
  estimates. The SRAM cells of the GDS are their LEF abstracts, since the
  kit has no SRAM layout.
- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB, two rows reach 64.042
  cycles a tile with no tile dropped (run 010, the specification's Tile
  slot section). Every 8K row gives 64.000.
- Three mutants survive with no test that can kill them (98, 102 and 104 of
  the default draw, explained in ``tb/README.rst``).
- The Liberty models give the tx lanes 28.2 ps less setup slack than flat
  timing, because the lane data and its forwarded clock share the divider's
  path, and AXI4-Lite 7.3 ps less. Both err on the safe side, and no
  interface is more than 2.8 ps more optimistic (``doc/integration.rst``).
- Cells: 69,995 at synthesis against the plan's estimate of about 50,000.

Release 1.1
-----------

Release 1.1 added the DROP_COUNT register and the FRAME_ROWS range check as
an engineering change on the routed layout of release 1.0 (run 015). The
change stood as patches in ``eco/``, ``make eco`` made it on release 1.0's
database, and ``signoff/mctnr_eco.toml`` signed it off with the same locked
limits, a [frozen] table and the change's own goals. The change script
copied the cones of the 44 changed and 34 new registers from the patched
netlist and swept the 208 cells of the old read and write logic. The new
registers were scan flops on two new leaf buffers of an ungated core tree
branch, stitched into two chains. ``runs/017_eco.rst`` records runs 017 to
020, and ``runs/021_release_1_1.rst`` records runs 021 and 022.

.. list-table:: Release 1.1
   :header-rows: 1

   * - Item
     - Value
   * - change
     - DROP_COUNT at 0x34 (dropped tiles, losses of lane alignment) and the FRAME_ROWS range check, as patches in ``eco/`` (interface specification, registers)
   * - layout
     - run 019, built by ``make eco`` from commit 842cf44 on run 015's database as ``make final`` rebuilds it
   * - sign-off
     - run 018 (commit 8dd8724, one delay buffer fewer): whole ``signoff run signoff/mctnr_eco.toml`` with ``--record``, SIGNOFF PASS, 29 checks; run 019: ``--release``, SIGNOFF PASS, 30 checks, the figures within run 018's record; run 020: ``--record`` on run 019's layout, SIGNOFF PASS, 29 checks; run 022: ``make signoff`` in a fresh clone of c4d1caf, SIGNOFF PASS, 29 checks, record unchanged
   * - [frozen] figures
     - cells_added 529 (goal 580), cells_removed 208 (208), cells_moved 0 (0), cells_resized 0 (0), nets_rerouted 1,397 (1,900); ports, pins, pin order, outline, placement and clock tree kept, with the removed cells and the new registers and leaves as exceptions
   * - own checks
     - every one passed on run 019's parasitics and again on run 022's (``make eco-signoff-scripts``)
   * - views
     - ``make eco-views`` from run 019's database; ``make eco-views-checks`` passed: models at most +1.7 ps more optimistic than flat timing, cfg_clk window -20.3 to +25.7 ps, standalone SDC within 3.7 ps
   * - fresh clone
     - run 022: ``make signoff`` in a fresh clone of c4d1caf with an empty build folder built and signed off both releases (SIGNOFF PASS for mctnr and mctnr-eco, every own check passed, ``runs/signoff.csv`` unchanged, the same DEFs as runs 015 and 019), 10,816 s

Figures of release 1.1 (run 019): timing, power, IR and layout figures are
sign-off's own, and clock, lane and cell-mix figures come from the project's
scripts on the parasitics that sign-off extracted in that run.

.. list-table:: Release 1.1 targets and results
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - setup, every mode and corner
     - slack >= 0 at 1.0 GHz
     - +78.8 ps (func, SS), +96.4 ps at TT, +105.3 ps at FF
     - run 019
   * - hold, every mode and corner
     - slack >= 0
     - +6.7 ps (FF), +20.2 ps at SS
     - run 019
   * - core_clk insertion to every flop and macro
     - <= 350 ps
     - 261.6 to 320.2 ps at SS, 170.5 to 206.7 ps at FF; the divider's toggle flop 80.4 ps
     - run 019
   * - tx_clk insertion through the divider
     - <= 420 ps
     - 309.6 ps at SS, 193.1 ps at FF at most
     - run 019
   * - skew per domain, func
     - <= 80 ps
     - core 58.6, tx 13.0, cfg 2.5, rx 6.9 ps at most at SS; 36.2 ps at most at FF
     - run 019
   * - skew of scan_clk in shift mode
     - <= 80 ps
     - 64.8 ps at SS, 35.1 ps at FF (registers and macros, late arrivals)
     - run 019
   * - lane clock arrival spread
     - <= 15 ps
     - 1.0 ps at most at SS, 1.1 ps at FF
     - run 019
   * - lane bit spread at the pins
     - <= 40 ps
     - 3.8 ps at most (tx_3, SS)
     - run 019
   * - output clock-to-data skew
     - within +-200 ps
     - +44.8 to +54.2 ps SS, +25.0 to +30.7 ps FF
     - run 019
   * - rx lane inputs (300 to 1,125 ps window)
     - slack >= 0
     - setup +1316.4 ps (SS), hold +208.7 ps (SS)
     - run 019
   * - tx lane outputs (+-800 ps around the clock)
     - slack >= 0
     - setup +78.8 ps (SS), hold +211.0 ps (FF)
     - run 019
   * - AXI4 read, 450 ps in, 400 ps out
     - slack >= 0
     - setup +278.7 ps (SS), hold +14.7 ps (FF)
     - run 019
   * - AXI4-Lite, 1,000 ps in, 900 ps out
     - slack >= 0
     - setup +280.7 ps (SS), hold +8.6 ps (FF)
     - run 019
   * - scan ports, shift mode
     - slack >= 0
     - setup +5581.6 ps (SS), hold +16.7 ps (FF)
     - run 019
   * - SLVT share
     - <= 35% of cells
     - 2.2%
     - run 019
   * - starting utilization, aspect
     - 53%, about 1.4 to 1
     - 53.0%, core 260.7 x 186.3 um
     - floorplan check
   * - signal layers
     - M1 to M7, M8 and M9 power only
     - met, no router or DRC violation
     - run 019
   * - static IR drop
     - <= 2.5% per rail
     - 0.77%, 5.4 mV (estimate: typical-only SRAM views)
     - run 019
   * - output tiles, sustained workload
     - <= 128 cycles a tile
     - 128.0
     - bench ``workload``, run 019
   * - output tiles, capacity
     - <= 64 cycles a tile, no drop
     - 64.000 in every row of the 12-row worst case
     - bench ``capacity``, run 019
   * - two full 8K frames at capacity
     - <= 64 cycles a tile in every row
     - 64.000 in all 1,080 rows, all 259,200 tiles equal to the model
     - run 021 (release 1.1's RTL), run 010 (release 1.0's)
   * - scan shift through 16 chains
     - every chain shifts
     - pass at SS and FF with routed delays
     - run 019
   * - control outputs after reset
     - none unknown
     - none unknown (four-state)
     - run 019
   * - power on the workload
     - none set
     - 81.8 mW, of it 56.3 mW SRAMs and 9.5 mW clock (estimate)
     - run 019
   * - cells
     - about 50,000 planned
     - 69,995 at synthesis, 86,701 after layout
     - run 019

Weaknesses of releases 1.0 and 1.1:

- Capacity in frames that no 8K picture gives: in test frames of 8 block
  rows whose strip stride is a multiple of 4 KB (REF_BASE 0x100, 0x400 or
  0xC00) every refill group splits, and two rows reach 64.042 cycles a tile
  with no tile dropped. Every 8K row, with the bases tried, gives 64.000
  (run 010 on release 1.0's RTL; the specification's Tile slot section gives
  the frames). Release 1.1's RTL gives the same 64.000 in all 1,080 rows of
  two 8K frames (run 021).
- Three mutants survive with no test that can kill them (98, 102 and 104 of
  the default draw, explained in ``tb/README.rst``), in release 1.0 and in the
  patched RTL alike. The counters' saturation is tested by a unit testbench
  (an extra bench of the change's configuration), which the mutants check
  runs but a release run does not count.
- The release 1.1 bench checks DROP_COUNT and the FRAME_ROWS responses
  against event cases that the patched model writes into ``eco/cases/``
  (``tests/events/`` from release 2.0), and
  CI makes them again and fails on any difference. Which tiles an overflow
  drops depends on the RTL's timing, which the model does not follow, so at
  those steps the bench adds the tiles that it saw go missing in the windows
  that the model counts. The reset value of DROP_COUNT and the OKAY answer
  to a write of all ones, in the register-port check at the start of every
  test, still come from the specification. The test of a broken RTL copy
  (a loss counter that counts every framing error, which fails framing and
  drop_count) was run by hand, not in CI, since each bench build takes
  about 13 minutes. ``tests/eco_cases_fails.sh`` (``tests/event_cases_fails.sh``
  from release 2.0) runs the changed case with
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
  is not found. Both err on the safe side (``doc/integration.rst``).
- Cells: 69,995 at synthesis (68,073 in release 1.0) against the plan's
  estimate of about 50,000.

Release 1.0
-----------

.. list-table:: Release 1.0
   :header-rows: 1

   * - Item
     - Value
   * - layout
     - run 015, built by ``make signoff`` from commit a61b51c in a fresh clone
   * - sign-off
     - whole ``signoff run`` with ``--record``: SIGNOFF PASS, 28 checks (``runs/015_release.rst``)
   * - release run
     - ``signoff run signoff/mctnr.toml --release`` on the same layout from commit de1b52d: SIGNOFF PASS, 29 checks, the recorded figures within their bars (run 016)
   * - own checks
     - every one passed on run 015's parasitics
   * - pending items
     - none
   * - views
     - ``make views`` from run 015's database, built and read back in 109 s; ``make views-checks`` passed

Closed for this release: scan_clk in shift mode spreads 63.9 ps at SS and
35.1 ps at FF in the clock report (34.4 and 27.7 ps in sign-off's sink
table), against 88.0 ps on run 013's parasitics, because the routing step
now balances the rx lane trees' scan inputs on extracted wires. The
divider's reset synchronizer hangs on a branch delayed to the core tree
(284.4 ps at SS against 77.7 ps). The Liberty models were timed at a top
against flat timing (no interface more than 1.5 ps more optimistic), the
skew that the block tolerates between cfg_clk and core_clk at its pins is
-19.9 to +25.1 ps, and the standalone SDC stays within 0.7 ps of the
committed constraints at every port but the resets (``doc/integration.rst``).
