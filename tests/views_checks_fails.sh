#!/usr/bin/env bash
# View checks on bad inputs

set -u
cd "$(dirname "$0")/.."
views=${VIEWS_CHECK_VIEWS:-build/views}
signoff_dir=${VIEWS_CHECK_SIGNOFF:-build/signoff/mctnr}
work=${WORK_DIR:-build/tests/views_checks_fails}
sta=${STA:-sta}
python=${PYTHON:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
session=scripts/views/session.sh
at_least=${CLOCK_WINDOW_AT_LEAST:?give the promised window of cfg_clk, as CLOCK_WINDOW_AT_LEAST="19.9 25.1"}
failed=0
rm -rf "$work"
mkdir -p "$work"

for file in "$views/mctnr.lef" "$signoff_dir/layout/final.def" "$views/mctnr.v" "$views/mctnr_SS.lib" "$views/mctnr_FF.lib" "$views/mctnr_func_SS.sdc" \
    "$views/mctnr_func_FF.sdc" "$views/mctnr_FF.spef" "$signoff_dir/parasitics/FF.spef" \
    "$signoff_dir/timing/func/SS/sta.tsv" "$signoff_dir/timing/func/FF/sta.tsv"; do
  if [ ! -s "$file" ]; then
    echo "views_checks_fails: FAIL, missing $file"
    exit 1
  fi
done

# Expect a check to fail with the given pattern in its output
expect() {
  local what=$1 pattern=$2
  shift 2
  echo "views_checks_fails: $what"
  if "$@" > "$work/last.out" 2>&1; then
    tail -n 5 "$work/last.out"
    echo "views_checks_fails: FAIL, $what passed"
    failed=1
  elif ! grep -q -- "$pattern" "$work/last.out"; then
    tail -n 5 "$work/last.out"
    echo "views_checks_fails: FAIL, $what failed without '$pattern'"
    failed=1
  else
    grep -- "$pattern" "$work/last.out" | head -n 2
  fi
}

# Change one pin of the abstract
# Arguments: abstract, output, pin, then "move DY" (um), "drop" or "layer NAME".
edit_lef() {
  $python - "$@" <<'EOF'
import re
import sys
from decimal import Decimal

source, out, pin, action = sys.argv[1:5]
value = sys.argv[5] if len(sys.argv) > 5 else None
text = open(source).read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"edit_lef: no pin {pin} in {source}")
old = block.group(0)
if action == "drop":
    new = ""
elif action == "layer":
    new = re.sub(r"LAYER \S+ ;", f"LAYER {value} ;", old)
else:
    step = Decimal(value)
    new = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lambda rect: f"RECT  {rect.group(1)} {Decimal(rect.group(2)) + step} "
                 f"{rect.group(3)} {Decimal(rect.group(4)) + step} ;", old, count=1)
if new == old:
    sys.exit(f"edit_lef: pin {pin} unchanged")
open(out, "w").write(text.replace(old, new))
print(f"edit_lef: pin {pin} {action} {value or ''}")
EOF
}

# Check an abstract and a layout against the pin table of release 1.x
pin_check() {
  $python scripts/views/pin_reference.py check --lef "$1" --layout "${2:-$signoff_dir/layout/final.def}" \
    --site-lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" --table doc/pins_1x.csv
}

# Move one lane pin a track up, drop a pin, and put the register clock on another layer
lef=$views/mctnr.lef
if edit_lef "$lef" "$work/moved_pin.lef" "rx_data_0[0]" move 0.048 && edit_lef "$lef" "$work/no_rlast.lef" m_axi_rlast drop \
    && edit_lef "$lef" "$work/cfg_clk_m7.lef" cfg_clk layer M7; then
  expect "abstract with rx_data_0[0] one M4 track higher" "pin rx_data_0.0.: shape M4 (0 91.008 0.084 91.032)" \
    pin_check "$work/moved_pin.lef"
  expect "abstract without m_axi_rlast" "pin m_axi_rlast: missing from the abstract" pin_check "$work/no_rlast.lef"
  expect "abstract with cfg_clk on M7" "pin cfg_clk: layer M7, table M5" pin_check "$work/cfg_clk_m7.lef"
else
  echo "views_checks_fails: FAIL, the bad abstracts could not be made"
  failed=1
fi

# Cut the abstract short, and take the top row of sites off the layout
head -n 2000 "$lef" > "$work/truncated.lef"
expect "abstract cut after 2,000 lines" "ends inside its .* section" pin_check "$work/truncated.lef"
sed -n '1,/^COMPONENTS/p' "$signoff_dir/layout/final.def" > "$work/rows.def"
top=$(awk '$1 == "ROW" && $5 > top { top = $5 } END { print top }' "$work/rows.def")
awk -v top="$top" '!($1 == "ROW" && $5 == top)' "$work/rows.def" > "$work/no_top_row.def"
expect "layout without its top row of sites" "core: .*, table 2.16 2.16 262.872 188.46 um" \
  pin_check "$lef" "$work/no_top_row.def"

# Time a pair of models at the top, as the target does
top_paths() {
  local name=$1 slow=$2 fast=$3 corner model
  for corner in SS FF; do
    model=$slow
    [ "$corner" = FF ] && model=$fast
    $python scripts/views/top_sdc.py --sdc "$views/mctnr_func_$corner.sdc" --out "$work/top_$corner.sdc" > /dev/null \
      || return 1
    TIMING_CORNER=$corner MODEL_FILE=$model WRAPPER="$work/top.v" SDC_FILE="$work/top_$corner.sdc" \
      TABLE_FILE="$work/${name}_$corner.tsv" \
      $session top_timing "$work/${name}_$corner.log" --check "top_timing: libraries read" "" -- \
      "$sta" -no_init -no_splash -exit scripts/views/top_timing.tcl || return 1
  done
}

# Change the timing groups of some pins in a model
# Arguments: model, output, pin pattern, timing type, then "drop" or a change in ps.
edit_model() {
  $python - "$@" <<'EOF'
import re
import sys

source, out, pins, timing_type, change = sys.argv[1:]
lines = open(source).read().split("\n")
kept = []
pin = None
group = None
edited = 0
for line in lines:
    match = re.match(r'^\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if re.match(r"^\s*timing\(\) \{", line):
        group = [line]
        continue
    if group is not None:
        group.append(line)
        if re.match(r"^      \}$", line):
            text = "\n".join(group)
            if re.match(pins, pin or "") and f"timing_type : {timing_type};" in text:
                edited += 1
                if change == "drop":
                    group = None
                    continue
                text = re.sub(r'"(-?[0-9.]+(?:,-?[0-9.]+)*)"', lambda values: '"' + ",".join(
                    f"{float(value) + float(change):.2f}" for value in values.group(1).split(",")) + '"', text)
                group = text.split("\n")
            kept += group
            group = None
        continue
    kept.append(line)
open(out, "w").write("\n".join(kept))
print(f"edit_model: {edited} {timing_type} groups of pins {pins} changed ({change})")
sys.exit(0 if edited else 1)
EOF
}

$python scripts/views/model_wrapper.py --netlist "$views/mctnr.v" --out "$work/top.v" > /dev/null

# Make the fast model 20 ps optimistic on the AXI4 read inputs' hold
if edit_model "$views/mctnr_FF.lib" "$work/optimistic_FF.lib" '^m_axi_(rdata|rresp|rlast|rvalid|arready)' \
    hold_rising -20 && top_paths optimistic "$views/mctnr_SS.lib" "$work/optimistic_FF.lib"; then
  expect "fast model with the AXI4 read hold arcs 20 ps short" "AXI4 read: the model gives hold" \
    $python scripts/views/top_check.py --signoff "$signoff_dir" --top-ss "$work/optimistic_SS.tsv" \
    --top-ff "$work/optimistic_FF.tsv"
else
  echo "views_checks_fails: FAIL, the optimistic model could not be made or timed"
  failed=1
fi

# Remove the setup arcs of every input lane pin from the slow model
if edit_model "$views/mctnr_SS.lib" "$work/no_lane_setup_SS.lib" '^rx_(data|flag)_' setup_rising drop \
    && top_paths no_lane_setup "$work/no_lane_setup_SS.lib" "$views/mctnr_FF.lib"; then
  expect "slow model without the input lanes' setup arcs" "rx lanes: no setup path at the top" \
    $python scripts/views/top_check.py --signoff "$signoff_dir" --top-ss "$work/no_lane_setup_SS.tsv" \
    --top-ff "$work/no_lane_setup_FF.tsv"
else
  echo "views_checks_fails: FAIL, the model without lane setup arcs could not be made or timed"
  failed=1
fi

# Time the pair of clocks with cfg_clk 40 ps and 20 ps late at its pin, and the standalone and committed
# constraints with one hold budget of the standalone file 10 ps longer, side by side
echo "views_checks_fails: timing the bad constraints, four sessions side by side"
# Delay cfg_clk by a source latency, because a shifted waveform makes the timer pair other edges of the two clocks
for late in 40 20; do
  sed "/^set_clock_uncertainty -hold 10 \[get_clocks cfg_clk\]$/a set_clock_latency -source $late [get_clocks cfg_clk]" \
    constraints/func.sdc > "$work/late_cfg_clk_$late.sdc"
done
$python - "$views/mctnr_func_FF.sdc" "$work/func_FF_standalone.sdc" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(?m)^(set_input_delay -clock cfg_clk -min )([0-9.]+)",
              lambda match: f"{match.group(1)}{float(match.group(2)) + 10:.1f}", text)
open(sys.argv[2], "w").write(text)
EOF
if cmp -s constraints/func.sdc "$work/late_cfg_clk_40.sdc" || cmp -s constraints/func.sdc "$work/late_cfg_clk_20.sdc" \
    || cmp -s "$views/mctnr_func_FF.sdc" "$work/func_FF_standalone.sdc"; then
  echo "views_checks_fails: FAIL, the bad constraints could not be made"
  exit 1
fi
mkdir -p "$work/sdc"
for late in 40 20; do
  TIMING_CORNER=FF NETLIST="$views/mctnr.v" SDC_FILE="$work/late_cfg_clk_$late.sdc" \
    PARASITICS="$signoff_dir/parasitics/FF.spef" PAIR_FILE="$work/late_cfg_clk_${late}_FF.tsv" \
    $session clock_pair "$work/late_cfg_clk_$late.log" --check "clock_pair: libraries read" "" -- \
    "$sta" -no_init -no_splash -exit scripts/views/clock_pair.tcl &
done
for kind in committed standalone; do
  sdc=constraints/func.sdc
  [ "$kind" = standalone ] && sdc="$work/func_FF_standalone.sdc"
  TIMING_CORNER=FF NETLIST="$views/mctnr.v" PARASITICS="$views/mctnr_FF.spef" SDC_FILE="$sdc" \
    TABLE_FILE="$work/sdc/func_FF_$kind.tsv" \
    $session port_budgets "$work/sdc/func_FF_$kind.log" --check "port_budgets: libraries read" "" -- \
    "$sta" -no_init -no_splash -exit scripts/views/port_budgets.tcl &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
if [ "$status" -ne 0 ]; then
  echo "views_checks_fails: FAIL, a session on the bad constraints did not finish"
  exit 1
fi

# Expect the window to lose skew zero
expect "cfg_clk 40 ps late at its pin" "the window holds no skew of zero" \
  $python scripts/views/clock_window.py "$work/late_cfg_clk_40_FF.tsv"

# Expect the window to lose the promised width but keep skew zero
expect "cfg_clk 20 ps late at its pin" "the window is narrower than" \
  $python scripts/views/clock_window.py "$work/late_cfg_clk_20_FF.tsv" --at-least $at_least

# Expect the longer budget to show at the AXI4-Lite inputs
expect "standalone constraints with the AXI4-Lite input hold budget 10 ps longer" "func FF s_axil_.* hold: .* standalone" \
  $python scripts/views/sdc_compare.py --tables "$work/sdc" --modes func --corners FF

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "views_checks_fails: PASS, every check rejects its bad input"
