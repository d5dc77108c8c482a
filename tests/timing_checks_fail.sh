#!/usr/bin/env bash
# Clock and lane checks on bad inputs

set -u
cd "$(dirname "$0")/.."
layout=${1:-build/final/mctnr.def}
work=${WORK_DIR:-build/tests/timing_checks}
case_dir=tests/cases/clock_detour
failed=0
mkdir -p "$work"

# Expect exit status 1 and every given pattern in the check's output
expect() {
  local what=$1 log=$2 status=$3
  shift 3
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$log"; then
      echo "timing_checks_fail: FAIL, $what: '$pattern' is not in $log"
      failed=1
    fi
  done
  if [ "$status" -ne 1 ]; then
    echo "timing_checks_fail: FAIL, $what ended with $status, not 1"
    failed=1
  fi
}

# Run both checks without parasitics
for check in clock_report lane_table; do
  echo "timing_checks_fail: $check without parasitics"
  ${PYTHON:-python3} scripts/$check.py --layout "$layout" --parasitics "$work/none" --out "$work/$check.none" \
    > "$work/$check.none.log" 2>&1
  status=$?
  tail -3 "$work/$check.none.log"
  expect "$check without parasitics" "$work/$check.none.log" "$status" \
    "missing parasitics $work/none/SS.spef" "FAIL: the check could not run"
done

# Run the clock report without the shift constraints
echo "timing_checks_fail: clock_report without shift constraints"
${PYTHON:-python3} scripts/clock_report.py --layout "$layout" --shift-sdc "$work/none.sdc" \
  --out "$work/clock_report.none" > "$work/clock_report.nosdc.log" 2>&1
status=$?
tail -2 "$work/clock_report.nosdc.log"
expect "clock_report without shift constraints" "$work/clock_report.nosdc.log" "$status" \
  "missing constraints $work/none.sdc" "FAIL: the check could not run"

# Make the bad layout: ten buffers in the clock of one rx_0 capture register
echo "timing_checks_fail: delaying one rx_0 clock pin of $layout"
if ! FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} TIMING_CORNER=SS LAYOUT_FILE="$layout" SDC_FILE=constraints/func.sdc \
    PARASITICS=placement DETOUR_DEF="$work/detour.def" \
    openroad -no_init -threads 1 -exit "$case_dir/detour.tcl" > "$work/detour.log" 2>&1; then
  tail -5 "$work/detour.log"
  echo "timing_checks_fail: FAIL, the bad layout could not be made"
  exit 1
fi
grep "^detour:" "$work/detour.log"
detoured=$(sed -n 's/^detour: delaying the clock of \(.*\) ([0-9]* s)$/\1/p' "$work/detour.log")
if [ -z "$detoured" ]; then
  echo "timing_checks_fail: FAIL, $work/detour.log names no delayed clock pin"
  exit 1
fi
detoured_pattern=$(printf '%s' "$detoured" | sed 's/[][\\.*^$]/\\&/g')
sram=$(sed -n 's/^detour: delaying the SRAM clock of \(.*\) ([0-9]* s)$/\1/p' "$work/detour.log")
if [ -z "$sram" ]; then
  echo "timing_checks_fail: FAIL, $work/detour.log names no delayed SRAM clock pin"
  exit 1
fi
sram_pattern=$(printf '%s' "$sram" | sed 's/[][\\.*^$]/\\&/g')

# Run both checks on it
echo "timing_checks_fail: lane_table on the bad layout"
${PYTHON:-python3} scripts/lane_table.py --layout "$work/detour.def" --estimate --out "$work/lane_table" \
  > "$work/lane_table.log" 2>&1
status=$?
grep "rx_0\|LANE TABLE" "$work/lane_table.log"
expect "lane_table on the bad layout" "$work/lane_table.log" "$status" \
  "^lane_table: SS rx_0: clock spread [0-9.]* ps is over 15 ps" "^LANE TABLE FAIL: "

echo "timing_checks_fail: clock_report on the bad layout"
${PYTHON:-python3} scripts/clock_report.py --layout "$work/detour.def" --estimate --out "$work/clock_report" \
  > "$work/clock_report.log" 2>&1
status=$?
grep "rx_clk_0: skew\|SRAM clock lead\|CLOCK REPORT" "$work/clock_report.log"
# Judge func mode only. Without a clock tree the estimate of the unbuffered scan_clk net spreads shift mode
# by nanoseconds, which hides the delayed register there. The placement estimate also puts every SRAM's lead
# outside its tolerance, on the placed layout (no tree) and on a routed one (run 023's layout: -38 to -50 ps
# undelayed, -263 ps at the delayed pin), so the test asks for the delayed pin's fault by name; the good
# input is the clock report on a signed-off run's parasitics.
expect "clock_report on the bad layout" "$work/clock_report.log" "$status" \
  "^clock_report: SS func rx_clk_0: skew [0-9.]* ps between .* and $detoured_pattern is over 80 ps" \
  "^clock_report: SS func SRAM clock lead -*[0-9.]* ps at $sram_pattern is outside 12 ps within 5 ps" \
  "^CLOCK REPORT FAIL: "

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "timing_checks_fail: PASS, both checks reject the missing parasitics and constraints and the delayed clock pins"
