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
  shift 4
  echo "check_spares_fails: $what"
  output=$($python scripts/check_spares.py --def "$def" --config flow/config.mk "$@")
  status=$?
  echo "$output" | grep -v '^check_spares: \(inv\|nand2\|nor2\|aoi21\|oai21\|xor2\|ao22\|buf2\|buf4\|flop\) '
  if [ "$status" -ne "$wanted" ] || ! grep -q -- "$pattern" <<< "$output"; then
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
elif change == "shifted":
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + 54} {match.group(3)} )"
    text, cells = re.subn(r"^(\s*- spare_4_inv_1 \S+ \+ PLACED )\( (\d+) (\d+) \)", shift, text, flags=re.M)
    if cells != 1:
        sys.exit(f"shifted {cells} cells of cluster 4")
else:
    # Rewire spare pins in the NETS section, as a metal-only change does
    head, rest = text.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)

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

    # Take two signal nets of three or more cell pins, the first as a source and the second for a load
    signal = []
    for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \)\s*)+)\+ USE SIGNAL", nets, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if len(pins) >= 3 and not any(owner == "PIN" or owner.startswith("spare_") for owner, pin in pins):
            signal.append((match.group(1), pins))
        if len(signal) == 2:
            break
    if len(signal) != 2:
        sys.exit("found no two signal nets to connect")
    source = signal[0][0]
    loads = [(owner, pin) for owner, pin in signal[1][1] if pin == "A"]
    if not loads:
        sys.exit(f"net {signal[1][0]} has no input A to move")

    def drive(cell):
        global nets
        owner, pin = loads[0]
        detach(owner, pin)
        nets += f"\n    - spare_use_test ( {cell} Y ) ( {owner} {pin} ) + USE SIGNAL ;"

    if change == "used":
        detach("spare_4_nor2_0", "A")
        attach(source, "spare_4_nor2_0", "A")
        drive("spare_4_nor2_0")
    elif change == "stuck":
        detach("spare_4_nand2_0", "A")
        attach(source, "spare_4_nand2_0", "A")
        drive("spare_4_nand2_0")
    elif change == "doubled":
        attach(source, "spare_4_nor2_1", "A")
        drive("spare_4_nor2_1")
    elif change == "crossed":
        detach("spare_4_inv_0", "A")
        attach("spare_5_tie_low", "spare_4_inv_0", "A")
        drive("spare_4_inv_0")
    else:
        sys.exit(f"unknown change {change}")
    text = head + "\nNETS " + nets + "\nEND NETS" + tail
    count("NETS", 1)
    print(f"check_spares_fails: {change}: inputs on {source}, output to {loads[0][0]}/{loads[0][1]}")
open(target, "w").write(text)
EOF
}

# Check the layout as it stands, and against itself
expect "checking $layout" 0 "^check_spares: 5 checks, 0 failed" "$layout"
expect "checking $layout against itself" 0 "^check_spares: 6 checks, 0 failed" "$layout" --reference "$layout"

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

# Check a layout with a NOR2 of cluster 4 used as an inverter, its second input left tied
if mutate used "$work_dir/used.def"; then
  expect "checking a layout with a spare used" 0 "^check_spares: used spare_4_nor2_0 in cluster 4, nor2 " \
    "$work_dir/used.def" --reference "$layout"
  expect "checking a layout with a spare used" 0 "^PASS used: 1 used spare in cluster 4" "$work_dir/used.def"
else
  echo "check_spares_fails: FAIL, a spare of cluster 4 could not be used"
  failed=1
fi

# Check a layout with a NAND2 used on one input while the other stays on the tie
if mutate stuck "$work_dir/stuck.def"; then
  expect "checking a layout with a used NAND2 still tied low" 1 \
    "^FAIL used: input spare_4_nand2_0/A cannot change the output while B stays tied" "$work_dir/stuck.def"
else
  echo "check_spares_fails: FAIL, a NAND2 of cluster 4 could not be used"
  failed=1
fi

# Check a layout with a spare input connected to a signal without its tie cut
if mutate doubled "$work_dir/doubled.def"; then
  expect "checking a layout with a tie left on a used input" 1 "^FAIL used: input spare_4_nor2_1/A is on 2 nets" \
    "$work_dir/doubled.def"
else
  echo "check_spares_fails: FAIL, a NOR2 of cluster 4 could not be connected"
  failed=1
fi

# Check a layout with a spare input moved to the tie net of another cluster
if mutate crossed "$work_dir/crossed.def"; then
  expect "checking a layout with a spare tied by another cluster" 1 \
    "^FAIL used: input spare_4_inv_0/A is on the tie net of cluster 5" "$work_dir/crossed.def"
else
  echo "check_spares_fails: FAIL, an inverter of cluster 4 could not be moved to another tie"
  failed=1
fi

# Check a layout with one spare a site east of its place, which the grid rule allows
if mutate shifted "$work_dir/shifted.def"; then
  expect "checking a layout with a spare moved by a site" 1 "^FAIL places: spare_4_inv_1 stands at " \
    "$work_dir/shifted.def" --reference "$layout"
else
  echo "check_spares_fails: FAIL, a spare of cluster 4 could not be moved"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "check_spares_fails: PASS, the check rejects the missing, moved and wrong spares and each faulty use of a spare"
