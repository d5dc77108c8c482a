Run 015: release layout with scan_clk balanced on extracted wires
==================================================================

Run 013 left one target open: scan_clk spread 81.4 ps over its registers in
shift mode at SS, against 80 ps a domain. The tree step padded the scan
inputs of the rx lane clock muxes on the placement's estimate, which reads
the long scan_clk wires to the west edge about 60 ps slower than the
extraction, so the rx lane registers took scan_clk from 254.5 ps against a
mean of 312.2 ps. The same review found the divider's reset synchronizer on
the early branch of core_clk at 77.7 ps, although only the toggle register
belongs there.

Fixes
-----

- Commit 19d690f: the routing step reads the constraints again on its
  extracted wires and, ahead of its repair round, adds delay buffers in front
  of each clock mux's scan input until the mean scan_clk arrival of its
  registers is within half a buffer of the mean of all registers. The
  functional clocks do not pass these buffers. The same commit gives the
  divider's reset synchronizer a branch of its own at the core_clk pin, which
  the tree step delays to the core tree's mean arrival. The synchronizer must
  stay ahead of the core clock mux, because the RTL clocks it from the pin.
- Commit a61b51c: a trial build of the first fix failed sign-off's port
  buffer check, because the repair after the tree moved three loads of
  core_rst_n's port buffer onto the pin's own net. The clock repair now keeps
  every input pin net as placement left it (372 nets).

The flow's log of the routing step shows the balance:

::

  Scan clock balance: u_tx_divider.u_tx_clock_mux.u_cell from 300.6 to 317.8 ps after 1 delay buffers, mean of all registers 308.9 ps
  Scan clock balance: u_rx_clock_mux_0.u_cell from 247.2 to 316.5 ps after 4 delay buffers, mean of all registers 308.9 ps
  Scan clock balance: u_rx_clock_mux_1.u_cell from 264.1 to 316.4 ps after 3 delay buffers, mean of all registers 308.9 ps
  Scan clock balance: u_rx_clock_mux_2.u_cell from 257.1 to 309.3 ps after 3 delay buffers, mean of all registers 308.9 ps
  Scan clock balance: u_rx_clock_mux_3.u_cell from 243.8 to 313.0 ps after 4 delay buffers, mean of all registers 308.9 ps

On run 013's routed database, the flow's extraction read the rx lane
registers within 4 ps of sign-off's extraction (260.3 against 264.7 ps for
lane 0), so the balance is judged on wires that sign-off sees alike.

Run
---

A fresh clone of a61b51c with an empty build folder ran ``make signoff``:
the flow from synthesis to ``build/final``, the whole ``signoff run`` with
``--record`` (67 minutes on a shared machine), then the project's own
checks on sign-off's parasitics. Later commits changed the clock report, the
timing checks' test, documents and records, and no input of the layout.

::

  PASS  slack        42 of 42 items passed, 1484 s
  PASS  electrical   13 of 13 items passed, 1479 s
  PASS  clocks       28 of 28 items passed, 3217 s
  PASS  drc          3 of 3 items passed, 3776 s
  PASS  gatesim      22 of 22 items passed, 3776 s
  PASS  mutants      2 of 2 items passed, 4006 s
  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 015
   * - scan_clk in shift mode, sign-off's sink table (midway arrivals, registers), SS
     - 254.5 to 335.9 ps, 81.4 ps
     - 299.9 to 334.3 ps, 34.4 ps
   * - the same at FF
     - 50.0 ps
     - 179.5 to 207.2 ps, 27.7 ps
   * - scan_clk in shift mode, clock report (late arrivals, registers and macros), SS / FF
     - 272.6 to 360.6 ps, 88.0 ps (FAIL) / 55.6 ps
     - 295.0 to 358.9 ps, 63.9 ps / 35.1 ps
   * - divider's reset synchronizer, core_clk arrival at SS (sign-off)
     - 77.7 ps
     - 284.4 ps
   * - core_clk in the clock report, SS / FF
     - 243.4 / 157.8 ps (FAIL) with the synchronizer counted
     - 261.5 to 320.1 ps, 58.6 ps / 36.2 ps
   * - core_clk_early (the toggle register alone), SS
     - 77.7 ps
     - 80.2 ps
   * - recovery / removal at the toggle register's reset, SS
     - +742.9 / +160.9 ps
     - +599.5 / +276.4 ps
   * - the same at FF
     - +854.3 / +75.6 ps
     - +773.2 / +141.2 ps
   * - worst setup (func, SS / TT / FF), worst hold (FF)
     - +78.6 / +96.2 / +105.2, +6.8 ps
     - +78.8 / +96.4 / +105.3, +6.7 ps
   * - shift mode, worst setup (SS), worst hold (FF)
     - +5573.5, +6.8 ps
     - +5582.6, +6.7 ps
   * - placed cells, cell area
     - 85,114, 14,376 um2
     - 86,380, 14,438 um2
   * - power on the workload, of it clock (estimate); static IR drop
     - 81.6, 9.3 mW; 0.81%
     - 81.8, 9.4 mW; 0.77%

The figures for run 013 in the clock report rows come from this commit's
clock report run on run 013's layout and parasitics, which is the bad input
on which both new limits were seen failing:

::

  clock_report: SS func core_clk: skew 243.4 ps between u_divider_reset_sync.synchronized_n$_DFF_PN0_/CLK and u_deblock.left_luma[151]$_DFF_P_/CLK is over 80 ps
  clock_report: SS shift scan_clk: skew 88.0 ps between u_rx_lane_0.u_fifo.storage[0][4]$_DFFE_PP_/CLK and u_registers.reference_base[29]$_SDFFE_PP0P_/CLK is over 80 ps
  CLOCK REPORT FAIL: 3 of the limits missed

The clock report takes late arrivals, as its func rows always have, and
counts the macros in scan_clk, because they take scan_clk through the core
clock mux. Sign-off's sink table takes the midpoint of early and late
arrivals at the registers alone, hence the two figures for one layout.

Three SRAMs (``u_deblock.u_line_bank_4``, ``u_search.u_window.u_bank_0`` and
``u_search.u_match.u_vector_ram``) took no delay buffer at their clock
pins in the tree step this time, because the placement's estimate put them
within half a buffer of their target. They now lead the registers, so the
earliest core_clk and scan_clk sink at SS is ``u_deblock.u_line_bank_4``
(261.5 ps late arrival in func mode, 295.0 ps in shift mode). The
registers alone span 29.2 ps in core_clk and 34.6 ps in scan_clk at SS. An
SRAM asks 50 ps of hold at its inputs, so an early clock there costs no hold
margin, and both spreads stay within 80 ps.

Release run
-----------

With the record committed and the pending list empty, ``signoff run
signoff/mctnr.toml --release`` on the same layout, from commit de1b52d, gave
(run 016, 77 minutes on a shared machine):

::

  PASS  mutants      2 of 2 items passed, 4611 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mctnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

On the parasitics of this run, as ``make signoff`` runs them:

::

  CLOCK REPORT PASS
  LANE TABLE PASS
  CELL MIX PASS: SLVT share 2.2% (limit 35%), utilization 56.8%
  FOURSTATE PASS
  SCAN CHAINS PASS: 16 chains of 107 to 1993 flops, 22016 scan flops

Lanes: clock spread at most 1.0 ps (SS) and 1.1 ps (FF), bit spread at most
3.8 ps (tx_3, SS), clock to data +44.8 to +54.2 ps at SS and +25.0 to +30.7
ps at FF.

Not checked here
----------------

The mutant draw is the one of run 013 (survivors 98, 102 and 104, explained
in ``tb/README.rst``). Power and IR drop rest on the SRAMs' typical-only
views and are estimates. The SRAM pads of the tree step are still judged on
the placement's estimate.
