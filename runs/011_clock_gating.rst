Run 011: clock gates, the new outline and the first whole sign-off of them
=========================================================================

ASAP7 has no flip-flop with an enable, so every register that loads once a
tile held its value through an AO32 multiplexer in every cycle (finding
C-1). The RTL now clocks each group of 64 or more flip-flops that share one
load enable through a ``clock_gate`` wrapper on the kit's integrated clock
gate, with scan_en as its test enable: 54 gates over the input queue, the
blender's tile, history and entry registers, the deblocker's tile, header,
left columns and merge word, the grid detector's rows, the parameter shadow,
and the fetcher's refill buffer and vector queue (commits 8edf403, fec21fc
and 2314c66). The specification's clock gating section lists them and says
where the line was drawn. The output tile register on tx_clk stays free
running: it loads or shifts in every tx_clk cycle and has no hold
multiplexer.

The outline was derived again from the gated RTL's synthesis (53% starting
utilization at 1.4 to 1) and is now fixed in the flow settings: core 260.7 x
186.3 um, die 265.0 x 190.6 um.

Clock tree
----------

The tree builder grows a tree only on the nets that it is given, and it did
not balance the trees behind the gates against the plain registers. The
first layouts showed it:

.. list-table::
   :header-rows: 1

   * - Clock tree plan
     - core_clk insertion at SS (flow's estimate)
   * - gates on the tap's tree, gated nets not given to the tree builder
     - 3.7 to 4.1 ns, 9.6 ns of slew behind the gates (gates of 320 and
       1,280 registers left unbuffered)
   * - gated nets given to the tree builder
     - 74 to 420 ps, gated registers about 100 ps after the plain ones
   * - gates on a branch of their own at the tap
     - 126 to 584 ps (the tree builder took the branch up at its leaves)
   * - a copy of each gate for every cluster of 24 registers
     - 259 to 313 ps, skew 54 ps

In the last plan, which the flow keeps, each gate is copied once for every
cluster of its registers, and the copies hang on the tap's tree as its
leaves. Gated and plain registers are then clocked alike, and the gate's
own delay of about 35 ps is the only difference.

First whole sign-off
--------------------

The whole ``signoff run`` on the layout of commit 0e5fed6 took 39 minutes
and ended SIGNOFF FAIL with 26 checks passed and two failed:

::

  FAIL  clocks       26 of 28 items passed, 1444 s
          fail slew/func/TT: 65.803 ps (at most 60), u_blend.store[345]$_DFF_P_/CLK; 155 of 22114 pins over
  ERROR rtl          0 of 1 items passed, 164 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

- The gate copies were ICGx3 cells driving up to 24 registers each, and
  clusters were bounded by count alone, so some spread over 30 um. The copies
  are now ICGx5 cells and every cluster also stays within 20 um (1,039
  copies). The flow's extraction then gave 62 ps at SS for the worst clock
  pin, where the failing layout had read 95 ps at SS for the 65.8 ps that
  sign-off measured at TT.
- The refill buffer's and vector queue's gated entries were written as
  unpacked arrays, which the RTL reader took for memories with eight write
  clocks. Commit 2314c66 keeps them in packed arrays, with the same function;
  the ``rtl`` check of that RTL then passed on its own.

Before and after
----------------

Synthesis figures are from ``make synth``. Layout and power figures are
sign-off's own: run 006 (RTL 6c4b57e, before the gates) and this run.
Insertion and skew at SS are from run 008 (before) and the flow's extraction
of this layout's successor (after, see run 012 for sign-off's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the gates
     - With the gates
   * - cells at synthesis
     - 85,092
     - 67,584
   * - flip-flops
     - 22,114
     - 22,114
   * - AO32 cells at synthesis (hold multiplexers)
     - 15,050
     - 6,111
   * - integrated clock gates
     - 0
     - 54 in the RTL, 485 copies in this layout
   * - standard-cell area at synthesis
     - 12,740 um2
     - 11,135 um2
   * - placed cells, cell area (sign-off)
     - 95,797, 15,162 um2 (run 006)
     - 84,460, 14,258 um2
   * - die
     - 273.1 x 196.3 um (53,600 um2)
     - 265.0 x 190.6 um (50,520 um2)
   * - power on the workload (sign-off, estimate)
     - 96.7 mW (run 006)
     - 80.5 mW
   * - core_clk insertion at SS, skew
     - 295.0 ps at most, 31.6 ps (run 008)
     - 259 to 313 ps, 54 ps (flow)
   * - worst setup and hold slack (sign-off)
     - +81.4 ps, +2.3 ps (run 006)
     - +80.6 ps, +6.7 ps

The power estimate rests on the SRAMs' typical-only views. The gated
registers' clock pins now switch only in the cycles that load them.
