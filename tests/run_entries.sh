#!/bin/bash
# Usage: tests/run_entries.sh ENTRIES
set -euo pipefail

entries=${1:?usage: tests/run_entries.sh ENTRIES}
cd "$(dirname "$0")/.."
work=build/tb/entries_$entries
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL copy with the picker size as the top's default
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
copies=""
for file in $files; do
  cp "$file" "$work/rtl/"
  copies="$copies $work/rtl/$(basename "$file")"
done
sed -i -E "s/(parameter int FAST_ENTRIES = )[0-9]+/\1$entries/" "$work/rtl/fennel_ldq.sv"
if ! grep -q "parameter int FAST_ENTRIES = $entries\b" "$work/rtl/fennel_ldq.sv"; then
  echo "FAST_ENTRIES default not found in rtl/fennel_ldq.sv"
  exit 1
fi

# Bench build and the sustained workload
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module fennel_ldq_tb \
  --Mdir "$work/obj" $copies tb/models/*.v tb/fennel_ldq_tb.sv -o fennel_ldq_tb > "$work/build.log" 2>&1
"$work/obj/fennel_ldq_tb" +test=workload +seed=1 +fast_entries="$entries" +period_ns=1.25 > "$work/run.log" 2>&1 || true

figure=$(awk '$1 == "FIGURE" && $2 == "issue_per_kcycle" {print $3}' "$work/run.log")
echo "FIGURE issue_per_kcycle ${figure:-none} at FAST_ENTRIES $entries"
grep "BENCH FAIL" "$work/run.log" | head -20 || true
# Verilator's own closing lines start with "- "
if [ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "workload run failed, see $work/run.log"
  exit 1
fi
if [ -z "$figure" ] || [ "$figure" -lt 2970 ]; then
  echo "issue rate below 2970 per 1000 cycles"
  exit 1
fi
