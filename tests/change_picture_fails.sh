#!/usr/bin/env bash
# Change picture on good and bad layouts

set -u
cd "$(dirname "$0")/.."
layout=${1:-build/place/mctnr.def}
work_dir=${WORK_DIR:-build/tests/change_picture_fails}
python=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
failed=0

if [ ! -s "$layout" ]; then
  echo "change_picture_fails: FAIL, no placed layout $layout"
  exit 1
fi
rm -rf "$work_dir"
mkdir -p "$work_dir"
lefs=()
for lef in $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef \
    $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef; do
  lefs+=(--lef "$lef")
done

# Run the picture and expect a given status and a line of its output
expect() {
  local what=$1 wanted=$2 pattern=$3 def=$4 start=$5 out=$6
  echo "change_picture_fails: $what"
  output=$($python scripts/change_picture.py --def "$def" --start "$start" "${lefs[@]}" --out "$out" 2>&1)
  status=$?
  echo "$output"
  if [ "$status" -ne "$wanted" ] || ! grep -q -- "$pattern" <<< "$output"; then
    echo "change_picture_fails: FAIL, $what gave status $status without '$pattern'"
    failed=1
  fi
}

# Write a copy of the layout with a spare inverter wired in, as a metal-only change does
change() {
  local kind=$1 output=$2
  $python - "$layout" "$output" "$kind" <<'EOF'
import re
import sys

source, target, kind = sys.argv[1:]
text = open(source).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
head, rest = text.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS", 1)

def place(cell):
    found = re.search(rf"^\s*- {re.escape(cell)} \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", head, re.M)
    if not found:
        sys.exit(f"no placed cell {cell}")
    return int(found.group(1)), int(found.group(2))

def detach(owner, pin):
    global nets
    nets, found = re.subn(rf"\( {re.escape(owner)} {pin} \) ?", "", nets)
    if found != 1:
        sys.exit(f"found {owner}/{pin} {found} times")

def attach(net, owner, pin):
    global nets
    nets, found = re.subn(rf"^(\s*- {re.escape(net)} )", rf"\g<1>( {owner} {pin} ) ", nets, count=1, flags=re.M)
    if found != 1:
        sys.exit(f"no net {net}")

# take a signal net of three or more cell pins as the source and an input A of another as the load
signal = []
for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \)\s*)+)\+ USE SIGNAL", nets, re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    if len(pins) >= 3 and not any(owner == "PIN" or owner.startswith("spare_") for owner, pin in pins):
        signal.append((match.group(1), pins))
    if len(signal) == 2:
        break
if len(signal) != 2:
    sys.exit("found no two signal nets to connect")
loads = [owner for owner, pin in signal[1][1] if pin == "A"]
if not loads:
    sys.exit(f"net {signal[1][0]} has no input A to move")
load = loads[0]

spare = "spare_4_inv_0"
detach(spare, "A")
attach(signal[0][0], spare, "A")
detach(load, "A")
(x0, y0), (x1, y1) = place(spare), place(load)
wiring = "" if kind == "unrouted" else f" + ROUTED M2 ( {x0} {y0} ) ( {x1} * ) NEW M3 ( {x1} {y0} ) ( * {y1} )"
nets += f"\n    - picture_test ( {spare} Y ) ( {load} A ) + USE SIGNAL{wiring} ;"
text = head + "\nNETS " + nets + "\nEND NETS" + tail
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)
if kind == "moved":
    text, cells = re.subn(r"^(\s*- spare_4_inv_1 \S+ \+ PLACED )\( (\d+) (\d+) \)",
                          lambda match: f"{match.group(1)}( {int(match.group(2)) + 54} {match.group(3)} )", text,
                          flags=re.M)
    if cells != 1:
        sys.exit(f"moved {cells} cells")
open(target, "w").write(text)
print(f"change_picture_fails: {kind}: {spare} from {signal[0][0]} to {load}/A")
EOF
}

# Draw a change with a used spare and a moved pin
if change routed "$work_dir/routed.def"; then
  expect "drawing a routed change" 0 "spares used: spare_4_inv_0, pins moved on " \
    "$work_dir/routed.def" "$layout" "$work_dir/routed.png"
  if [ ! -s "$work_dir/routed.png" ]; then
    echo "change_picture_fails: FAIL, no picture written"
    failed=1
  fi
else
  echo "change_picture_fails: FAIL, the spare could not be wired in"
  failed=1
fi

# Refuse a layout equal to its start, a moved cell, a change without wiring and a missing start
expect "drawing a layout against itself" 1 "no net differs from the start layout" "$layout" "$layout" \
  "$work_dir/same.png"
if change moved "$work_dir/moved.def"; then
  expect "drawing a change that moved a cell" 1 "1 cells differ from the start layout, such as spare_4_inv_1" \
    "$work_dir/moved.def" "$layout" "$work_dir/moved.png"
else
  failed=1
fi
if change unrouted "$work_dir/unrouted.def"; then
  expect "drawing a change without wiring" 1 "the changed nets have no wiring" \
    "$work_dir/unrouted.def" "$layout" "$work_dir/unrouted.png"
else
  failed=1
fi
expect "drawing against a missing start" 1 "No such file" "$work_dir/routed.def" "$work_dir/missing.def" \
  "$work_dir/missing.png"

if [ $failed -ne 0 ]; then
  echo "change_picture_fails: FAIL"
  exit 1
fi
echo "change_picture_fails: PASS, the picture draws a change and refuses each bad input"
