#!/bin/bash
# Usage: tests/mbist/run.sh NETLIST OUT_DIR
set -euo pipefail

usage="usage: tests/mbist/run.sh NETLIST OUT_DIR"
netlist=${1:?$usage}
out=${2:?$usage}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mbist
python=${PYTHON_EXE:-python3}
verilator=${VERILATOR:-verilator}
threads=${NETLIST_SIM_THREADS:-4}

[ -f "$netlist" ] || { echo "mbist_netlist: missing input $netlist"; exit 1; }
for tool in "$verilator" "$python"; do
  command -v "$tool" > /dev/null || { echo "mbist_netlist: missing tool $tool"; exit 1; }
done
netlist=$(realpath "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/mbist
start=$SECONDS

# CELL MODELS AND MACRO PATHS
bash "$root/tests/scan_shift/build_cells.sh" "$out/cells.v"
"$python" "$here/macro_map.py" "$netlist" "$work"

# BUILD
sources=("$here/mbist_tb.sv" "$out/cells.v" "$netlist" "$root"/tb/models/fakeregfile_*.v)
options=(--binary --timing -O1 -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
         -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps
         --top-module mbist_tb -I"$work" -I"$root/tests/common" --Mdir "$work/obj")
{ sha256sum "${sources[@]}" "$work/macro_map.svh" "$root/tests/common/dut_pins.svh"; "$verilator" --version; echo "${options[*]}"; } > "$work/inputs.new"
if ! cmp -s "$work/inputs.new" "$work/inputs" || [ ! -x "$work/obj/Vmbist_tb" ]; then
  rm -rf "$work/obj" "$work/inputs"
  echo "mbist_netlist: building the simulation, log in $work/build.log"
  "$verilator" "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; echo "mbist_netlist: build failed"; exit 1; }
  grep 'Verilator: Walltime' "$work/build.log" || true
fi
mv "$work/inputs.new" "$work/inputs"

# RUNS
# Each fault is a stuck-at cell in one macro, given as select bit, address,
# bit and stuck value, and only that macro's fail bit may be set.
runs=(
  "clean"
  "table2_sa0 +fault_macro=2 +fault_address=127 +fault_bit=63 +fault_value=0"
  "table0_sa1 +fault_macro=0 +fault_address=0 +fault_bit=0 +fault_value=1"
  "payload5_sa1 +fault_macro=9 +fault_address=0 +fault_bit=45 +fault_value=1"
  "payload7_sa0 +fault_macro=11 +fault_address=31 +fault_bit=17 +fault_value=0"
)
failed=0
for run in "${runs[@]}"; do
  read -r -a fields <<< "$run"
  name=${fields[0]}
  log=$work/$name.log
  run_start=$SECONDS
  status=0
  (cd "$work" && ./obj/Vmbist_tb "${fields[@]:1}") > "$log" 2>&1 || status=$?
  grep -E 'MBIST (FAULT|FAIL)|stuck at|done between' "$log" || true
  verdict=$(grep -m 1 '^MBIST PASS' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$verdict" ] || grep -q 'MBIST FAIL' "$log"; then
    echo "mbist_netlist: FAIL $name (exit status $status, $((SECONDS - run_start)) s), see $log"
    failed=$((failed + 1))
  else
    echo "mbist_netlist: PASS $name, ${verdict#MBIST PASS } ($((SECONDS - run_start)) s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "mbist_netlist: FAIL, $failed of ${#runs[@]} runs ($((SECONDS - start)) s)"
  exit 1
fi
echo "mbist_netlist: PASS, ${#runs[@]} runs ($((SECONDS - start)) s)"
