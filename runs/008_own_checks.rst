Run 008: the project's own checks on sign-off's parasitics
==========================================================

The project's own checks of the targets that sign-off does not measure, run
on the layout of run 005 with the parasitics that sign-off extracted in run
006 (one OpenROAD session a corner, func constraints)::

  python3 scripts/clock_report.py --layout build/snap1/mctnr.def --parasitics build/signoff_full1/parasitics
  python3 scripts/lane_table.py --layout build/snap1/mctnr.def --parasitics build/signoff_full1/parasitics
  python3 scripts/cell_mix.py --def build/snap1/mctnr.def

All three passed: ``CLOCK REPORT PASS``, ``LANE TABLE PASS`` and ``CELL MIX
PASS: SLVT share 1.3% (limit 35%), utilization 55.2%``. The two tables below
are the scripts' own output, copied unchanged.

Clock insertion and skew
------------------------

==============  ======  =====  ======  =============  =========  ===========  ====================  =========  ===============  ======
Domain          Corner  Sinks  Macros  Earliest (ps)  Mean (ps)  Latest (ps)  Insertion limit (ps)  Skew (ps)  Skew limit (ps)  Result
==============  ======  =====  ======  =============  =========  ===========  ====================  =========  ===============  ======
cfg_clk         SS      281    0       290.2          292.3      293.2                              3.0        80               pass
core_clk        SS      19809  10      263.4          284.0      295.0        350                   31.6       80               pass
core_clk_early  SS      3      0       79.5           79.6       79.6         350                   0.0        80               pass
rx_clk_0        SS      122    0       106.0          106.8      107.6                              1.6        80               pass
rx_clk_1        SS      122    0       99.9           100.6      101.8                              1.9        80               pass
rx_clk_2        SS      122    0       99.0           99.5       100.5                              1.5        80               pass
rx_clk_3        SS      122    0       98.8           99.5       100.9                              2.2        80               pass
tx_clk          SS      1386   0       287.1          294.7      298.6        420                   11.5       80               pass
cfg_clk         FF      281    0       164.5          168.1      169.1                              4.5        80               pass
core_clk        FF      19809  10      172.7          182.6      190.9                              18.2       80               pass
core_clk_early  FF      3      0       49.9           49.9       49.9                               0.1        80               pass
rx_clk_0        FF      122    0       60.7           63.7       64.7                               3.9        80               pass
rx_clk_1        FF      122    0       57.9           59.8       60.6                               2.7        80               pass
rx_clk_2        FF      122    0       57.2           59.0       59.7                               2.5        80               pass
rx_clk_3        FF      122    0       57.5           59.1       59.9                               2.4        80               pass
tx_clk          FF      1386   0       177.4          182.0      185.4                              8.0        80               pass
==============  ======  =====  ======  =============  =========  ===========  ====================  =========  ===============  ======

The arrivals are late arrivals at the registers' and macros' clock pins after
the rising edge at the clock's source. core_clk counts the sinks behind the
core clock mux, core_clk_early the divider's branch ahead of it, and tx_clk
counts from the core_clk pin through the divider.

Lane balance
------------

====  ======  ========================  ======================  =========================  ======
Lane  Corner  Clock spread (ps, <= 15)  Bit spread (ps, <= 40)  Clock to data (ps, +-200)  Result
====  ======  ========================  ======================  =========================  ======
rx_0  SS      0.7                       1.4                                                pass
tx_0  SS      1.0                       1.8                     +43.0 to +50.4             pass
rx_1  SS      0.7                       1.5                                                pass
tx_1  SS      0.9                       3.0                     +43.1 to +51.8             pass
rx_2  SS      0.5                       1.9                                                pass
tx_2  SS      0.9                       2.2                     +43.1 to +50.9             pass
rx_3  SS      0.6                       1.8                                                pass
tx_3  SS      1.0                       2.2                     +43.2 to +51.1             pass
rx_0  FF      0.8                       0.7                                                pass
tx_0  FF      1.1                       1.2                     +24.6 to +28.9             pass
rx_1  FF      0.8                       0.7                                                pass
tx_1  FF      1.0                       1.6                     +24.9 to +29.8             pass
rx_2  FF      0.6                       0.9                                                pass
tx_2  FF      1.0                       0.8                     +24.9 to +29.2             pass
rx_3  FF      0.6                       0.8                                                pass
tx_3  FF      1.1                       1.1                     +25.0 to +29.3             pass
====  ======  ========================  ======================  =========================  ======

Clock spread is taken at each lane's capture (rx) or launch (tx) registers,
bit spread over the data paths from the pins (rx) or the data arrivals at the
pins (tx), and clock to data from each output bit to the forwarded clock's
rising edge, 1 ns after the launch edge.

Not run on this layout: the scan shift simulation with routed delays (it ran
on the placed netlist of run 001, and ``make signoff`` runs it at SS and FF
on the routed one) and the four-state reset simulation on a netlist (it runs
on the RTL).
