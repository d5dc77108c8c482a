#!/usr/bin/env bash
# Header ring testbench on faulty RTL

set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/tests/tile_queue_fails}
rm -rf "$work"
mkdir -p "$work"
failed=0

cells=tb/models/asap7_cells.sv
for needed in tb/tile_queue_tb.sv $cells rtl/mctnr_pkg.sv rtl/clock_gate.sv rtl/tile_queue.sv; do
  if [ ! -s "$needed" ]; then
    echo "tile_queue_fails: $needed is missing"
    exit 1
  fi
done

# Copy the queue with one line changed, build the bench on it and run it
variant() {
  local name=$1 old=$2 new=$3
  local folder="$work/$name"
  mkdir -p "$folder"
  cp rtl/tile_queue.sv "$folder/tile_queue.sv"
  if [ -n "$old" ]; then
    if ! grep -qF "$old" "$folder/tile_queue.sv"; then
      echo "tile_queue_fails: $name: no line '$old' in tile_queue.sv"
      exit 1
    fi
    python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(old, new, 1))' \
      "$folder/tile_queue.sv" "$old" "$new"
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --top-module tile_queue_tb -j 2 --Mdir "$folder/obj" -o tile_queue_tb \
      rtl/mctnr_pkg.sv rtl/clock_gate.sv $cells "$folder/tile_queue.sv" tb/tile_queue_tb.sv > "$folder/build.log" 2>&1; then
    echo "tile_queue_fails: $name does not build, see $folder/build.log"
    exit 1
  fi
  "$folder/obj/tile_queue_tb" +seed=1 +period_ns=1 > "$folder/run.log" 2>&1
  grep -v '^- ' "$folder/run.log" | tail -n 1
}

# A fault must fail the run with a wrong header, a full ring or a failed assertion
expect_failure() {
  local name=$1 what=$2
  shift 2
  verdict=$(variant "$name" "$@")
  echo "tile_queue_fails: $what: $verdict"
  if [ "$verdict" = "BENCH PASS" ] || ! grep -q "^ERROR\|Assertion failed" "$work/$name/run.log"; then
    echo "tile_queue_fails: $name was not rejected"
    failed=1
  else
    grep -m 1 "^ERROR\|Assertion failed" "$work/$name/run.log"
  fi
}

verdict=$(variant unchanged "" "")
echo "tile_queue_fails: the RTL as it stands: $verdict"
[ "$verdict" = "BENCH PASS" ] || failed=1

expect_failure row_runs "runs kept within one block row" \
  "assign join_run  = header_push && header_in.empty && tail_joinable && (push_next || push_frame);" \
  "assign join_run  = header_push && header_in.empty && tail_joinable && push_next && !header_in.position.row_start;"
expect_failure no_frame_runs "no run across a frame boundary" \
  "tail_frame_ok    <= next_last_column;" "tail_frame_ok    <= 1'b0;"
expect_failure next_row_only "core_row_zero ignored, the head always steps to the next row" \
  "end else if (core_row_zero) begin" "end else if (1'b0) begin"
expect_failure frame_start_only "core_row_zero ignored, the head always steps to a frame start" \
  "end else if (core_row_zero) begin" "end else if (1'b1) begin"
expect_failure open_after_cut "tail_close ignored, a frame start after a cut joins the run" \
  "end else if (tail_close) begin" "end else if (1'b0) begin"
expect_failure uncounted "a joined tile left out of its run's count" \
  "assign next_tail_last   = join_run ? tail_last + 1'b1 : '0;" "assign next_tail_last   = join_run ? tail_last : '0;"

if [ $failed -ne 0 ]; then
  echo "tile_queue_fails: FAIL"
  exit 1
fi
echo "tile_queue_fails: every faulty queue rejected"
