#!/usr/bin/env bash
# Equivalence check on an altered netlist

set -u
cd "$(dirname "$0")/.."
port=s_axil_rvalid
log=${BUILD:-build}/equivalence_fails.log
mkdir -p "$(dirname "$log")"

# Run the check on the placed netlist with an inverter in place of the buffer of one output
echo "equivalence_fails: checking the placed netlist with $port inverted, log in $log"
make --no-print-directory equivalence-altered EQUIVALENCE_ALTERED_PORT=$port 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Expect a failure that names the port, not a time-out or a check that could not run
if [ "$status" -eq 0 ]; then
  echo "equivalence_fails: FAIL, the altered netlist passed"
  exit 1
fi
if ! grep -q "^equivalence: FAIL, the netlist differs from the RTL at .*\b$port\b" "$log"; then
  echo "equivalence_fails: FAIL, the check ended with $status without a difference at $port"
  exit 1
fi
echo "equivalence_fails: PASS, the check rejects the netlist with $port inverted"
