Run 006: first whole sign-off
=============================

The whole ``signoff run`` on the routed layout of run 005 and its synthesized
netlist (RTL of commit 6c4b57e, configuration of commit 189455b), in both
modes at SS, TT and FF. It took 82 minutes on a shared machine::

  signoff run signoff/mctnr.toml -D layout=build/snap1 -D netlist=build/snap1

It ended ``SIGNOFF FAIL mctnr (not signed off): 26 passed; failed:
structure, crossings, record``. Every timing, layout, deck and function
check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +81.4 / +97.7 / +106.2 ps
   * - hold slack, func, SS / TT / FF
     - +21.0 / +12.5 / +2.3 ps
   * - hold slack, shift, FF
     - +2.3 ps
   * - clock slew at TT, worst
     - 26.7 ps (limit 60)
   * - port skew against the mean clock arrival, worst
     - 64.9 ps (scan_clk in shift mode)
   * - router violations, DRC violations
     - 0, 0 (75,384 markers in the 15 rules that stock blocks break)
   * - power on the workload, of it macros
     - 96.7 mW, 56.2 mW
   * - static IR drop
     - 0.97% (6.8 mV)
   * - lines, branches covered
     - 99.9%, 99.6%
   * - mutants caught, all / control
     - 96.7% / 85.0%
   * - cells placed, cell area, utilization
     - 95,797, 15,162 um2, 55.2%

The three failures and what followed:

- ``structure``: eight constant outputs (the five low address bits, which
  the 32-byte beats fix, and ARLEN bits 7:5, since no burst exceeds 32
  beats) and sixteen unread inputs (RDATA bits 255:240, which the memory
  format leaves zero). They are now listed under ``[[allow]]`` with those
  reasons.
- ``crossings``: 1,135 crossings had no entry. cfg_clk and core_clk are now
  declared related, and the lane FIFO pointers, the FIFO words and the two
  resets have entries with reasons. A run of these two checks alone on the
  same layout then passed (7 and 5 items)::

    PASS  structure    7 of 7 items passed, 91 s
    PASS  crossings    5 of 5 items passed, 266 s

- ``record``: ``runs/signoff.csv`` had no row for the block. The next whole
  run is made with ``--record``. The item stands in ``signoff/pending``.

Four mutants survived (26, 97, 101 and 103). Each changes no output of the
block in functional mode, as ``tb/README.rst`` explains, so none has a test.

The resets' crossing is listed with the scheme ``other``, which sign-off
takes on its reason alone and does not verify. The SRAM timing and power
figures rest on the macros' typical-only views, so they are estimates.

Not run here: the project's own scripts on sign-off's parasitics (the clock
report and lane table of run 005 used the flow's extraction), and the scan
shift simulation on the routed netlist.
