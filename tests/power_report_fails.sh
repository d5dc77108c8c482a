#!/usr/bin/env bash
# Power report on bad inputs

set -u
cd "$(dirname "$0")/.."
signoff=${1:-build/signoff/mctnr}
duty=${POWER_DUTY:-build/power/duty.log}
layout=${POWER_DEF:-build/final/mctnr.def}
work=${WORK_DIR:-build/tests/power_report_fails}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=()
for lef in asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  fakeram_256x128 fakeram7_256x32; do
  lefs+=(--lef "$kit/$lef.lef")
done
failed=0

if [ ! -d "$signoff" ] || [ ! -f "$duty" ] || [ ! -f "$layout" ]; then
  echo "power_report_fails: FAIL, needs a sign-off folder ($signoff), a duty record ($duty, make power-duty)" \
    "and the layout that sign-off judged ($layout)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Run the report on a sign-off folder and duty record
report() {
  ${PYTHON:-python3} scripts/power_report.py --signoff "$1" --duty "$2" --def "$layout" "${lefs[@]}" \
    --run "failing-input test" --out "$work/power.rst" 2>&1
}

# Copy the inputs that the report reads, with links for those that a case leaves alone
copy_signoff() {
  local to=$1
  mkdir -p "$to/power" "$to/activity"
  ln -s "$(realpath "$signoff/report.json")" "$to/report.json"
  for file in power/instances.tsv power/clocks.log activity/activity.tcl activity/run.log activity/run.log.cmd; do
    ln -s "$(realpath "$signoff/$file")" "$to/$file"
  done
  for file in "$signoff"/power/macro*.lib; do
    ln -s "$(realpath "$file")" "$to/power/$(basename "$file")"
  done
}

# Expect the report to fail with a given message
expect() {
  local what=$1 pattern=$2 folder=$3 record=$4
  echo "power_report_fails: $what"
  output=$(report "$folder" "$record")
  status=$?
  tail -1 <<< "$output"
  if [ "$status" -eq 0 ] || ! tail -1 <<< "$output" | grep -q "$pattern"; then
    echo "power_report_fails: FAIL, $what gave status $status without '$pattern'"
    failed=1
  fi
}

# Write the good report first
echo "power_report_fails: report on $signoff"
output=$(report "$signoff" "$duty")
status=$?
tail -2 <<< "$output"
if [ "$status" -ne 0 ]; then
  echo "power_report_fails: FAIL, the report fails on the good inputs"
  exit 1
fi

# Leave out the instance table
case_dir=$work/missing_file
copy_signoff "$case_dir"
rm "$case_dir/power/instances.tsv"
expect "a missing instance table" "FAIL: missing instance power table" "$case_dir" "$duty"

# Drop power_mw from the figures
case_dir=$work/missing_figure
copy_signoff "$case_dir"
rm "$case_dir/report.json"
${PYTHON:-python3} -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
  "$signoff/report.json" "$case_dir/report.json"
expect "a missing figure" "FAIL: .*figure power_mw is missing" "$case_dir" "$duty"

# Add a line that the table does not allow
case_dir=$work/unparsed_line
copy_signoff "$case_dir"
rm "$case_dir/power/instances.tsv"
cp "$signoff/power/instances.tsv" "$case_dir/power/instances.tsv"
echo "u_blend.extra	BUFx2_ASAP7_75t_L	0.1" >> "$case_dir/power/instances.tsv"
expect "an unparsed line" "FAIL: .*instances.tsv line [0-9]*: unparsed line" "$case_dir" "$duty"

# Give one filler a cell that no class knows
case_dir=$work/no_class
copy_signoff "$case_dir"
rm "$case_dir/power/instances.tsv"
awk 'BEGIN { FS = OFS = "\t" } !done && $2 ~ /^FILLER/ { $2 = "MYSTERYx1_ASAP7_75t_L"; done = 1 } { print }' \
  "$signoff/power/instances.tsv" > "$case_dir/power/instances.tsv"
expect "an instance of no class" "FAIL: instance .* (cell MYSTERYx1_ASAP7_75t_L) falls into no class" "$case_dir" "$duty"

# Shorten the duty run's window by one core_clk edge
awk '$1 == "DUTY" && $2 == "window" { $3 = $3 - 1 } { print }' "$duty" > "$work/short_window.log"
expect "a duty run of another window" "FAIL: the duty run has [0-9]* core_clk edges" "$signoff" "$work/short_window.log"

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "power_report_fails: PASS, the report rejects every bad input"
