Run 013: sign-off of the frozen design, and the project's own checks
====================================================================

Commit 9ff07bf changed the order of the refill bursts within a group (the
second C-2 fix of run 010), so the layout was built again from synthesis
with the flow of run 012 and signed off again. This is the released layout:
``make final`` at commit 8680e0f, then the whole ``signoff run`` with
``--record`` (``runs/signoff.csv``), 47 minutes on a shared machine.

::

  PASS  slack        42 of 42 items passed, 1102 s
  PASS  clocks       28 of 28 items passed, 2534 s
  PASS  drc          3 of 3 items passed, 2332 s
  PASS  lvs          7 of 7 items passed, 332 s
  PASS  equiv        6 of 6 items passed, 543 s
  PASS  gatesim      22 of 22 items passed, 2446 s
  PASS  mutants      2 of 2 items passed, 2555 s
  PASS  ir           2 of 2 items passed, 2794 s
  SIGNOFF PASS mctnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 012
     - Run 013
   * - worst setup slack, func, SS / TT / FF
     - +80.8 / +97.7 / +106.5 ps
     - +78.6 / +96.2 / +105.2 ps
   * - worst hold slack, FF
     - +7.0 ps
     - +6.8 ps
   * - cells at synthesis, placed cells, cell area
     - 67,584, 84,477, 14,349 um2
     - 68,073, 85,114, 14,376 um2
   * - power on the workload, of it SRAMs, of it clock (estimate)
     - 81.7, 56.2, 9.4 mW
     - 81.6, 56.3, 9.3 mW
   * - static IR drop (estimate)
     - 0.81%
     - 0.81% (5.6 mV)
   * - clock pin slew at TT
     - 36.5 ps
     - 37.0 ps
   * - line and branch coverage, mutants caught (all, control)
     - 99.9%, 99.6%, 100%, 85%
     - 100%, 99.7%, 100%, 85%
   * - scan_clk spread in shift mode, SS / FF (sink table)
     - 94.0 / 54.9 ps
     - 81.4 / 50.0 ps

The three surviving mutants are the ones that ``tb/README.rst`` explains
(98, 102 and 104 of this draw).

Own checks
----------

The project's scripts ran on the parasitics of this sign-off run
(``build/signoff/mctnr/parasitics``), as ``make signoff`` runs them, and
``make doc-tables`` wrote the clock and lane tables into ``doc/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report (``doc/clock_report.rst``)
     - core_clk 280.8 to 321.1 ps at SS and 180.2 to 205.4 ps at FF (limit
       350), skew 40.2 and 25.1 ps; tx_clk at most 305.1 ps (limit 420),
       skew 12.2 ps; every domain within 80 ps. CLOCK REPORT PASS
   * - lane table (``doc/lane_table.rst``)
     - every lane at both corners: clock spread at most 1.1 ps (limit 15),
       bit spread at most 3.8 ps (40), output clock to data +45.0 to +54.6 ps
       at SS and +25.1 to +30.8 ps at FF (+-200). LANE TABLE PASS
   * - cell mix
     - SLVT share 2.4% (limit 35%). CELL MIX PASS
   * - four-state reset bench, and its run without reset
     - FOURSTATE PASS; the run without reset fails as it must (13 unknown
       control outputs)
   * - scan chain trace and shift simulation, SS and FF routed delays
     - 16 chains of 107 to 1,993 flops, 22,016 scan flops, 4,058 shifts, no
       flush or pattern error at either corner. SCAN SHIFT PASS
   * - worst slack of each interface (``scripts/port_slack.py``)
     - every interface positive; the README gives the figures

The scan shift check first failed on a passing simulation: the simulator now
prints its summary of timing checks (``0 violation(s)``) after the bench's
verdict, and the check read the last line. It now reads the bench's last own
line (commit 482867e).

The failing scan test (chains swapped within a tree must fail on their
patterns, and across trees in the trace) first ran on the placed netlist
without delays, where the gated registers sit one cell deeper than the plain
ones: the trace refused it for 932 hops that race without delays. It now
runs on the routed netlist with sign-off's SS delays (commit a09a305) and
passes: the trace rejects the chains swapped across the rx_3 and rx_2 trees
(no lockup latch), and the simulation fails with pattern errors on exactly
the swapped chains 4 and 5.

The hand-off views (``make views``) were built from this database and read
back in 105 s.

Release run
-----------

``signoff run signoff/mctnr.toml --release`` on the same layout, from the
checkout of commit 6b3d58c (the RTL, constraints, flow and bench of 8680e0f),
took 41 minutes and passed, its figures within the bars of the recorded
ones:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mctnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's release bars do not read the project's own rows of
``signoff/pending``. The shift-mode spread of scan_clk (81.4 ps at SS
against 80 ps) stays open there, so release 1.0 is not declared.
