#!/usr/bin/env bash
# Event cases on bad inputs

set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/tests/event_cases_fails}
bench=${EVENT_BENCH:-build/signoff_ci_bench/bench}
rm -rf "$work"
mkdir -p "$work"
failed=0

# Copy the committed cases with one step's read value changed
changed_copy() {
  local folder=$1 test=$2 line=$3 old=$4 new=$5
  cp -r tests/events "$folder"
  sed -i "${line}s/${old}\$/${new}/" "$folder/$test/steps.hex"
  if cmp -s "tests/events/$test/steps.hex" "$folder/$test/steps.hex"; then
    echo "event_cases_fails: step $line of $test has no value $old to change"
    exit 1
  fi
}

# A case that differs from the generator's output must fail the regeneration check
changed_copy "$work/stale" drop_count 5 000000010 000000020
if make --no-print-directory events-check EVENT_CASES="$work/stale" > "$work/stale.log" 2>&1; then
  echo "event_cases_fails: the regeneration check passed a stale case"
  failed=1
else
  echo "event_cases_fails: stale case rejected: $(grep -m 1 '^diff ' "$work/stale.log")"
fi

# The bench must fail where a case expects another DROP_COUNT than the RTL gives
command_file="$bench/run.test=drop_run.log.cmd"
if [ ! -s "$command_file" ]; then
  echo "event_cases_fails: no bench run in $bench"
  exit 1
fi
changed_copy "$work/changed" drop_run 1 00000000cf0 00000000ce0
run() {
  bash -c "$(cat "$command_file") +event_cases=$(realpath "$1")" > "$2" 2>&1
  grep -E '^BENCH (PASS|FAIL)$' "$2" | tail -n 1
}
verdict=$(run tests/events "$work/committed.log")
echo "event_cases_fails: drop_run with the committed cases: $verdict"
[ "$verdict" = "BENCH PASS" ] || failed=1
verdict=$(run "$work/changed" "$work/changed.log")
echo "event_cases_fails: drop_run with step 0 expecting 206 drops: $verdict"
if [ "$verdict" != "BENCH FAIL" ] || ! grep -q "step 0, offset 34 reads 000000cf, the model gives 000000ce" "$work/changed.log"; then
  echo "event_cases_fails: the bench did not reject the changed step"
  failed=1
else
  grep -m 1 "^ERROR" "$work/changed.log"
fi

if [ $failed -ne 0 ]; then
  echo "event_cases_fails: FAIL"
  exit 1
fi
echo "event_cases_fails: every bad input rejected"
