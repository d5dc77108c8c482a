#!/usr/bin/env bash
# View read-backs on bad views

set -u
cd "$(dirname "$0")/.."
layout=${1:-build/final/mctnr.def}
work=${WORK_DIR:-build/tests/views_fails}
layout_tool=$(make --no-print-directory -s -f tools/tools.mk -f - print-layout <<< 'print-layout: ; @echo $(LAYOUT)')
sta=${STA:-sta}
python=${PYTHON:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
session=scripts/views/session.sh
failed=0
rm -rf "$work"
mkdir -p "$work"

# Expect a read-back to fail with the given pattern in its log
expect() {
  local what=$1 log=$2 pattern=$3
  shift 3
  echo "views_fails: $what"
  if "$@" > "$work/last.out" 2>&1; then
    cat "$work/last.out"
    echo "views_fails: FAIL, $what passed"
    failed=1
  elif ! grep -q -- "$pattern" "$log"; then
    tail -n 5 "$work/last.out"
    echo "views_fails: FAIL, $what failed without '$pattern' in $log"
    failed=1
  else
    tail -n 1 "$work/last.out"
  fi
}

# Write the abstract and both netlists of the layout
echo "views_fails: writing the abstract and the netlists of $layout"
if ! LAYOUT_FILE=$layout VIEWS_DIR=$work/good VIEWS="lef verilog" \
    $session layout_views "$work/layout_views.log" -- "$layout_tool" -threads 1 -exit scripts/views/layout_views.tcl; then
  echo "views_fails: FAIL, the views of $layout could not be written"
  exit 1
fi

# Truncate the abstract in the middle of a pin
lines=$(wc -l < "$work/good/mctnr.lef")
head -n $(( lines / 2 )) "$work/good/mctnr.lef" > "$work/truncated.lef"
expect "LEF abstract cut after $(( lines / 2 )) of $lines lines" "$work/lef.log" "check_lef: " \
  env LEF_FILE="$work/truncated.lef" LAYOUT_FILE="$layout" \
  $session check_lef "$work/lef.log" --check "check_lef: database read" "" -- \
  "$layout_tool" -threads 1 -exit scripts/views/check_lef.tcl

# Make a GDS whose SRAM cell is empty
$python - "$work/empty_macro.gds" "$work/good/mctnr.lef" <<'EOF'
import re
import sys

import klayout.db as db

out, lef = sys.argv[1:]
width, height = map(float, re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read()).groups())
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("mctnr")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))
macro = layout.create_cell("fakeram_256x128")
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(10.0, 100.0)))
layout.write(out)
EOF
expect "GDS with an empty SRAM cell" "$work/gds.log" "empty cells: fakeram_256x128" \
  $session check_gds "$work/gds.log" --check "check_gds: reading" "" -- \
  "$python" scripts/views/check_gds.py --gds "$work/empty_macro.gds" --lef "$work/good/mctnr.lef"

# Cut the supply of one instance from the LVS netlist
sed '0,/\.VSS(VSS)/s/\.VSS(VSS)/.VSS()/' "$work/good/mctnr_lvs.v" > "$work/open_supply.v"
expect "LVS netlist with one ground pin open" "$work/lvs_netlist.log" "supply pins are not on VDD or VSS" \
  env NETLIST="$work/open_supply.v" \
  $session check_lvs_netlist "$work/lvs_netlist.log" --check "check_lvs_netlist: abstracts read" "ORD-2011" -- \
  "$layout_tool" -threads 1 -exit scripts/views/check_lvs_netlist.tcl

# Misspell one port in the standalone constraints
printf 'core_clk 250.0 230.0 270.0 core/CLK\ncfg_clk 250.0 230.0 270.0 register/CLK\n' > "$work/arrivals.txt"
if ! $python scripts/views/standalone_sdc.py --sdc constraints/func.sdc --mode func --corner SS \
    --arrivals "$work/arrivals.txt" --commit test --out "$work/func.sdc" > "$work/standalone_sdc.log"; then
  cat "$work/standalone_sdc.log"
  echo "views_fails: FAIL, the standalone constraints could not be written"
  exit 1
fi
sed 's/\[get_ports core_rst_n\]$/[get_ports core_reset_n]/' "$work/func.sdc" > "$work/misspelt.sdc"
expect "constraints that name a port core_reset_n" "$work/netlist.log" "core_reset_n" \
  env TIMING_CORNER=SS NETLIST="$work/good/mctnr.v" SDC_FILE="$work/misspelt.sdc" \
  $session check_netlist "$work/netlist.log" --check "check_netlist: libraries read" "" -- \
  "$sta" -no_init -no_splash -exit scripts/views/check_netlist.tcl

# Give the netlist parasitics of one net alone
cat > "$work/one_net.spef" <<'EOF'
*SPEF "IEEE 1481-1998"
*DESIGN "mctnr"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET core_rst_n 0.5
*CONN
*P core_rst_n I
*CAP
1 core_rst_n 0.5
*END
EOF
expect "parasitics of one net" "$work/spef.log" "drivers with loads have no parasitics" \
  env TIMING_CORNER=SS NETLIST="$work/good/mctnr.v" PARASITICS="$work/one_net.spef" \
  $session check_netlist "$work/spef.log" --check "check_netlist: libraries read" "" -- \
  "$sta" -no_init -no_splash -exit scripts/views/check_netlist.tcl

# Give the model a cell with the clock pins alone
$python scripts/views/model_wrapper.py --netlist "$work/good/mctnr.v" --out "$work/model_top.v" > /dev/null
cat > "$work/clocks_only.lib" <<'EOF'
library (mctnr_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  cell (mctnr) {
    pin (core_clk) { direction : input; clock : true; capacitance : 1.0; }
    pin (cfg_clk) { direction : input; clock : true; capacitance : 1.0; }
  }
}
EOF
expect "model with the clock pins alone" "$work/model.log" "not found" \
  env MODEL_FILE="$work/clocks_only.lib" WRAPPER="$work/model_top.v" \
  $session check_model "$work/model.log" --check "check_model: reading" "" -- \
  "$sta" -no_init -no_splash -exit scripts/views/check_model.tcl

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "views_fails: PASS, every read-back rejects its bad view"
