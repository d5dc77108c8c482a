#!/usr/bin/env bash
# Lane table comparison with a reference on bad tables

set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/tests/lane_reference_fails}
mkdir -p "$work"

# Write a reference table and tables that differ from it
cat > "$work/reference.csv" <<'TABLE'
Lane,Corner,"Clock spread (ps, <= 15)","Bit spread (ps, <= 40)","Clock to data (ps, +-200)",Result
rx_0,SS,0.6,1.9,,pass
tx_0,SS,0.9,1.4,+45.5 to +52.5,pass
TABLE

${PYTHON:-python3} - "$work/reference.csv" <<'CHECK'
import sys
sys.path.insert(0, "scripts")
import lane_table

reference = sys.argv[1]
rows = [["rx_0", "SS", "0.6", "1.9", "", "pass"], ["tx_0", "SS", "0.9", "1.4", "+45.5 to +52.5", "pass"]]
failed = False


def expect(what, table, count):
    global failed
    differences = lane_table.compare(table, reference, 0.5)
    print(f"lane_reference_fails: {what}: {differences}")
    if len(differences) != count:
        print(f"lane_reference_fails: FAIL, {what} gave {len(differences)} differences, not {count}")
        failed = True


expect("the same table", rows, 0)
expect("a clock spread 0.6 ps off", [["rx_0", "SS", "1.2", "1.9", "", "pass"], rows[1]], 1)
expect("a clock to data bound 0.6 ps off", [rows[0], ["tx_0", "SS", "0.9", "1.4", "+45.5 to +53.1", "pass"]], 1)
expect("a lane missing", [rows[0]], 1)
try:
    lane_table.compare(rows, reference + ".missing", 0.5)
    print("lane_reference_fails: FAIL, a missing reference was read")
    failed = True
except lane_table.CheckError as error:
    print(f"lane_reference_fails: a missing reference: {error}")
sys.exit(1 if failed else 0)
CHECK
status=$?
if [ "$status" -ne 0 ]; then
  echo "lane_reference_fails: FAIL"
  exit 1
fi
echo "lane_reference_fails: PASS, the comparison rejects every changed table"
