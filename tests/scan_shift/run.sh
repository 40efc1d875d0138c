#!/bin/bash
# Usage: tests/scan_shift/run.sh check|activity NETLIST CHAINS_JSON OUT_DIR
set -euo pipefail

usage="usage: tests/scan_shift/run.sh check|activity NETLIST CHAINS_JSON OUT_DIR"
mode=${1:?$usage}
netlist=${2:?$usage}
chains=${3:?$usage}
out=${4:?$usage}
case $mode in
  check|activity) ;;
  *) echo "$usage"; exit 1 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
python=${PYTHON_EXE:-python3}
verilator=${VERILATOR:-verilator}
threads=${NETLIST_SIM_THREADS:-4}
seed=${SCAN_SEED:-1}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan_shift: missing input $file"; exit 1; }
done
for tool in "$verilator" "$python"; do
  command -v "$tool" > /dev/null || { echo "scan_shift: missing tool $tool"; exit 1; }
done
netlist=$(realpath "$netlist")
chains=$(realpath "$chains")
mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/scan_$mode
start=$SECONDS

# CELL MODELS AND CHAIN PROBES
bash "$here/build_cells.sh" "$out/cells.v"
"$python" "$here/scan_map.py" "$netlist" "$chains" "$work"

# BUILD
# C++ optimization is off because the run lasts a second and the build minutes.
sources=("$here/scan_shift_tb.sv" "$out/cells.v" "$netlist" "$root"/tb/models/fakeregfile_*.v)
options=(--binary --timing -O1 -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
         -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps
         --top-module scan_shift_tb -I"$work" -I"$root/tests/common" --Mdir "$work/obj")
if [ "$mode" = activity ]; then
  sources=("$here/trace.vlt" "${sources[@]}")
  options+=(--trace --trace-underscore)
fi
{ sha256sum "${sources[@]}" "$work/scan_map.svh" "$work/capture_map.svh" "$root/tests/common/dut_pins.svh"; "$verilator" --version; echo "${options[*]}"; } > "$work/inputs.new"
if ! cmp -s "$work/inputs.new" "$work/inputs" || [ ! -x "$work/obj/Vscan_shift_tb" ]; then
  rm -rf "$work/obj" "$work/inputs"
  echo "scan_shift: building the $mode simulation, log in $work/build.log"
  "$verilator" "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; echo "scan_shift: build failed"; exit 1; }
  grep 'Verilator: Walltime' "$work/build.log" || true
fi
mv "$work/inputs.new" "$work/inputs"

# RUN
arguments=(+flops=scan_flops.txt +seed="$seed")
vcd=$out/shift_activity.vcd
if [ "$mode" = activity ]; then
  rm -f "$vcd"
  arguments+=(+vcd="$vcd")
fi
status=0
(cd "$work" && ./obj/Vscan_shift_tb "${arguments[@]}") > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true

if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/run.log" || grep -q 'SCAN SHIFT FAIL' "$work/run.log"; then
  echo "scan_shift: FAIL ($mode, exit status $status, $((SECONDS - start)) s), see $work/run.log"
  exit 1
fi
# The activity run takes no capture
if [ "$mode" = check ] && { ! grep -q '^SCAN CAPTURE PASS' "$work/run.log" || grep -q 'SCAN CAPTURE FAIL' "$work/run.log"; }; then
  echo "scan_shift: FAIL (capture, $((SECONDS - start)) s), see $work/run.log"
  exit 1
fi

if [ "$mode" = activity ]; then
  window=$(grep -o 'from [0-9]* ns to [0-9]* ns' "$work/run.log" || true)
  last=$(grep '^#' "$vcd" 2>/dev/null | tail -n 1 | tr -d '#' || true)
  end_ns=$(echo "$window" | awk '{print $5}')
  if [ -z "$window" ] || [ -z "$last" ] || [ "$last" -ne $((end_ns * 1000)) ]; then
    echo "scan_shift: FAIL, $vcd does not end at the window end ($window, last time ${last:-none} ps)"
    exit 1
  fi
  printf 'vcd %s\nscope scan_shift_tb.dut\nstart_ns %s\nend_ns %s\n' "$vcd" \
    "$(echo "$window" | awk '{print $2}')" "$end_ns" > "$out/shift_activity.window"
  echo "scan_shift: shift activity in $vcd, scope scan_shift_tb.dut, $window"
fi
echo "scan_shift: PASS ($mode, $((SECONDS - start)) s)"
