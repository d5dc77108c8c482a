#!/usr/bin/env bash
# Cell mix check on bad layouts

set -u
cd "$(dirname "$0")/.."
case_dir=tests/cases/cell_mix_slvt_heavy
failed=0

# Expect a given exit status and last line from the check
expect() {
  local what=$1 pattern=$2
  shift 2
  echo "cell_mix_fails: $what"
  output=$(${PYTHON:-python3} scripts/cell_mix.py "$@")
  status=$?
  echo "$output"
  if [ "$status" -ne 1 ] || ! tail -1 <<< "$output" | grep -q "$pattern"; then
    echo "cell_mix_fails: FAIL, $what gave status $status without '$pattern'"
    failed=1
  fi
}

# Run the check on a layout with 40% SLVT cells
expect "checking $case_dir" "^CELL MIX FAIL: SLVT share 40.0% of 10 standard cells is over 35%" \
  --def "$case_dir/mctnr.def"

# Run it on a layout that does not exist
expect "checking a missing layout" "^CELL MIX FAIL: the check could not run" --def "$case_dir/missing.def"

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "cell_mix_fails: PASS, the check rejects both layouts"
