Runs 017 to 020: the release 1.1 change on the routed layout of release 1.0
===========================================================================

Release 1.1 adds DROP_COUNT and the FRAME_ROWS range check. The change was
made as an engineering change on run 015's routed database, which ``make
final`` rebuilds unchanged from the current flow. ``make eco`` applies the
patches of ``eco/`` to a copy of the sources, synthesizes the copy with the
frozen script, finds the changed registers by random simulation against the
layout (``scripts/eco_patch.py``) and runs ``flow/eco.tcl`` on the routed
database. The specification's section on the change derives its estimates.

Development of the script
-------------------------

The script was first tried on a draft of the RTL change. Sign-off's
equivalence check of that trial found FRAME_ROWS bit 1 wrong: the patch had
taken a signal of the register's old cone that matched the new function on
all 65,536 random patterns and differed only when a write was refused. The
script now takes no signal of a changed register's old cone. The first build
of the final change then failed equivalence at read data bit 13, which the
patch had wired to a carry of FRAME_COUNT that matched bit 13 on every
pattern. Register outputs are now taken by name, and a layout signal only
where it reads the same registers and ports as the new one. The frozen and
equivalence checks then passed (``--only frozen,equiv``).

::

  ECO: 523 cells added, 34 of them registers
  ECO: 208 cells and 208 nets removed
  ECO: leaf eco_clock_leaf_0 drives 17 registers from clknet_leaf_20__023221_, beside clkbuf_leaf_101__023221_
  ECO: leaf eco_clock_leaf_1 drives 17 registers from clknet_leaf_21__023221_, beside clkbuf_leaf_117__023221_
  ECO: 17 registers stitched ahead of u_control.final_row\[1\]$_DFF_P_ after u_control.row_ended$_SDFF_PP0_
  ECO: 17 registers stitched ahead of u_blend.store\[785\]$_DFF_P_ after hold12815
  ECO: 1134 nets to route again after the edits
  ECO: eco_clock_leaf_0 registers at 276.2 ps, 276.2 ps before 0 delay buffers, core_clk mean 278.2 ps at slow
  ECO: eco_clock_leaf_1 registers at 287.1 ps, 287.1 ps before 0 delay buffers, core_clk mean 278.2 ps at slow

Run 017
-------

The first whole sign-off of the change (commit 3ba15b2) failed parasitics
at every corner and could not run power and IR drop:

::

  fail SS: 70 of 89098 loaded nets have no or partial parasitics (unrouted or open?): _021550_, eco_clock_0, eco_clock_1, eco_net_100, eco_net_142 and 65 more
  error run: the parasitics do not fit the layout (net u_control.u_drop_counter.count\[3\]$_SDFFE_PP0P_ not found)

LVS passed, so the wires were whole. The database holds the start
registers' names with their brackets escaped, as the netlist reader wrote
them, and the script had created the new registers with plain brackets, so
the timing and power sessions did not find their pins in the extracted
parasitics. Commits 3adc01c and 8dd8724 name the new registers in the escaped form. The
run was stopped after its DRC check, once every other check that had ended
had passed (bench, coverage, equivalence, frozen, slack, LVS, DRC among
them).

Run 018
-------

The layout of commit 8dd8724, built by ``make eco`` on run 015's database,
passed the whole sign-off with ``--record`` (``make eco-signoff-run``):

::

  PASS  frozen       7 of 7 items passed, 374 s
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  mutants      2 of 2 items passed, 3006 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS mctnr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures lie within the goals that the specification derives:
528 cells added (goal 580), 208 removed (208), none moved or resized (0),
1,395 nets rerouted (1,900). The mutants that survive are release 1.0's
three (98, 102 and 104), so the new logic left none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 (release 1.0)
     - Run 018 (release 1.1)
   * - setup slack, func, SS / TT / FF
     - +78.8 / +96.4 / +105.3 ps
     - +78.8 / +96.4 / +105.3 ps
   * - hold slack, func, FF / SS
     - +6.7 / +20.2 ps
     - +6.7 / +20.2 ps
   * - cells after synthesis
     - 68,073
     - 69,995
   * - placed cells
     - 86,380
     - 86,700
   * - standard cell area
     - 14,438.3 um2
     - 14,473.8 um2
   * - wire length
     - 635,508 um
     - 645,013 um
   * - power on the workload (estimate)
     - 81.8 mW
     - 81.8 mW
   * - static IR drop (estimate)
     - 0.77%
     - 0.77%
   * - core_clk and cfg_clk mean arrival, SS
     - 279.6 / 291.6 ps
     - 279.7 / 292.3 ps


The project's own checks then ran on run 018's parasitics (``make
eco-signoff-scripts``). The clock report, the lane table (every figure within
0.5 ps of run 015's), the cell mix, the four-state bench, the scan shift
simulation at SS and FF and the floorplan check passed. The views check of
cfg_clk's window failed:

::

  clock_window: cfg_clk may arrive from 17.5 ps before to 25.7 ps after core_clk at the pins, window [-17.5, +25.7] ps
  clock_window: FAIL, the window is narrower than [-19.9, +25.1] ps

The binding path is release 1.0's own, from CTRL enable
(``u_registers.control[0]``) to ``u_control.row_begin`` at FF, whose hold
slack fell from 19.9 to 17.5 ps. The capture clock came 1.0 ps later,
because the first new leaf buffer hangs on the same branch
(``clknet_leaf_20__023221_``, 18 to 19 loads), and the data came 1.4 ps
earlier, because the inverter after CTRL enable lost two loads of the old
read logic and its output slew fell from 31.7 to 26.1 ps. Neither path is
new, which is the case that finding E-R6 warned of. A release run started
on the same layout was stopped.

Commits fd830b1 and 842cf44 make the change script note the worst hold
slack each way between cfg_clk and core_clk at the start and, on the
extracted wires, put a delay buffer ahead of any endpoint that falls below
it. One buffer went in:

::

  ECO: worst hold slack cfg_to_core 21.5 ps at the start
  ECO: worst hold slack core_to_cfg 23.3 ps at the start
  ECO: delay buffer ahead of u_control.row_begin$_SDFF_PP0_/D, cfg_to_core hold slack 19.0 ps against 21.5 ps at the start
  ECO: worst hold slack cfg_to_core 21.7 ps, 21.5 ps at the start
  ECO: worst hold slack core_to_cfg 23.9 ps, 23.3 ps at the start

On sign-off's parasitics of the new layout (``--only parasitics,frozen,slack``)
the window is -20.3 to +25.7 ps, which holds release 1.0's.

Run 019
-------

The layout of commit 842cf44, built by ``make eco`` (one delay buffer more
than run 018), passed the release run, which compares its figures with run
018's record:

::

  signoff run signoff/mctnr_eco.toml --release --out build/signoff/mctnr-eco
  PASS  frozen       7 of 7 items passed, 392 s
  PASS  mutants      2 of 2 items passed, 3164 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mctnr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen figures: 529 cells added, 208 removed, none moved or resized, 1,397
nets rerouted. Timing, power and IR drop equal run 018's (setup +78.8 ps at
SS, hold +6.7 ps at FF, 81.8 mW, 0.77%), and the survivors are again
release 1.0's three mutants. Every own check passed on run 019's parasitics
(``make eco-signoff-scripts``): the clock report in func and shift mode
(core_clk 261.6 to 320.2 ps at SS), the lane table within 0.5 ps of run
015's, the cell mix (SLVT 2.2%), the four-state bench, the scan shift
simulation through the 16 chains (107 to 2,010 flops) at SS and FF, the port
budgets, the floorplan check, and the views checks on ``make eco-views``
(models at most +1.7 ps more optimistic than flat timing, cfg_clk window
-20.3 to +25.7 ps, standalone SDC within 3.7 ps).

Run 020
-------

The whole sign-off with ``--record`` then ran again on run 019's layout
(``make eco-signoff-run``), so that ``runs/signoff.csv`` holds the figures of
the released layout: SIGNOFF PASS, 29 checks, the same survivors.

Not run: ``make signoff`` in a fresh clone with an empty build folder, which
builds and signs off both releases in one go. Runs 018 to 020 were built by
make from committed files on run 015's database in a work tree whose release
1.0 build make found up to date.
