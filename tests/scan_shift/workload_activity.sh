#!/bin/bash
# Usage: tests/scan_shift/workload_activity.sh NETLIST OUT_DIR
set -euo pipefail

usage="usage: tests/scan_shift/workload_activity.sh NETLIST OUT_DIR"
netlist=${1:?$usage}
out=${2:?$usage}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
verilator=${VERILATOR:-verilator}
threads=${NETLIST_SIM_THREADS:-4}
fast_entries=${FAST_ENTRIES:-24}
bench_arguments=(+test=workload +seed=1 +fast_entries="$fast_entries" +period_ns=1.25)

[ -f "$netlist" ] || { echo "workload_activity: missing input $netlist"; exit 1; }
command -v "$verilator" > /dev/null || { echo "workload_activity: missing tool $verilator"; exit 1; }
netlist=$(realpath "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/workload
mkdir -p "$work"
start=$SECONDS

# BUILD
bash "$here/build_cells.sh" "$out/cells.v"
sources=("$here/trace.vlt" "$here/workload_activity.sv" "$root/tb/fennel_ldq_tb.sv" "$out/cells.v" "$netlist"
         "$root"/tb/models/fakeregfile_*.v)
options=(--binary --timing -O1 -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
         --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps
         --top-module workload_activity --Mdir "$work/obj")
{ sha256sum "${sources[@]}"; "$verilator" --version; echo "${options[*]}"; } > "$work/inputs.new"
if ! cmp -s "$work/inputs.new" "$work/inputs" || [ ! -x "$work/obj/Vworkload_activity" ]; then
  rm -rf "$work/obj" "$work/inputs"
  echo "workload_activity: building the bench on the netlist, log in $work/build.log"
  "$verilator" "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; echo "workload_activity: build failed"; exit 1; }
  grep 'Verilator: Walltime' "$work/build.log" || true
fi
mv "$work/inputs.new" "$work/inputs"

# ACTIVITY WINDOW
# Verilator ignores $dumpoff, so the dump run stops at the end of its window
# and a second, untraced run takes the bench to its verdict.
vcd=$out/workload_activity.vcd
rm -f "$vcd"
status=0
(cd "$work" && ./obj/Vworkload_activity "${bench_arguments[@]}" +vcd="$vcd") > "$work/activity.log" 2>&1 || status=$?
window=$(grep -o 'from [0-9.]* ns to [0-9.]* ns' "$work/activity.log" || true)
last=$(grep '^#' "$vcd" 2>/dev/null | tail -n 1 | tr -d '#' || true)
end_ps=$(echo "$window" | awk '{printf "%.0f", $5 * 1000}')
if [ "$status" -ne 0 ] || [ -z "$window" ] || [ -z "$last" ] || [ "$last" != "$end_ps" ]; then
  grep -v '^- ' "$work/activity.log" | tail -n 20
  echo "workload_activity: FAIL, no complete dump window (exit status $status, last time ${last:-none} ps)"
  exit 1
fi
grep '^WORKLOAD ACTIVITY' "$work/activity.log"
printf 'vcd %s\nscope workload_activity.bench.dut\nstart_ns %s\nend_ns %s\n' "$vcd" \
  "$(echo "$window" | awk '{print $2}')" "$(echo "$window" | awk '{print $5}')" > "$out/workload_activity.window"

# BENCH VERDICT
status=0
(cd "$work" && ./obj/Vworkload_activity "${bench_arguments[@]}") > "$work/bench.log" 2>&1 || status=$?
grep '^FIGURE\|BENCH' "$work/bench.log" || true
if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$work/bench.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "workload_activity: FAIL, the workload bench does not pass on the netlist, see $work/bench.log"
  exit 1
fi
echo "workload_activity: PASS, activity in $vcd, scope workload_activity.bench.dut, $window ($((SECONDS - start)) s)"
