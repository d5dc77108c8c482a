#!/usr/bin/env bash
# DROP_COUNT clear testbench on faulty RTL

set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/tests/drop_count_clear_fails}
rm -rf "$work"
mkdir -p "$work"
failed=0

cells=tb/models/asap7_cells.sv
for needed in tb/drop_count_clear_tb.sv $cells rtl/register_file.sv; do
  if [ ! -s "$needed" ]; then
    echo "drop_count_clear_fails: $needed is missing"
    exit 1
  fi
done

# Copy the RTL with one line changed, build the bench on it and run it
variant() {
  local name=$1 file=$2 old=$3 new=$4
  local folder="$work/$name"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if [ -n "$old" ]; then
    if ! grep -qF "$old" "$folder/rtl/$file"; then
      echo "drop_count_clear_fails: $name: no line '$old' in $file"
      exit 1
    fi
    python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(old, new, 1))' \
      "$folder/rtl/$file" "$old" "$new"
  fi
  rtl=""
  for module in mctnr_pkg clock_gate core_control event_counter register_file reset_synchronizer; do
    rtl="$rtl $folder/rtl/$module.sv"
  done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --x-initial unique --x-assign unique --top-module drop_count_clear_tb -j 2 --Mdir "$folder/obj" \
      -o drop_count_clear_tb $rtl $cells tb/drop_count_clear_tb.sv > "$folder/build.log" 2>&1; then
    echo "drop_count_clear_fails: $name does not build, see $folder/build.log"
    exit 1
  fi
  "$folder/obj/drop_count_clear_tb" +test=drop_count_clear +period_ns=1 +verilator+seed+1 > "$folder/run.log" 2>&1
  grep -v '^- ' "$folder/run.log" | tail -n 1
}

# A fault must fail the run with the error that names it
expect_failure() {
  local name=$1 what=$2 error=$3
  shift 3
  verdict=$(variant "$name" "$@")
  echo "drop_count_clear_fails: $what: $verdict"
  if [ "$verdict" != "BENCH FAIL" ] || ! grep -qF "$error" "$work/$name/run.log"; then
    echo "drop_count_clear_fails: $name was not rejected with '$error'"
    failed=1
  else
    grep -m 1 -F "$error" "$work/$name/run.log"
  fi
}

clear_line="assign drop_count_clear = write_commit && write_address == DROP_COUNT;"
verdict=$(variant unchanged register_file.sv "" "")
echo "drop_count_clear_fails: the RTL as it stands: $verdict"
[ "$verdict" = "BENCH PASS" ] || failed=1

expect_failure kept "a write that changes nothing, as in release 2.0" "event at C1-1: DROP_COUNT reads" \
  register_file.sv "$clear_line" "assign drop_count_clear = 1'b0;"
expect_failure late "the clear a cfg_clk cycle late, while the response waits" "event at C1+1: count 00000000 after C1+1" \
  register_file.sv "$clear_line" "assign drop_count_clear = write_response_pending && write_address == DROP_COUNT;"
expect_failure restart "the write decode driving start" "while the frame must run on" \
  core_control.sv "assign start = config_enable && !enable_seen;" \
  "assign start = (config_enable && !enable_seen) || drop_count_clear;"
expect_failure config_reset "the register file reset clearing the counts" "register file reset: DROP_COUNT reads" \
  register_file.sv "$clear_line" "assign drop_count_clear = !reset_n || (write_commit && write_address == DROP_COUNT);"
expect_failure no_restart "no restart after the core reset with the enable set" "restart after edges none, expected" \
  core_control.sv "enable_seen <= 1'b0;" "enable_seen <= 1'b1;"

if [ $failed -ne 0 ]; then
  echo "drop_count_clear_fails: FAIL"
  exit 1
fi
echo "drop_count_clear_fails: every faulty RTL rejected"
