Run 009: scan shift with routed delays and the four-state reset bench
=====================================================================

The scan shift simulation ran on the netlist of the layout of run 005 with
SDF written from the parasitics that sign-off extracted in run 006, once at
SS and once at FF::

  make -f tools/scan.mk scan-shift SCAN_DEF=build/snap1/mctnr.def \
    SCAN_PARASITICS=build/signoff_full1/parasitics/SS.spef SCAN_CORNER=SS SCAN_DIR=build/scan_ss
  (the same with FF.spef and SCAN_CORNER=FF)

Both passed. The chain trace found the 16 chains of the placement (107 to
1,977 flops, 21,856 scan flops, lockup latches where a chain changes clock
tree), every chain filled with the flush pattern after exactly its traced
length with no error, and the per-chain pseudo-random patterns shifted
through with no error::

  SCAN CHAINS PASS: 16 chains of 107 to 1977 flops, 21856 scan flops
  SCAN SHIFT PASS: 16 chains of 107 to 1977 flops, 4026 shifts
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)

The four-state reset bench on the frozen RTL (``make -f tools/fourstate.mk
fourstate fourstate-fails``) passed, with no control output unknown in the
3 us after reset with the lane clocks idle from power-up, and its run without
a reset failed as it must::

  FOURSTATE PASS
  FOURSTATE FAIL: 13 control outputs were unknown
  fourstate-fails: PASS, the bench rejects a run without reset

Not run: the scan shift simulation on the layout of run 007, which follows
the frozen RTL, and the bad-input scan test with routed delays (its swapped
netlist would be timed with the unswapped design's SDF).
