#!/usr/bin/env bash
# Floorplan check on a bad floorplan

set -u
cd "$(dirname "$0")/.."
case_dir=tests/cases/floorplan_flipped_macro

# Run the check on a floorplan whose first window bank is flipped
echo "check_floorplan_fails: checking $case_dir"
output=$(${PYTHON:-python3} scripts/check_floorplan.py --floorplan "$case_dir/mctnr.def" \
  --placed "$case_dir/mctnr.def" --config flow/config.mk)
status=$?
echo "$output"

# Expect exit status 1 and the flipped bank among the faults
if [ "$status" -ne 1 ]; then
  echo "check_floorplan_fails: FAIL, the check ended with $status, not 1"
  exit 1
fi
if ! grep -q "^FAIL macros: .*u_bank_0\.u_ram has orientation FS" <<< "$output"; then
  echo "check_floorplan_fails: FAIL, the flipped bank was not reported"
  exit 1
fi
echo "check_floorplan_fails: PASS, the check rejects the flipped bank"
