Design review
=============

The plan was reviewed twice against the requirements before design work, by
reviewers who had no part in it. Each finding came with a concrete failing
case. The table gives the case, its severity, the fix that the plan and this
specification took, and the test or run that covers it. Bench tests are
``tb/mctnr_tb.sv`` runs named by their ``+test=`` argument. Layout runs are
recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A refill burst of 32 lines of 32 bytes crosses a 4 KB boundary for
       four block rows in sixteen, and row 0 addresses lines above the frame.
     - serious
     - Every burst is split at a 4 KB boundary. Lines outside the frame are
       not read and are replaced by the nearest frame line.
     - bench ``axi``: strip bases placed so that bursts cross 4 KB, a
       responder that asserts the 4 KB rule and burst lengths, and a frame
       whose first and last rows use the clamp.
   * - DR-2
     - The first schedule wrote 42.7 refill words a slot in 11 bank cycles,
       more than the R channel and the banks could take.
     - serious
     - Refill writes use every free bank cycle (24 a slot), an eight-beat
       refill buffer holds beats that arrive during reads, and RREADY is low
       while it is full.
     - bench ``capacity`` (150-cycle latency, bursty R channel, no drop,
       slot figure), and an assertion in the window controller that no refill
       word is written to a bank in a cycle that a read uses.
   * - DR-3
     - With 12 lanes and 10 candidates a slot needs 73 cycles, and
       MATCH_LANES moves the cell count by about 2%.
     - serious
     - MATCH_LANES is 16, the most the window can feed, and CANDIDATES is 8.
       The size is corrected from the measured count.
     - cell count at the first synthesis and after hold repair in
       ``runs/``, and the ``capacity`` figure at most 64.
   * - DR-4
     - A row start reloads the window. Tiles arriving back to back without a
       gap overflow the three-tile queue.
     - serious
     - The input contract asks for a gap of at least 1,024 core_clk cycles
       before every block row, and capacity_tile_cycles is measured inside
       one block row.
     - bench ``capacity`` with the gap, and bench ``overflow``, which breaks
       the gap and checks the overflow bit and the empty positions.
   * - DR-5
     - Base addresses were shadowed only at the first tile, and after reset
       unwritten memory words reached the outputs.
     - serious
     - Shadow at the frame boundary and start the row-0 load then. A
       history-valid bit masks the fetcher, vectors, blend weight and above
       candidates until a full frame has been emitted.
     - bench ``workload`` and ``reset_core`` (first frame after enable and
       after reset against the model), and the four-state simulation with no
       unknown control output after reset.
   * - DR-6
     - With a synchronously reset write side, a lane whose clock stops
       during core_rst_n keeps its old write pointer.
     - serious
     - The lane FIFO's write pointer, its Gray copy and the framing state
       reset asynchronously and stay off the scan chains.
     - bench ``reset_core`` with one lane's clock stopped during reset, and
       the four-state simulation with lane clocks idle at power-up.
   * - DR-7
     - A divider on the balanced core tree puts tx_clk at about 500 ps
       against a cap of 420 ps.
     - serious
     - The divider takes its clock from an early branch of the trunk, and
       the tx leaves are balanced to the core leaves.
     - clock insertion and skew script on the routed layout at SS and FF.
   * - DR-8
     - Chains stitched by location step from a shallow rx tree to a core
       flop, about 170 ps of skew in shift mode.
     - serious
     - Chains stay within one clock tree where they can, and trees are
       joined only through lockup latches. From release 2.0 each rx lane
       and cfg start a chain that core flops fill (finding S-R4).
     - shift-mode hold at FF in ``signoff run``, and the scan shift
       simulation through all 16 chains.
   * - DR-9
     - The refilled 24 columns are out of reach for three tiles, so the
       guaranteed range is +-72, not +-80.
     - minor
     - The range is +-72 and vectors are clamped to it.
     - bench ``motion`` with motion of +-72 and beyond against the model.
   * - DR-10
     - With synchronous flop resets, a ready or valid output can stay high
       one edge into reset and a transfer completes into logic in reset.
     - minor
     - Every valid and ready output is gated by its raw port reset.
     - bench ``handshake_reset``, with assertions that no transfer completes
       while a reset is asserted, and an access in the first cycle after
       release.
   * - DR-11
     - The output header carried only start marks, so a dropped tile shifted
       the rest of the row.
     - minor
     - The header carries the tile's column and block row.
     - bench ``overflow`` checks the positions in the output headers.
   * - DR-12
     - Without M7 straps the mesh reaches M6 only through stacked vias where
       an M8 strap lies over an M6 strap.
     - minor
     - M7 straps join M6 to M8.
     - ``signoff run`` grid and ir checks, at most 2.5% drop.
   * - DR-13
     - A core reset with bursts outstanding leaves beats in the interconnect.
     - minor
     - core_rst_n is the read port's ARESETn, and a fetch-idle status bit
       lets software quiesce the port first.
     - bench ``reset_core``: reset with bursts outstanding, the responder
       reset alongside, fetch idle clear while bursts are outstanding.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After a core reset in mid-traffic each lane leaves reset on its own
       clock. A lane released one word later misses a tile start, or takes a
       header bit for one, and the lanes stay a tile apart.
     - serious
     - A receiver ignores its lane after reset until it has seen 32
       consecutive zero flags. The assembler compares the four headers,
       frame parity included, and discards the lane tiles that are behind.
     - bench ``reset_core`` (reset with tiles back to back) and
       ``framing`` (one lane a tile behind).
   * - SR-2
     - A dropped last tile of a block row has no history read, so the next
       row's window load never starts and the block stops.
     - serious
     - A dropped tile's header passes through the queue as an empty tile,
       so the window advance, the row end and the frame boundary still
       occur. A run of dropped tiles takes one entry of the header ring
       across row ends and frame boundaries of any height, so a long read
       stall keeps every header.
     - bench ``overflow``, with a drop of a row's last tile; ``long_stall``,
       ``stall_frames``, ``read_stall`` and ``height_stall``, with the read
       port held over 14 block rows, over 7 and 17 frames, and over 28
       frames of two and one block rows in turn; the header ring's unit
       bench ``tile_queue_tb``.
   * - SR-3
     - Position, marks, vector and confidence need more than the 32 bits of
       one lane's header.
     - serious
     - Bits 20:0 (marks, column and block row) stand on every lane, and a
       44-bit payload (vector, SAD, winner, history-valid) is spread over
       bits 31:21 of the four lanes.
     - every bench test checks the headers on all four lanes, and the
       full-frame run (``make fullframe``) checks every block row of two 8K
       frames (run 010).
   * - SR-4
     - After core_rst_n alone or at the first enable, the shadow copy holds
       reset values until a frame boundary that may never be found.
     - serious
     - The shadow copy is also taken at enable and at core reset release
       with enable set, before the first tile is accepted.
     - bench ``reset_core`` and ``workload``, which program non-default
       parameters before enable and check the first frame.
   * - SR-5
     - Resets asserted asynchronously into synchronously reset flops leave a
       mixed state for a cycle that the register file can sample.
     - serious
     - Each domain's reset synchronizer asserts and releases synchronously.
       Only the port gates and the lane FIFO write side take the raw reset.
       The tx domain, whose clock stops during reset, asserts at once.
     - bench ``reset_core`` (no false status bit after reset) and
       ``handshake_reset``.

Closure review
--------------

The landed design was reviewed again after its first sign-off. These
findings changed the RTL after its freeze, and each change names its
finding in its commit message.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Registers that load once a tile held their value through 15,050 AO32
       multiplexers, with their clock pins switching in every cycle.
     - serious
     - 54 clock gates behind the ``clock_gate`` wrapper, with scan_en as
       test enable; the layout copies each gate for every cluster of its
       registers.
     - bench, mutants, equivalence, the four-state reset bench and the scan
       shift simulation; runs 011 and 012 (cells, power, insertion, skew).
   * - C-2
     - Rows whose refill runs split at a 4 KB boundary gave 64.025 to 64.092
       cycles a tile.
     - serious
     - A vector burst that is not urgent waits until at most two bursts are
       outstanding.
     - bench ``capacity`` (12 rows with the worst split pattern found, every
       row reported) and the full-frame run; run 010.
   * - C-3
     - Block rows 3 to 539, FRAME_ROWS = 540 and the end of a full frame were
       never compared with the model.
     - serious
     - ``make fullframe``: two 8K frames at the capacity rates against the
       model, with the capacity of every row.
     - run 010.
   * - C-4
     - Surviving mutants had no test and no written reason.
     - minor
     - New checks in ``reset_core`` and the ``drop_run`` test; the rest are
       explained in ``tb/README.rst``.
     - sign-off's mutants check.
   * - C-5
     - The ECO stage read sign-off's parasitics of an earlier run.
     - minor
     - The released database is ``build/final``; the ECO stage is not part of
       the released build.
     - the README.
   * - C-6
     - CI took 32 minutes against an aim of 20.
     - minor
     - The bench step's sign-off takes the cores that the layout steps leave.
     - the CI run time in the README.
   * - C-7
     - The README named a tool, gave no port budget figures, and its picture
       hid the floorplan.
     - minor
     - Tool names moved to ``tools/README.rst``, worst slack of each interface
       from sign-off's tables, a picture of the units and macros.
     - the README.

Release review
--------------

The design signed off in run 013 was reviewed again before the release.
None of these findings changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - scan_clk spread 81.4 ps over its registers in shift mode at SS,
       because the rx lane trees were padded on the placement's estimate of
       the long scan_clk wires.
     - serious
     - The routing step balances each clock mux's scan input on its
       extracted wires. The clock report times scan_clk in shift mode at SS
       and FF and fails over 80 ps.
     - run 015 (63.9 ps at SS, 35.1 ps at FF in the clock report); the
       clock report failing on run 013's parasitics (88.0 ps); scan shift
       simulation at SS and FF.
   * - R-2
     - The divider's reset synchronizer rode the early branch of core_clk
       (77.7 ps at SS), outside the balanced set.
     - minor
     - It hangs on a branch of its own at the core_clk pin, delayed to the
       core tree. Only the toggle register stays early.
     - run 015 (284.4 ps at SS; recovery and removal at the toggle register
       positive at SS and FF); the clock report counts the synchronizer in
       core_clk.
   * - R-3
     - The Liberty models had not been timed at a top, and the skew that
       the block tolerates between cfg_clk and core_clk was unknown.
     - minor
     - ``make views-top`` times the models at a top against sign-off's flat
       slack per interface, and ``make views-clock-window`` gives the
       cfg_clk window.
     - ``make views-checks`` and ``make views-checks-fails`` on the views of
       run 015; figures in ``doc/integration.rst``.
   * - R-4
     - The standalone SDC had been compared with the committed constraints
       on the layout before the clock gates only.
     - minor
     - ``make views-sdc`` compares them port by port in both modes and
       corners.
     - the same runs; largest difference in ``doc/integration.rst``.
   * - R-5
     - The specification gave two cell counts, and the capacity limit of
       frames with every refill group split stood only in the README.
     - minor
     - The count stands once, under Sizes. The tile slot section states the
       frames and bases for which 64 cycles a tile holds, and what the
       others reach (64.042).
     - the specification; runs 010 and 015.


Release 1.1 change review
-------------------------

The plan of the release 1.1 change (DROP_COUNT and the FRAME_ROWS range
check, made on the routed layout of release 1.0) was reviewed before any
change was made. The plan was fixed as listed. The change's targets
(``make eco`` and the ``eco-*`` targets) and its event cases under
``eco/cases`` stand in commit c4d1caf. From release 2.0 the change is part
of the RTL, and its event cases are ``tests/events``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-R1
     - The framing error fires for every tile while the assembler waits for a
       frame start, so an enable at block row 100 gives 105,600 events before
       the next frame start, and a field counting them saturates after one
       clean bring-up.
     - serious
     - Bits 31:16 count losses of alignment. The assembler is aligned from
       each tile that it takes until its next framing error, and only the
       first framing error of each loss counts. The waiting state alone is
       not enough, because a lane one tile ahead raises a framing error at
       every tile without making the assembler wait.
     - bench run ``drop_count`` (enable in mid-frame reads 0 losses, one lane
       slip reads exactly 1, drops equal the missing tiles of a stalled read
       channel); ``framing`` (a corrupted header and a slip read 1 loss
       each); ``overflow`` and ``drop_run`` (drops one per dropped tile).
       Every expected DROP_COUNT value is a step of an event case that the
       patched model writes (``eco/cases``).
   * - E-R2
     - A FRAME_ROWS write of 0x0000_10E0 (4,320) has bits 9:0 = 224, so a
       check of bits 9:0 alone accepts it.
     - serious
     - SLVERR also when the write strobes a 1 into any of bits 31:10.
     - bench run ``drop_count``: writes of 0, 541, 1023, 0x10E0 and partial
       strobes return SLVERR and keep the value, 1 and 540 return OKAY, each
       response and value as the patched model's event case gives it.
   * - E-R3
     - Most leaves of the core tree are clock-gate copies and a leaf holds at
       most 24 registers, so counters hung on the nearest leaf land behind a
       gate or overload a leaf.
     - serious
     - The 34 new registers hang on two new leaf buffers beside the nearest
       ungated leaf, driven from its branch, and a delay buffer goes ahead
       of a leaf that comes early. No existing leaf takes a sink.
     - runs 018 and 019: the equivalence check, and the frozen clock tree
       with the 34 registers and 2 leaf buffers as its only exceptions; the
       new leaves' registers at 276.2 and 287.1 ps against the core_clk mean
       of 278.2 ps (flow, SS); the clock report on the change's parasitics
       (core_clk 261.6 to 320.2 ps at SS, run 015 261.5 to 320.1 ps).
   * - E-R4
     - The router moves neighbouring wires and clock trunks in an ECO, so
       the clocks and lanes cannot be assumed unchanged.
     - serious
     - The rerouted nets are budgeted as a goal (at most 1,900) and the
       clock and lane figures are measured again on the change's layout.
     - runs 018 and 019: the nets_rerouted goal (1,395 nets in run 018);
       the clock report and the lane table on the change's parasitics, with
       every lane figure within 0.5 ps of run 015's.
   * - E-R5
     - Two byte writes cannot move FRAME_ROWS from 255 to 512 under a check
       on the merged value.
     - minor
     - The interface document says that a FRAME_ROWS write strobes bytes 0
       and 1 together.
     - bench run ``drop_count``: the two-byte sequence is rejected in either
       order.
   * - E-R6
     - New paths from CTRL enable to the counters' clear have the shape of
       the path that sets the cfg_clk skew window, and a 5 ps hold repair on
       them would narrow it with sign-off still passing.
     - minor
     - The clock window check runs on the change's views with release 1.0's
       window of -19.9 to +25.1 ps as its least window.
     - ``make eco-views-checks``: it failed on run 018 (-17.5 ps, a
       release 1.0 path slowed by the new leaf on its capture branch), and
       the change script now keeps each way's worst hold slack at its start
       value with delay buffers; on run 019's views the window is -20.3 to
       +25.7 ps.
   * - E-R7
     - The plan named an older commit as release 1.0, whose flow gives the
       88.0 ps scan_clk spread.
     - minor
     - The change's make target builds its start, release 1.0's layout, from
       the current flow.
     - ``make eco`` depends on ``make final``; runs 018 and 019 start
       from run 015's database as ``make final`` rebuilds it.

The change's make targets named here are retired with release 2.0 and stay
in commit c4d1caf.


Release 2.0 respin review
-------------------------

The plan of release 2.0 (a new layout of release 1.1's function with
balanced scan chains, SRAM clock pins on one target and spare cells) was
reviewed against the specification, the scan stitch and floorplan check
scripts and the run records of release 1.1 before the layout was changed.
The review found the lockup latch scheme sound: each latch opens while its
clock is low and takes the clock of the flop before it, every tree carries
scan_clk in shift mode, and the scan flop reads its scan input only while
scan enable is high, so the latches add no functional path. The plan was
fixed as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-R1
     - The cone copy and routed-database change script, replayed for release
       1.1's change on 2.0, add 529 cells and remove 208, so every base layer
       changes and no spare is used.
     - serious
     - The change script is retired to commit c4d1caf. A later metal-only
       change maps onto the spares, disconnects dead cells instead of
       removing them and is signed off with base_layers kept. Release 2.0
       only makes that possible.
     - the spare check on run 023's layout (46 clusters of 16, every type
       counted, each member within 1.85 um of its grid point) and
       ``tests/check_spares_fails.sh``. A metal-only change is a later
       release and is open.
   * - S-R2
     - Most core flops sit behind clock-gate copies, so a spare flop on the
       nearest core_clk leaf is likely gated and overloads a 24-register
       leaf.
     - serious
     - Spare flops have their clock pins tied, or, if sign-off rejects an
       unclocked register, go on the nearest ungated leaf.
     - sign-off of run 023 (structure, electrical, slack, constrained and
       clocks accepted the spare flops with tied clocks, so no spare sits
       on a leaf), the clock report counting them apart, and the Spare
       cells section of the specification.
   * - S-R3
     - The cfg_clk window is set by two FF hold slacks (19.9 and 25.1 ps),
       and a new cfg tree 5 ps later would narrow it with sign-off still
       passing.
     - serious
     - The routing step puts a delay buffer ahead of every cfg-to-core
       endpoint below 19.9 ps and every core-to-cfg endpoint below 25.1 ps
       of FF hold slack on extracted wires.
     - ``make views-checks`` on run 023's views (window -24.4 to +30.6
       ps), failing below -19.9 to +25.1 ps, and ``make
       views-checks-fails`` (cfg_clk 20 ps late).
   * - S-R4
     - The floorplan check fails a chain that mixes an rx tree with another
       tree, the stitch never merges rx trees, and spare scan flops would
       count as flops on no chain.
     - minor
     - Spares are left out of N and of both scripts, and the rule that an rx
       tree has chains of its own gives way to the lockup latch rule.
     - the floorplan check on run 023's layout (16 chains of 1,378 or
       1,379 flops, 6 lockup latches), ``tests/check_floorplan_fails.sh``
       (a tree change without a latch, an unbalanced chain), the scan
       trace with ``make -f tools/scan.mk scan-shift-fails`` (a spare flop
       on a chain), and shift-mode timing and the scan shift at SS and FF
       in run 023.
   * - S-R5
     - The tree step aims the SRAM clock pins 12 ps ahead of the register
       mean and stops at 22 ps early, and a routing rule padding pins more
       than about 10 ps early would add buffers after the last hold repair.
     - minor
     - One target for both steps: 12 ps ahead of the register mean within 5
       ps at SS, padded before the routed hold repair.
     - the clock report of run 023 (core_clk skew 36.3 ps at SS against
       40 ps, SRAM leads 10.6 to 15.8 ps) and SRAM input hold at FF in
       sign-off (+5.5 ps at least); the clock report judges the lead at SS
       since commit 4237045 (run 025 on run 023's parasitics: pass), and
       ``tests/timing_checks_fail.sh`` sees it fail on a delayed SRAM
       clock pin.
   * - S-R6
     - About 89 clusters on a 20 um grid would hold about eight spares
       each, short of the ten kinds in the mix.
     - minor
     - About 45 clusters of about 16 cells on a 28 um grid.
     - the spare check on run 023's layout (46 clusters of 16 on a 26 um
       grid).

Release 2.1 change review
-------------------------

The plan of release 2.1 (a write to DROP_COUNT clears both loss counters,
made on release 2.0's routed database with spare cells) was reviewed before
the change was made, against the requirements, the interface document, the
specification's Spare cells and Clocks sections, the register file,
core_control and event counter RTL, the 2.0 event cases and the sign-off
tool's notes on frozen layouts and equivalence. The review found no fault in
scan shift, since the counters take their scan input while scan enable is
high and the change adds no clock sink or chain member, and found that one
cluster's mix can build the decode, the OR and the fanout buffer. It left
the nets' polarity in the 2.0 netlist, any wiring above M5 on the nets to be
cut and the slacks of start's other path ends to the change's first run,
which found the polarities of the gate change table (specification, Release
2.1 change), no wiring above M5 on any cut net, and start's other cfg_clk to
core_clk path ends at 28.5 ps of FF hold slack at least. The plan was fixed
as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-R1
     - The counters hold 0x0002_0005 and a write to 0x34 commits in the
       cfg_clk cycle from 0 to 2.0 ns. The core_clk edge at 1.0 ns clears
       the counters, so a read whose data is taken at 2.0 ns returns 0, not
       the value from before the write that the first plan promised.
     - serious
     - The specification and the interface document say that such a read
       returns 0 in both fields, and the "Where requests meet" table has the
       row, derived from the RTL's cycles.
     - ``drop_count_clear_tb`` (an extra bench of ``mctnr-eco`` in runs 026
       and 027, of ``mctnr`` since the fold): the read with its AR handshake
       at C1 returns 0, the one at C1 - 2 the value from before the write;
       ``tests/drop_count_clear_fails.sh`` (CI) sees it fail on RTL whose
       clear comes a cfg_clk cycle late.
   * - M-R2
     - Both counters take start as their clear, and start also drives the
       frame sequencing. A change that only frees spare inputs must drive
       the OR into start itself, so that every write to 0x34 restarts the
       frame, or short two drivers.
     - serious
     - The counters' eight gate inputs on start's two nets (!start, and
       !start with the reset released) move to the change's nets, each a row
       of the change table, and start keeps its driver and other loads. The
       change script times start's other path ends at FF.
     - the equiv check of ``mctnr-eco`` (the changed layout against the
       patched RTL's synthesis, passed in runs 026 and 027); ``drop_count_clear_tb`` and the patched
       ``drop_count`` run (no restart, FRAME_COUNT, history valid and running
       unchanged across the write), with ``tests/drop_count_clear_fails.sh``
       failing RTL whose write decode drives the enable edge; the change
       script's timing of start's other path ends (28.5 ps of FF hold slack at
       least on the flow's extraction, against an aim of 22.7 ps); and the
       cfg_clk window in the views check of run 026 (-24.4 to +30.6 ps, as
       in 2.0).
   * - M-R3
     - The 2.0 event case writes 0x34 twice and then reads DROP_COUNT after
       the register file reset, expecting the counts kept. In 2.1 the writes
       clear the counters first, so the case would pass if cfg_rst_n wrongly
       cleared them.
     - minor
     - A drop window or a lane slip stands between the clearing writes and
       the register file reset, and the first access after cfg_rst_n is a
       read of 0x34.
     - the ``drop_count`` event case, in ``eco/cases`` until the fold and in
       ``tests/events`` since (a lane slip after the last clearing write, and
       a read of 0x34 in the first cycle after cfg_rst_n that expects the
       loss kept), and ``tests/event_cases_fails.sh`` (cases of a model whose
       register file reset clears the counters, or whose write keeps them).
   * - M-R4
     - The model has no cycle timing, the top bench sees a drop only as a
       missing tile much later, the counter's own bench has no register
       write, and no top run reaches 0xFFFF.
     - minor
     - The cycle-exact cases go to a directed bench of the register file and
       core_control, and the top bench keeps its drops away from the commit.
     - ``drop_count_clear_tb`` (runs 026 and 027): an event of each field at
       C1 - 2, C1 - 1, C1 and C1 + 1, events of both at every edge around the clear, the clear of
       each field held at 0xFFFF, and all 16 strobe patterns.

Release 2.1 fold review
-----------------------

The review of release 2.1's records, before its change was folded into the
sources, found one open case in the restart after core_rst_n.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-R1
     - Restart after core_rst_n lasts two core_clk cycles with the kit's
       Verilog cell models and one with sign-off's, and the directed bench
       asks for at least one. Either a model is wrong for this netlist or
       the RTL races.
     - minor
     - A model is wrong: Verilator builds the kit's flop primitive with a
       blocking assignment, so both reset synchronizer flops and core
       control take the release at one edge. The RTL gives exactly one
       cycle, after the third core_clk edge that samples core_rst_n high,
       as the specification's Resets section now states. Local Verilator
       runs take the project's own cell models (``tb/models/asap7_cells.sv``),
       whose flops change like RTL registers.
     - ``drop_count_clear_tb`` (an extra bench of ``mctnr``, run 030) asks
       for the restart after exactly that edge; ``tests/drop_count_clear_fails.sh``
       (CI) sees it fail on RTL whose core does not restart; runs of the
       bench with sign-off's models in Verilator and the four-state
       simulator and with the kit's models in the four-state simulator give
       the same edge, and RTL whose core control registers its reset once
       more fails with each.
