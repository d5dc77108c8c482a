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
