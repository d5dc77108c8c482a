Runs 021 and 022: release 1.1's full frames and the fresh-clone sign-off
=========================================================================

Run 021
-------

``make eco-fullframe`` (commit ebc7806) sends two full 8K frames at the
capacity rates through the patched bench, compiled from release 1.1's RTL,
and compares every output tile with the patched model's case. It repeats
run 010's frames (REF_BASE 0x0010_0000, 540 block rows a frame) on the
changed RTL, which adds the loss counters and the FRAME_ROWS check beside
the datapath.

::

  17697.7 us: 259200 tiles compared with the model, 0 mismatches, 0 unwritten reads, 0 beats held for the frame writer
  17699.2 us: worst block row: frame 0 block row 0, 64.000 core_clk cycles a tile
  FIGURE fullframe_tile_cycles 64.000
  17699.2 us: 259200 output tiles, 0 missing, 112164 AXI bursts, 2776058 beats, at most 4 outstanding
  BENCH PASS

The run took 591 s of simulation on one thread. Every one of the 1,080
block rows gives 64.000 cycles a tile, as in run 010.

Bench against the model
-----------------------

Commits 3ed89cd and a254f99 make the change's bench take its DROP_COUNT and
FRAME_ROWS expectations from event cases that the patched model writes
(``eco/cases``, made by ``make eco-cases`` and compared again by ``make
eco-cases-check`` in CI). The bench check of the change's configuration on
the merged sources (``signoff run signoff/mctnr_eco.toml --only
bench,mutants``, commit c4d1caf) passed 21 of 21 bench items, and the
mutants check passed with the same three survivors as release 1.0 (98, 102
and 104 of the default draw, none in the change's logic).

Run 022
-------

A fresh clone of commit c4d1caf with an empty build folder ran ``make
signoff`` in 10,816 s (3 hours 0 minutes) on a shared machine: the flow
from synthesis to ``build/final``, release 1.0's whole sign-off with
``--record`` and its own checks, then the change (``make eco``), its whole
sign-off with ``--record`` and its own checks, the views and their checks
included.

::

  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 395 s
  PASS  bench        21 of 21 items passed, 1653 s
  PASS  mutants      2 of 2 items passed, 3016 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS mctnr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lane_table: every figure within 0.5 ps of build/lane_table/lane_table.csv
  clock_window: the window holds [-19.9, +25.1] ps
  sdc_compare: PASS, the largest difference is -3.7 ps (shift SS m_axi_araddr[21] setup), within 5.0 ps
  signoff: both releases signed off and every own check passed

Both records left ``runs/signoff.csv`` unchanged. The DEF of ``build/final``
equals run 015's byte for byte, and the change's DEF equals run 019's. The
change's GDS differs from run 019's only in the structures' write times
(924 bytes, all in their date fields). The frozen figures are run 019's
(529 added, 208 removed, none moved or resized, 1,397 nets rerouted), as
are setup (+78.8 ps at SS), hold (+6.7 ps at FF), the clock report
(core_clk 261.6 to 320.2 ps at SS), the cfg_clk window (-20.3 to +25.7 ps)
and the models' largest optimism against flat timing (+1.7 ps). The
mutants check of the change left the same three survivors.

Not run on this layout: ``--release`` again, since its DEF is run 019's and
its GDS differs only in write times.
