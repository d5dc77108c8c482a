#!/usr/bin/env bash
# Floorplan check on bad layouts

set -u
cd "$(dirname "$0")/.."
placed=${1:-build/place/mctnr.def}
floorplan=${FLOORPLAN_DEF:-build/floorplan/mctnr.def}
work=${WORK_DIR:-build/tests/check_floorplan_fails}
case_dir=tests/cases/floorplan_flipped_macro
failed=0

# Run the check and expect exit status 1 with the given fault
expect_fault() {
  local name=$1 floorplan_def=$2 placed_def=$3 pattern=$4 output status
  echo "check_floorplan_fails: checking $name"
  output=$(${PYTHON:-python3} scripts/check_floorplan.py --floorplan "$floorplan_def" --placed "$placed_def" \
    --config flow/config.mk)
  status=$?
  echo "$output"
  if [ "$status" -ne 1 ]; then
    echo "check_floorplan_fails: FAIL, $name: the check ended with $status, not 1"
    failed=1
  elif ! grep -q "$pattern" <<< "$output"; then
    echo "check_floorplan_fails: FAIL, $name: the fault was not reported"
    failed=1
  else
    echo "check_floorplan_fails: $name rejected"
  fi
}

# Flip the first window bank
expect_fault "flipped bank" "$case_dir/mctnr.def" "$case_dir/mctnr.def" \
  "^FAIL macros: .*u_bank_0\.u_ram has orientation FS"

# Break the chains of the placed layout
if [ ! -s "$placed" ] || [ ! -s "$floorplan" ]; then
  echo "check_floorplan_fails: FAIL, no placed layout $placed or floorplan $floorplan, run make place"
  exit 1
fi
mkdir -p "$work"
for fault in no-latch unbalanced; do
  if ! ${PYTHON:-python3} tests/cases/scan_chain_faults/break_chain.py --def "$placed" --fault $fault \
    --out "$work/$fault.def"; then
    echo "check_floorplan_fails: FAIL, cannot write the $fault layout"
    exit 1
  fi
done
expect_fault "tree change without a lockup latch" "$floorplan" "$work/no-latch.def" \
  "^FAIL scan chains: chain [0-9]* steps from .* across clock trees without a lockup latch"
expect_fault "unbalanced chains" "$floorplan" "$work/unbalanced.def" \
  "^FAIL scan chains: chain [0-9]* holds [0-9]* flops, not [0-9]* or [0-9]*"

if [ "$failed" -ne 0 ]; then
  echo "check_floorplan_fails: FAIL"
  exit 1
fi
echo "check_floorplan_fails: PASS, the check rejects the flipped bank, the missing lockup latch and the unbalanced chains"
