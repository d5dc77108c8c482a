Runs 031 and 032: release 2.2
=============================

Release 2.2 is a new layout of the sources with five corrections of the
RTL, found at the ports. Three had one cause: a frame that ended other than
at its boundary (a framing error, a stop with no frame in progress, a stop
with the next frame's tiles already queued) left the assembler, the queue,
the window controller and core control holding that frame's state. The
fourth was the header ring, whose full state lost a dropped tile's header.
The fifth was the tx serializer's crossing, whose result in a zero-delay
simulation depended on the simulator's order of events.

Cause and fix
-------------

- **Frame start after a cut frame.** The window controller's row state and
  core control's row sequence were reset only by a row start, which came at
  an enable, a row end or a boundary. After a framing error the cut row
  stayed open with its window, so the next frame's first tile was matched
  against the cut row's columns, or, cut in a later block row, processed as
  that row. Core control now begins block row 0 again once the cut frame's
  queued tiles are done, and a frame start tile that reaches the queue head
  while a row is under way closes that row first. Neither is a boundary.
- **Stop with no frame in progress.** Running cleared only at a boundary.
  Core control now counts the frame start tiles taken and not yet begun,
  and stops at once when the enable is clear and no frame is in progress.
- **Late stop.** The assembler took the next frame's tiles while the
  previous frame was still processed, and the stop left them in the queue.
  No frame start tile is taken now while the enable is clear, so the queue
  is empty whenever the core has stopped.
- **Full header ring.** A tile that found the ring full was taken without
  its header. It is now lost with the rest of its frame, each tile counted
  as a drop, and the frame is cut.
- **tx serializer.** Its tx_clk registers decided a load on the
  deblocker's valid bit, which can change at a core_clk edge that is also a
  tx_clk edge. They now decide on an offer register that changes only at
  core_clk edges without a tx_clk edge.

Commit 3d3d096 holds the RTL change. Every earlier bench test passed on it
(workload 128.0, capacity 64.000). The new tests of the bench, each seen to
fail on the former RTL (a8b8a76) and to pass on the mended one, are in
commits 7aa68a3 (the zero-delay netlist test) and b52410f (cut_frame,
stop_idle, stop_late, read_stall). ``tb/README.rst`` describes them.

.. list-table:: New tests on the former and the mended RTL
   :header-rows: 1

   * - Test
     - Former RTL (a8b8a76)
     - Mended RTL
   * - ``cut_frame``
     - case A's frame 2 tile (0, 0) differs from the model; case B trips
       the window controller's tile_in_open_row assertion, and without
       assertions a burst is read while history valid is clear
     - pass
   * - ``stop_idle``
     - STATUS running still set 100 us after the enable was cleared
     - pass, running clears 6 core_clk cycles after the write
   * - ``stop_late``
     - tiles of frame 2 come out after the next enable
     - pass
   * - ``read_stall``
     - the assembler's lost-header assertion fires; without assertions a
       tile of a cut frame comes out
     - pass, an empty tile takes 64 core_clk cycles
   * - zero-delay netlist, ``motion`` in four event orders
     - three of four orders fail (tiles lost, repeated or one tx_clk cycle
       late)
     - pass, no lane word differs from the RTL

Run 031
-------

A fresh clone of commit 77f9c6a (the RTL change and the documents, without
the four new bench tests) with an empty build folder ran ``make final`` at
eight threads (about 4 minutes) and ``make signoff``::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=72200 ... wire_length_um=5.8166e+05 power_mw=80.991 period_ns=1
           setup_slack_ns=0.081338 hold_slack_ns=0.005206 timed_endpoints=92751 ...

Its figures are recorded in ``runs/signoff.csv`` (commit 8248138). Every own
check passed on its parasitics, 17 checks in 3,501 s, the zero-delay netlist
test over eleven bench tests among them. The whole ``make signoff`` took
95 minutes.

Run 032
-------

A fresh clone of commit b52410f, with the four new bench tests in the
sign-off bench, and then of commit 8248138, which adds run 031's record, ran
``make final`` with an empty build folder. The DEF and the synthesized
netlist equal run 031's byte for byte::

  final/mctnr.def  sha256 53a4385d11648b6d...  equal to run 031
  synth/mctnr.v    sha256 7d2d847e0398c1d0...  equal to run 031

``signoff run signoff/mctnr.toml --release`` then failed two checks, with
every other check passing (the bench's 25 items among them)::

  FAIL  design       13 of 14 items passed
          fail bench/runs: 16 runs (at most 12)
  FAIL  record       16 of 17 items passed
          fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_empty_tile_cycles, bench_stop_cycles
  SIGNOFF FAIL mctnr (not signed off): 27 passed; failed: design, record

Sign-off runs the bench at most twelve times, and the four new tests made
sixteen runs and two new figures. The four tests now run from the same
testbench as a step of their own in ``make ci`` and ``make signoff``
(commit 3e3df57), and sign-off's bench keeps its twelve runs.

Run 033
-------

A fresh clone of commit 3e3df57 with an empty build folder ran ``make
final`` (DEF and netlist again equal to run 031's) and ``signoff run
signoff/mctnr.toml --release``, which gave::

  SIGNOFF PASS mctnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within run 031's record. Its mutants check had the same
four survivors as run 031's (18, 98, 103 and 106). ``.ci/run`` passed in a
fresh clone of the same commit with an empty HOME beside it, in 17 minutes
55 seconds.

Against the power baseline
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - setup slack, func, SS / TT / FF (ps)
     - +80.8 / +97.9 / +106.6
     - +81.3 / +97.9 / +106.4
   * - hold slack, SS / TT / FF (ps)
     - +19.9 / +10.8 / +5.7
     - +19.9 / +11.5 / +5.2
   * - core_clk insertion at SS (ps)
     - 283.9 to 320.3
     - 279.7 to 316.7
   * - core_clk skew at SS, with SRAMs / registers alone (ps)
     - 36.3 / 34.3
     - 37.0 / 33.3
   * - SRAM clock lead at SS (ps)
     - 7.6 to 12.0
     - 7.5 to 12.9
   * - scan_clk skew in shift, SS / FF (ps)
     - 41.5 / 40.8
     - 57.1 / 43.3
   * - cfg_clk window (ps)
     - -21.7 to +34.3
     - -24.2 to +32.0
   * - cells at synthesis / after layout
     - 70,033 / 86,557
     - 72,200 / 88,208
   * - synthesized area (um2)
     - 23,935.9
     - 24,014.2
   * - wire length (um)
     - 615,871
     - 581,659
   * - power on the workload (mW)
     - 81.472
     - 80.991
   * - static IR drop
     - 0.84%
     - 0.83%

Synthesis gave 2,167 more cells for 78 um2 (0.3%) more area. The netlist
of the new RTL maps differently: most of the added cells are INVx1 (1,928
more) and OAI21x1 (759 more). A synthesis of the former RTL with only the
new core control, assembler and window controller gave 72,163 cells, and
one with only the new serializer 69,312, so the serializer is not the cause.
The cell figures are estimates and the design was not changed for them.

Not checked or weak
-------------------

- The issue's case A gives history-valid, index and vector for frame 2's
  first tile (index 5, vector (2, 0)), which the bench's case matches, but
  its SAD and samples depend on a picture that the bench does not have. The
  bench compares that tile and every later one with the model's output for
  its own picture (SAD 2,031).
- ``read_stall`` bounds FRAME_COUNT and does not predict it, because which
  stalled frames are cut depends on the queue's internals. Frames whose
  reads returned unwritten data during the backlog are not compared with
  the model.
- ``make signoff`` gained its ``frame-ends`` own check (the four new bench
  tests) in commit 3e3df57, after run 031, so no whole ``make signoff`` has
  run it yet. The four tests passed in the CI run of 3e3df57 (867 s with
  their own build of the bench).
- The zero-delay test builds its event orders into copies of the netlist
  (tx_clk registers that take their inputs from before the edge). It varies
  only a tx_clk register reading a core_clk register, not the reverse
  direction, leaves out reset_core's scan step and the four new tests, and
  runs no kit-mapped or timed gate-level simulation.
