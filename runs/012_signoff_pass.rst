Run 012: first SIGNOFF PASS, on the gated block
===============================================

``make signoff-run`` made the whole sign-off of the layout of commit 0479bae
(the gated RTL with packed fetcher entries, the ICGx5 gate copies within
20 um, and the bench tests for the surviving mutants), with ``--record``.
It took 47 minutes on a shared machine and ended:

::

  PASS  clocks       28 of 28 items passed, 1466 s
  PASS  rtl          6 of 6 items passed, 631 s
  PASS  slack        42 of 42 items passed, 365 s
  PASS  mutants      2 of 2 items passed, 2601 s
          note: survivor 98 (control): rtl/matcher.sv:64: 'slot_cycle == CYCLE_TILE' stuck at 1, ...
          note: survivor 102 (control): rtl/deblocker.sv:328: ... as the condition of 'tag_valid <= '0;', ...
          note: survivor 104 (control): rtl/tile_serializer.sv:108: '!loaded_seen_again' stuck at 1, ...
  PASS  ir           2 of 2 items passed, 2801 s
  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both faults of run 011 are gone: the worst clock pin slew at TT is 36.5 ps
(limit 60), and the RTL reader finds no memory in the gated entries.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 011
     - Run 012
   * - worst setup slack, func, SS / TT / FF
     - +80.6 ps at SS
     - +80.8 / +97.7 / +106.5 ps
   * - worst hold slack, func and shift, FF
     - +6.7 ps
     - +7.0 ps
   * - clock pin slew at TT
     - 65.8 ps (155 pins over 60)
     - 36.5 ps
   * - placed cells, cell area
     - 84,460, 14,258 um2
     - 84,477, 14,349 um2
   * - power on the workload, of it SRAMs, of it clock (estimate)
     - 80.5 mW, 56.2 mW, 8.1 mW
     - 81.7 mW, 56.2 mW, 9.4 mW
   * - static IR drop (estimate)
     - 0.88% (6.1 mV)
     - 0.81% (5.6 mV)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage, mutants caught (all, control)
     - 99.9%, 99.6%, 96.7%, 75%
     - 99.9%, 99.6%, 100%, 85%

The power and IR figures rest on the SRAMs' typical-only views and are
estimates.

Clock spread
------------

Sign-off records ``clock_skew_ns`` = 218.7 ps and has no limit on it. From
its table of clock sink arrivals (``timing/MODE/CORNER/sta.tsv``) the figure
is the spread of core_clk over every sink, 72.3 to 291.0 ps at SS, and its
three earliest sinks are the divider's toggle flop and its reset
synchronizer, which hang on an early branch taken at the port so that tx_clk
leaves the divider in time to meet core_clk at the registers. The project's
clock report counts those three as ``core_clk_early`` and the rest as
core_clk.

In shift mode the same table gives scan_clk a spread of 94.0 ps at SS (243.7
to 337.7 ps) and 54.9 ps at FF. The four rx lane trees (122 sinks each) take
scan_clk through their multiplexers about 65 ps before the mean, and the
register file comes last. The flow pads scan_clk into the rx multiplexers
until its placement estimate puts them at the mean (319 to 331 ps at SS), but
the routed block's extraction reads 229 to 266 ps at the same flops: the
padding is judged on the placement's estimate of the long scan_clk wire to
the west edge. Shift-mode setup and hold pass with margin (+5.58 ns setup,
+12.5 ps hold of the scan ports at FF), but the spread is over the
specification's 80 ps for a domain at SS. It stands in ``signoff/pending``
until the padding is judged on the routed block.
