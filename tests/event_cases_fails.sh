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

# Write the event cases from the model with one fault put into it
faulty_cases() {
  local folder=$1 fault=$2
  python3 - model "$folder" "$fault" <<'EOF' || exit 1
import pathlib
import sys

sys.path.insert(0, sys.argv[1])
import make_cases
import mctnr_model as model

fault = sys.argv[3]
if fault == "write_keeps":
    model.Core.clear_counts = lambda core: None
elif fault == "config_reset_clears":
    plain_reset = model.Core.reset_config

    def reset_config(core):
        plain_reset(core)
        core.clear_counts()

    model.Core.reset_config = reset_config
make_cases.write_event_cases(pathlib.Path(sys.argv[2]))
EOF
  if diff -q -r tests/events "$folder" > /dev/null; then
    echo "event_cases_fails: the model with $fault writes the committed cases"
    exit 1
  fi
}

# A model fault must fail drop_count at the first step where its cases differ
drop_count_command="$bench/run.test=drop_count.log.cmd"
if [ ! -s "$drop_count_command" ]; then
  echo "event_cases_fails: no drop_count run in $bench"
  exit 1
fi
model_fault() {
  local fault=$1 step=$2 what=$3
  faulty_cases "$work/$fault" "$fault" > "$work/$fault.cases.log"
  verdict=$(bash -c "$(cat "$drop_count_command") +event_cases=$(realpath "$work/$fault")" 2>&1 \
    | tee "$work/$fault.log" | grep -E '^BENCH (PASS|FAIL)$' | tail -n 1)
  echo "event_cases_fails: drop_count with cases of a model where $what: $verdict"
  if [ "$verdict" != "BENCH FAIL" ] || ! grep -q "step $step, offset 34 reads" "$work/$fault.log"; then
    echo "event_cases_fails: the bench did not reject step $step of these cases"
    failed=1
  else
    grep -m 1 "step $step, offset 34 reads" "$work/$fault.log"
  fi
}

# steps 24 and 28 of drop_count: the write in mid-frame and the read right after the register file reset
model_fault write_keeps 24 "a write to DROP_COUNT keeps the counts"
model_fault config_reset_clears 28 "the register file reset clears the counts"

if [ $failed -ne 0 ]; then
  echo "event_cases_fails: FAIL"

  exit 1
fi
echo "event_cases_fails: every bad input rejected"
