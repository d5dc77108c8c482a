Runs 037 and 038: release 2.4
=============================

Release 2.3 let a run of dropped tiles in the header ring cross a frame
boundary only after the same last block row as its first boundary, so a
frame of another height started a new entry. In the fault case (frames of
two and one block rows in turn against a held read port, FRAME_ROWS written
for each frame as FRAME_COUNT rises) every second frame took an entry, the
sixteen entries were full at frame 27's frame start tile, and frames 27 to
29 were lost: FRAME_COUNT read 27 where 30 was due, and no tile of frame 29
came out although its block rows went on arriving for 3.4 ms after the port
answered.

Cause and fix
-------------

The entry kept the wrap row so that the head could find each boundary from
the entry alone. Only the core needs to know where a boundary lies, and the
input contract gives each frame the height that the core takes at the
boundary before it. An entry now keeps the first tile's header and the run
count only, and a dropped tile joins the tail run at a row start or at a
frame start after any last column. When the head leaves column 239, core
control has already begun the next block row (the row end comes at slot
cycle 49 and the pop at 53), so the head steps to the frame start when that
row is row 0 and to the next row otherwise. The assembler's waiting state
closes the tail run, so a frame start after a cut starts an entry of its
own. Core control's count of queued frame starts never falls below 0 and
clears whenever the assembler waits with nothing queued, because a frame of
another height in a backlog, which breaks the contract, could otherwise
leave the count wrong and keep the core from stopping. An assertion in the
assembler checks that the core has begun the next row when the head leaves
column 239.

.. list-table:: Synthesis of the ring's forms
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
   * - release 2.3 (9ebb570, run 035)
     - 74,280
     - 24,274.6
   * - release 2.4 (103e1a7, run 037)
     - 72,853
     - 24,170.9

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.3 (71d8ca5)
     - Release 2.4
   * - ``height_stall``
     - FRAME_COUNT 27 100 us after frame 29, where 30 was due; no tile of
       block rows 149 to 169 of frame 29 out (Verilator, 46.7 s)
     - FRAME_COUNT 30; every block row of frame 29 whole from row 138
       (bound 149); DROP_COUNT drops 42,967 (Verilator, 65.2 s on 6ebabda,
       28.9 s in CI on 5c473a3)
   * - ``tile_queue_tb`` (unit bench)
     - no such ports; a copy without the two new connections fails the
       changing-height part ("no room for (0, 0) of a frame of 2 rows")
     - pass, every popped header equal to the pushed one, over 36 frames of
       changing height against a held core
   * - ``stop_queued`` (added after run 038)
     - pass in Poppy (the test of 5c473a3 on 71d8ca5's RTL)
     - pass in Poppy and Verilator (1.8 s in CI on 5c473a3); a copy of the
       RTL with core control's count rise stuck at 0 (mutant 109) fails it
       in Poppy with 13 errors, the first that frame 4 after the new enable
       never comes out

``tests/tile_queue_fails.sh`` rejects six faulty rings, among them the head
ignoring the core's row and the tail ignoring a cut.

Run 037
-------

A fresh clone of commit af3a260 with an empty build folder ran ``make
final`` at eight threads and ``make signoff VIEWS_RUN=037``::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=72853 ... wire_length_um=6.1236e+05 power_mw=81.862
           setup_slack_ns=0.078595 hold_slack_ns=0.004932 timed_endpoints=94271 ...

Its figures are recorded in ``runs/signoff.csv``. The own checks passed 15 of 18, from ``clock-report`` to
``views-checks``, before the session that ran them stopped and the build
folder was lost; ``power-report-fails``, ``zero-delay`` and ``frame-ends``
did not finish. All 18 ran again on run 038's layout, byte for byte this
one, and on its parasitics (section Run 038). The draw
caught 28 of 30 mutants (93.3%) and 16 of 20 in control logic (80%). Two
survivors are new to this RTL: mutant 4 (``tail_frame_ok`` stuck at 0, the
old mutant 10) and mutant 109 (the rise of the count of queued frame starts
stuck at 0). The saturating count turns mutant 109 from a wrap, which the
draw's tests caught, into a core that stops at the boundary before a queued
frame. No test of the draw clears the enable while a frame start is queued.
The frame-end test ``stop_queued``, added after run 038, does, and fails on
a copy of the RTL with that condition stuck at 0. The draw does not run the
frame-end tests, so mutant 109 still survives sign-off's mutants check.

Run 038
-------

A fresh clone of commit 876ed70, which holds run 037's record, with an
empty build folder ran ``make final`` at eight threads (3 minutes); its DEF
and netlist equal run 037's byte for byte (SHA-256 4d658216... and
5ded99b2...). ``make signoff SIGNOFF_ARGS=--release VIEWS_RUN=038`` then
ran the release run and every own check::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... synth_cells=72853 ... wire_length_um=6.1236e+05 power_mw=81.862
           setup_slack_ns=0.078595 hold_slack_ns=0.004932 timed_endpoints=94271 ...
  SIGNOFF PASS mctnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS, 18 checks in 2531 s
  signoff: signed off and every own check passed

The sign-off part took 27 minutes. The draw's survivors were run 037's (4,
18, 98, 103, 105 and 109; 93.3% and 80%). The own checks measured the
figures of the README's table: core_clk at SS 272.2 to 305.1 ps, skew 32.9
ps (registers alone 25.8 ps), SRAM lead 11.5 to 15.1 ps, lane clock spread
at most 0.9 ps at SS and 1.0 ps at FF, bit spread at most 2.4 ps, tx clock
to data +44.4 to +52.3 ps at SS, SLVT 2.1%, 16 chains of 1,401 or 1,402
flops, 736 spares, starting utilization 53.7%, and the cfg_clk window -21.6
to +31.5 ps. The frame-end tests printed the recovery figures: first whole
block row 61 after the 14-row stall of ``long_stall``, first whole frame 31
in ``stall_frames``, and first whole block row 138 of frame 29 in
``height_stall``. ``make doc-tables VIEWS_RUN=038`` and ``make power-report
POWER_RUN='run 038, commit 876ed70'`` wrote the tables in ``doc/`` from this
run.

Commit 876ed70 has no ``stop_queued``, so the own checks' frame-end step ran
the seven frame-end tests before it.

Full frames and CI
------------------

``make fullframe`` on commit 103e1a7 passed: all 259,200 tiles of two 8K
frames equal to the model, 64.000 core_clk cycles a tile in every row (220 s
in the simulator).

``.ci/run`` in a fresh clone of commit 5c473a3, which holds
``stop_queued``, with an empty HOME and only the system PATH passed in 728
s on the 15-core machine, beside run 038's sign-off. Its frame-end step
(620 s, with its own build of the bench) ran all eight frame-end tests in
Verilator: ``stop_queued`` 1.8 s, ``height_stall`` 28.9 s, and the same
recovery figures as run 038.

In a fresh clone of commit 328509d, alone on the machine and otherwise the
same way, ``.ci/run`` passed in 876 s.

Against release 2.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 035 (release 2.3)
     - Run 037 (release 2.4)
   * - setup slack, func, SS / TT / FF (ps)
     - +79.4 / +97.0 / +105.9
     - +78.6 / +97.8 / +106.3
   * - hold slack, SS / TT / FF (ps)
     - +19.7 / +12.6 / +6.0
     - +19.8 / +12.7 / +4.9
   * - core_clk insertion at SS (ps)
     - 278.4 to 316.9
     - 272.2 to 305.1
   * - core_clk skew at SS, with SRAMs / registers alone (ps)
     - 38.5 / 32.0
     - 32.9 / 25.8
   * - SRAM clock lead at SS (ps)
     - 9.5 to 14.2
     - 11.5 to 15.1
   * - scan_clk skew in shift, SS / FF (ps)
     - 31.9 / 33.9
     - 56.5 / 35.7
   * - cfg_clk window (ps)
     - -22.5 to +32.2
     - -21.6 to +31.5
   * - starting utilization
     - 53.9%
     - 53.7%
   * - cells at synthesis / after layout
     - 74,280 / 91,888
     - 72,853 / 89,940
   * - scan flops, chain length
     - 22,623, 1,413 to 1,414
     - 22,425, 1,401 to 1,402
   * - wire length (um)
     - 606,436
     - 612,363
   * - power on the workload (mW)
     - 82.427
     - 81.862
   * - static IR drop
     - 0.79%
     - 0.77%

Not checked or weak
-------------------

- No test sends a frame of another height than the FRAME_ROWS value in
  use for it during a backlog, so the clear of core control's count on
  that path runs in no test.
- No top test fills the ring by frames cut during a backlog, the one way
  left to cut a frame by a full ring.
- ``height_stall`` compares positions and kept samples, not the model, and
  its memory model follows each frame's height from the bursts.
- Hold at FF fell to +4.9 ps, at an SRAM address pin whose views are
  typical only.
- Mutants 4 and 109 survive sign-off's draw, which does not run the
  frame-end tests that catch copies of them.
- Run 037's own checks stopped after 15 of 18; the 18 that stand are run
  038's, on the same layout.
