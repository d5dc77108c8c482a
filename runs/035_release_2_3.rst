Runs 034 to 036: release 2.3
============================

Release 2.2 kept 16 header entries in the input queue, and a run of dropped
tiles joined the tail entry only within one block row. A read stall over
about twelve block rows filled the ring, and the next tile was lost with
the rest of its frame. In the fault case (FRAME_ROWS 90, the read port held
from tile (0, 2) to tile (0, 16) of frame 1), block rows 16 to 89 were all
lost although the port answered again, FRAME_COUNT read 1 where 2 was due,
DROP_COUNT read 21,111, and frame 1 raised no frame done and took no shadow
copy.

Cause and fix
-------------

An entry now holds the first tile's header, a run count and, once the run
has crossed a frame boundary, the last block row of the frame that ended
there. A dropped tile joins the tail run when it is the run's next position
in raster order, at a row start, or at a frame start after the same last
row. The head steps through the run from the entry alone, so every dropped
header comes out in its place. The assembler asks for room with the tile
it decides, so a tile that joins the tail needs no free entry, and core
control's count of queued frame starts grows to the run width.

The first form (commit 0abcb92) had 40-bit counts and stepped the head
entry in place. Run 034 signed it off, but its starting utilization was
54.4% of the frozen core, over the floorplan check's 54.0%. Commit 9ebb570
keeps 24-bit counts (a run of 2^24 tiles an entry, eight entries always
free, so a stall of over 8.5 seconds at one tile every 64 ns) and the head's
count and position in registers of its own, which no pop rewrites.

.. list-table:: Synthesis of the ring's forms
   :header-rows: 1

   * - RTL
     - Area (um2)
     - Registers
   * - release 2.2
     - 24,014.2
     - 22,166
   * - 40-bit runs, head stepped in place (0abcb92, run 034)
     - 24,492.9
     - 22,968
   * - 40-bit runs, head in own registers
     - 24,454.5
     - 23,028
   * - 24-bit runs, head in own registers (9ebb570, run 035)
     - 24,274.6
     - 22,724

Tests
-----

Each new or changed test fails on release 2.2's RTL (0423673) and passes on
the mended RTL. ``tb/README.rst`` describes them.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.2 (0423673)
     - Mended RTL
   * - ``long_stall``
     - frame done clear and FRAME_COUNT 1 100 us after frame 1, rows 64 to
       89 of frame 1 missing, FRAME_COUNT 2 after frame 2, no vector read at
       the new VEC_BASE
     - pass, first whole row after the stall 61, FRAME_COUNT 2 and 3
   * - ``stall_frames``
     - FRAME_COUNT 27 where 29 frames were sent
     - pass, first whole frame 31, FRAME_COUNT exact
   * - ``read_stall``
     - FRAME_COUNT 48 after the backlog where 54 were sent
     - pass, FRAME_COUNT exact, empty tile 64 cycles
   * - ``tile_queue_tb`` (unit bench)
     - no such ports; a copy with runs kept in one block row fails its
       assertion that the ring never overflows
     - pass, every popped header equal to the pushed one

The stall figures above were measured on 0abcb92 in Verilator and again on
the current RTL in ``make signoff`` (run 035). ``tests/tile_queue_fails.sh``
rejects five faulty rings.

Run 034
-------

A fresh clone of commit cdae30d (0abcb92's RTL with the ring's bench) ran
``make final`` (4 minutes) and ``make signoff-run``::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=75554 ... wire_length_um=5.9925e+05 power_mw=82.203
           setup_slack_ns=0.068413 hold_slack_ns=0.00416 ...

The own checks, run at commit 5aff856 on the same layout, failed two::

  FAIL outline: starting utilization 54.4% of the frozen core, target 53%
  power report: FAIL: instance lane_side_inverter_tx_flag_3 (cell INVx2_ASAP7_75t_L) falls into no class

The first led to the smaller ring of 9ebb570. The second was the power
report's: the flow drives a lane flop's side loads from an inverter where
the polarity asks, which no earlier layout needed, and the report's class
of port buffers now takes it (04905c4). Every other own check passed.

Run 035
-------

A fresh clone of commit 430e284 with an empty build folder ran ``make
final`` at eight threads and ``make signoff VIEWS_RUN=035``::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=74280 ... wire_length_um=6.0644e+05 power_mw=82.427
           setup_slack_ns=0.079445 hold_slack_ns=0.006005 timed_endpoints=95119 ...

Its figures are recorded in ``runs/signoff.csv``. Every own check passed on
its parasitics, the floorplan check with a starting utilization of 53.9%.
Mutant 10 of its draw (``tail_frame_ok`` stuck at 0, so no run crosses a
frame boundary) survived, with 28 of 30 caught (93.3%): the ring bench's
stalls never needed more than sixteen entries. Commit 558834d adds twenty
one-row frames against a held core to that bench, which such a ring cannot
take, and its failing-input test rejects the fault; the release draw of run
036 does not use that bench (see Run 036).

Run 036
-------

A fresh clone of commit 1c9699e (run 035's record) with an empty build
folder ran ``make final``, whose DEF and netlist equal run 035's::

  final/mctnr.def  sha256 d65d7a6e1b14e2ae...  equal to run 035
  synth/mctnr.v    sha256 321d9f17c77ef274...  equal to run 035

``signoff run signoff/mctnr.toml --release`` then gave::

  SIGNOFF PASS mctnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within run 035's record. Its draw had the same survivors
as run 035's (10, 18, 98, 103 and 106). At a release only the design's own
bench counts, and none of its twelve runs holds the read port over enough
frames to fill a ring without runs across frame boundaries. A copy of
mutant 10 fails ``read_stall`` (FRAME_COUNT 52 where 57 frames were sent)
and the ring bench's failing-input test, both outside the draw.

Full frames and CI
------------------

``make fullframe`` on the current RTL passed: all 259,200 tiles of two 8K
frames equal to the model, 64.000 core_clk cycles a tile in every row (230 s
in the simulator).

``.ci/run`` in a fresh clone of a779c97 failed one step: the floorplan
check's failing-input test. Its unbalanced-chain case moved a flop from a
chain of 1,414 flops into the one chain of 1,413, which leaves every chain
within one flop of the others, so the check passed it. The case now moves
the flop into a chain at least as long as its own (ac059cf). In a fresh
clone of ac059cf with an empty HOME, ``.ci/run`` passed in 19 minutes 47
seconds beside run 036.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031 (release 2.2)
     - Run 035 (release 2.3)
   * - setup slack, func, SS / TT / FF (ps)
     - +81.3 / +97.9 / +106.4
     - +79.4 / +97.0 / +105.9
   * - hold slack, SS / TT / FF (ps)
     - +19.9 / +11.5 / +5.2
     - +19.7 / +12.6 / +6.0
   * - core_clk insertion at SS (ps)
     - 279.7 to 316.7
     - 278.4 to 316.9
   * - core_clk skew at SS, with SRAMs / registers alone (ps)
     - 37.0 / 33.3
     - 38.5 / 32.0
   * - SRAM clock lead at SS (ps)
     - 7.5 to 12.9
     - 9.5 to 14.2
   * - scan_clk skew in shift, SS / FF (ps)
     - 57.1 / 43.3
     - 31.9 / 33.9
   * - cfg_clk window (ps)
     - -24.2 to +32.0
     - -22.5 to +32.2
   * - starting utilization
     - 53.3%
     - 53.9%
   * - cells at synthesis / after layout
     - 72,200 / 88,208
     - 74,280 / 91,888
   * - scan flops, chain length
     - 22,065, 1,379 to 1,380
     - 22,623, 1,413 to 1,414
   * - wire length (um)
     - 581,659
     - 606,436
   * - power on the workload (mW)
     - 80.991
     - 82.427
   * - static IR drop
     - 0.83%
     - 0.79%

Not checked or weak
-------------------

- No test fills the ring by cut frames or changes of frame height during a
  backlog, the one way left to cut a frame by a full ring.
- The stall tests see the dropped tiles only through DROP_COUNT equalling
  the tiles that did not come out, and ``long_stall`` compares positions
  and kept samples, not the model.
- The starting utilization stands 0.1 point inside the floorplan check.
- The header ring keeps the plain clock with enable multiplexers, as the
  block specification's list of ungated registers says; its flops grew from
  480 to about 1,000.
