#!/usr/bin/env bash
# Release 2.1 event cases on bad inputs

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
work=${WORK_DIR:-$build/tests/eco_cases_fails}
source=${ECO_SRC:-$build/eco/src}
bench=${ECO_BENCH:-$build/signoff_ci_eco/bench}
rm -rf "$work"
mkdir -p "$work"
failed=0

command_file="$bench/run.test=drop_count.log.cmd"
for needed in "$source/model/make_cases.py" "$command_file" eco/cases/drop_count/steps.hex; do
  if [ ! -s "$needed" ]; then
    echo "eco_cases_fails: $needed is missing (make eco-src and the change's bench run make them)"
    exit 1
  fi
done

# Write the event cases from the patched model with one fault put into it
faulty_cases() {
  local folder=$1 fault=$2
  python3 - "$source/model" "$folder" "$fault" <<'EOF' || exit 1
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
  if diff -q -r eco/cases "$folder" > /dev/null; then
    echo "eco_cases_fails: the model with $fault writes the committed cases"
    exit 1
  fi
}

# A case that differs from the generator's output must fail the regeneration check
mkdir -p "$work/stale"
cp -r eco/cases/. "$work/stale/"
sed -i '29s/000100000$/000200000/' "$work/stale/drop_count/steps.hex"
if cmp -s eco/cases/drop_count/steps.hex "$work/stale/drop_count/steps.hex"; then
  echo "eco_cases_fails: step 28 of drop_count has no value 00010000 to change"
  exit 1
fi
if make --no-print-directory eco-cases-check BUILD="$build" ECO_CASES="$work/stale" > "$work/stale.log" 2>&1; then
  echo "eco_cases_fails: the regeneration check passed a stale case"
  failed=1
else
  echo "eco_cases_fails: stale case rejected: $(grep -m 1 '^diff ' "$work/stale.log")"
fi

run() {
  bash -c "$(cat "$command_file") +event_cases=$(realpath "$1")" > "$2" 2>&1
  grep -E '^BENCH (PASS|FAIL)$' "$2" | tail -n 1
}

# A fault must fail drop_count at the first step where the cases differ
expect_failure() {
  local fault=$1 step=$2 what=$3
  faulty_cases "$work/$fault" "$fault" > "$work/$fault.cases.log"
  verdict=$(run "$work/$fault" "$work/$fault.log")
  echo "eco_cases_fails: drop_count with cases of a model where $what: $verdict"
  if [ "$verdict" != "BENCH FAIL" ] || ! grep -q "step $step, offset 34 reads" "$work/$fault.log"; then
    echo "eco_cases_fails: the bench did not reject step $step of these cases"
    failed=1
  else
    grep -m 1 "step $step, offset 34 reads" "$work/$fault.log"
  fi
}

verdict=$(run eco/cases "$work/committed.log")
echo "eco_cases_fails: drop_count with the committed cases: $verdict"
[ "$verdict" = "BENCH PASS" ] || failed=1

# steps 24 and 28 of drop_count: the write in mid-frame and the read right after the register file reset
expect_failure write_keeps 24 "a write to DROP_COUNT keeps the counts"
expect_failure config_reset_clears 28 "the register file reset clears the counts"

if [ $failed -ne 0 ]; then
  echo "eco_cases_fails: FAIL"
  exit 1
fi
echo "eco_cases_fails: every bad input rejected"
