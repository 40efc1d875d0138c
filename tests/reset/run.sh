#!/bin/bash
# Usage: tests/reset/run.sh NETLIST CHAINS_JSON OUT_DIR
set -euo pipefail

usage="usage: tests/reset/run.sh NETLIST CHAINS_JSON OUT_DIR"
netlist=${1:?$usage}
chains=${2:?$usage}
out=${3:?$usage}

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
seed=${RESET_SEED:-1}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "reset_four_state: missing input $file"; exit 1; }
done
for tool in "$iverilog" "$vvp" "$python"; do
  command -v "$tool" > /dev/null || { echo "reset_four_state: missing tool $tool"; exit 1; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/reset
start=$SECONDS

# CELL MODELS AND FLOP PROBES
bash "$root/tests/scan_shift/build_cells.sh" "$out/cells.v"
"$python" "$root/tests/scan_shift/scan_map.py" "$netlist" "$chains" "$work"

# BUILD AND RUN
"$iverilog" -g2012 -o "$work/reset.vvp" -s reset_tb -I "$work" -I "$root/tests/common" "$root/tests/reset/reset_tb.sv" "$out/cells.v" \
  "$netlist" "$root"/tb/models/fakeregfile_*.v > "$work/build.log" 2>&1 \
  || { grep -v 'warning' "$work/build.log" | tail -n 40; echo "reset_four_state: build failed"; exit 1; }
status=0
(cd "$work" && "$vvp" -n reset.vvp +seed="$seed") > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true

if [ "$status" -ne 0 ] || ! grep -q '^RESET PASS' "$work/run.log" || grep -q 'RESET FAIL' "$work/run.log"; then
  echo "reset_four_state: FAIL (exit status $status, $((SECONDS - start)) s), see $work/run.log"
  exit 1
fi
echo "reset_four_state: PASS ($((SECONDS - start)) s)"
