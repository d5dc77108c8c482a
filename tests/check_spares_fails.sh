#!/usr/bin/env bash
# Spare cell check on bad layouts

set -u
cd "$(dirname "$0")/.."
layout=${1:-build/place/mctnr.def}
work_dir=${WORK_DIR:-build/tests/check_spares_fails}
python=${PYTHON:-python3}
failed=0

if [ ! -s "$layout" ]; then
  echo "check_spares_fails: FAIL, no placed layout $layout"
  exit 1
fi
mkdir -p "$work_dir"

# Run the check and expect a given status and a line of its output
expect() {
  local what=$1 wanted=$2 pattern=$3 def=$4
  echo "check_spares_fails: $what"
  output=$($python scripts/check_spares.py --def "$def" --config flow/config.mk)
  status=$?
  echo "$output" | grep -v '^check_spares: \(inv\|nand2\|nor2\|aoi21\|oai21\|xor2\|ao22\|buf2\|buf4\|flop\) '
  if [ "$status" -ne "$wanted" ] || ! grep -q "$pattern" <<< "$output"; then
    echo "check_spares_fails: FAIL, $what gave status $status without '$pattern'"
    failed=1
  fi
}

# Write a copy of the layout with one change to the spare cells
mutate() {
  local change=$1 output=$2
  $python - "$layout" "$output" "$change" <<'EOF'
import re
import sys

source, target, change = sys.argv[1:]
text = open(source).read()

def count(section, delta):
    global text
    text = re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + delta} ;", text,
                  count=1, flags=re.M)

if change == "missing":
    text, cells = re.subn(r"^\s*- spare_1_\w+ \S+ \+ PLACED [^;]*;\n", "", text, flags=re.M)
    text, nets = re.subn(r"^\s*- spare_1_tie_low [^;]*;\n", "", text, flags=re.M)
    if cells != 17 or nets != 1:
        sys.exit(f"removed {cells} cells and {nets} nets of cluster 1")
    count("COMPONENTS", -cells)
    count("NETS", -nets)
elif change == "moved":
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + 12000} {match.group(3)} )"
    text, cells = re.subn(r"^(\s*- spare_2_\w+ \S+ \+ PLACED )\( (\d+) (\d+) \)", shift, text, flags=re.M)
    if cells != 17:
        sys.exit(f"moved {cells} cells of cluster 2")
elif change == "retyped":
    text, cells = re.subn(r"^(\s*- spare_3_nand2_0 )NAND2x1_ASAP7_75t_L", r"\1NOR2x1_ASAP7_75t_L", text, flags=re.M)
    if cells != 1:
        sys.exit(f"changed {cells} cells of cluster 3")
open(target, "w").write(text)
EOF
}

# Check the layout as it stands
expect "checking $layout" 0 "^check_spares: 4 checks, 0 failed" "$layout"

# Check a layout without cluster 1
if mutate missing "$work_dir/missing.def"; then
  expect "checking a layout without cluster 1" 1 "^FAIL count: grid point 1 at .* has no cluster" "$work_dir/missing.def"
else
  echo "check_spares_fails: FAIL, cluster 1 could not be removed"
  failed=1
fi

# Check a layout with cluster 2 moved 12 um east of its grid point
if mutate moved "$work_dir/moved.def"; then
  expect "checking a layout with cluster 2 moved" 1 "^FAIL grid: spare_2_.* from its grid point" "$work_dir/moved.def"
else
  echo "check_spares_fails: FAIL, cluster 2 could not be moved"
  failed=1
fi

# Check a layout whose cluster 3 has a NOR2 in place of a NAND2
if mutate retyped "$work_dir/retyped.def"; then
  expect "checking a layout with a spare of the wrong type" 1 "^FAIL count: cluster 3 has 2 nand2" "$work_dir/retyped.def"
else
  echo "check_spares_fails: FAIL, a spare of cluster 3 could not be changed"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "check_spares_fails: PASS, the check rejects the missing, moved and wrong spares"
